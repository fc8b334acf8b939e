source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_clocked_stage 10_detail_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_timing eco_before

set failing {}
foreach corner $corner_names {
  lassign [corner_slacks $corner] setup_wns setup_tns hold_wns hold_tns
  if {$setup_wns < 0 || $hold_wns < 0} {
    lappend failing "timing at $corner"
  }
}
set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
if {$limit_count > 0} {
  lappend failing "$limit_count slew, load and fanout limits"
}

# pins and places of the cells on each routed net, to find the nets that the repair touches
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

if {[llength $failing] == 0} {
  puts "eco: timing and limits are met at both corners, the routed design stands as it is"
  set drc_file [open [file join $layout_dir detail_route_drc.txt]]
  regexp {router_violations (\d+)} [read $drc_file] -> marker_count
  close $drc_file
} else {
  puts "eco: repairing [join $failing {, }]"
  set before [net_signatures]

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup {*}$setup_repair_options
  repair_hold
  repair_design
  detailed_placement
  check_placement

  # wires of nets whose pins changed or moved go, and the router rebuilds them
  set touched 0
  set after [net_signatures]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $after $name] || ![dict exists $before $name]
        || [dict get $after $name] ne [dict get $before $name]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  global_route -end_incremental
  puts "eco: $touched routed nets taken up again"

  detailed_route -output_drc [file join $layout_dir eco_violations.rpt] \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -verbose 1
  set fill_cells {}
  foreach vt $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  set marker_count [detailed_route_num_drvs]
  puts "eco: $marker_count router violations"
}
set figures [open [file join $layout_dir eco_drc.txt] w]
puts $figures "router_violations $marker_count"
close $figures

save_stage 11_eco
write_def [file join $layout_dir htf_sector.final.def]
write_verilog [file join $layout_dir htf_sector.final.v]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_timing eco
report_clock_figures [file join $layout_dir eco_clocks.txt]
