source [file join [file dirname [info script]] setup.tcl]

open_stage 3_scan_swap
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
