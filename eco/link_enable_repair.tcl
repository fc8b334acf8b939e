source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set eco_dir $::env(ECO_DIR)
read_corner_libraries
read_db [file join $eco_dir 12_link_enable.odb]
read_clocked_constraints
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set start_signatures [net_signatures]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing link_enable_before_repair

# the new cells and buffers may change as repair sees fit; the cells that stood
# before the change keep place, size and clock tree, except for a threshold
# voltage swap of the same footprint in a second round
remove_fillers
global_route -start_incremental
lock_placement
set standing {}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && ![string match FILLER* [[$inst getMaster] getName]]
      && ![string match "$eco_prefix*" [$inst getName]] && ![string match "*link_enable*" [$inst getName]]} {
    lappend standing $inst
  }
}
foreach inst $standing {
  set_dont_touch [get_cells [$inst getName]]
}
repair_design
repair_timing -setup {*}$eco_repair_options
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options
foreach inst $standing {
  unset_dont_touch [get_cells [$inst getName]]
}
repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint {*}$eco_repair_options
repair_timing -hold -hold_margin 3 -hold_missed_only
detailed_placement
check_placement
unlock_placement
filler_placement -prefix FILLER_ [filler_masters]
global_connect

set touched [destroy_touched_wires]
global_route -end_incremental
puts "eco: $touched routed nets taken up again"
detailed_route -output_drc [file join $eco_dir link_enable_repair_violations.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set figures [open [file join $eco_dir link_enable_drc.txt] w]
puts $figures "router_violations [detailed_route_num_drvs]"
close $figures

save_eco_stage 13_link_enable_repair
write_def [file join $eco_dir htf_sector.final.def]
write_verilog [file join $eco_dir htf_sector.final.v]
write_change_record [file join $eco_dir link_enable_changes.txt] [file join $eco_dir start_snapshot.txt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing link_enable_after_repair
report_clock_figures [file join $eco_dir link_enable_clocks.txt]
