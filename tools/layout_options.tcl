# setup repair after global routing copies no gates and rebuilds no logic
# cones (the router's own option names)
set setup_repair_options {-skip_gate_cloning -skip_remap}
