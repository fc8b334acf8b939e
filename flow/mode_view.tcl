source [file join [file dirname [info script]] setup.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
read_libraries
read_db [file join $layout_dir 11_eco.odb]

# The port delays count from the register nearest the mean clock arrival at
# the time the constraints are read, so the wires are extracted before.
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# the hand-off constraints are those of sign-off, which holds scan_en in func
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc [file join $views_dir htf_sector.$mode.sdc]
