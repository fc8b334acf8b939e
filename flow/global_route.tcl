source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_clocked_stage 8_clock_tree
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# M5 is kept off a strip along the pin edge of each register file, so every
# pin is left on M4 before it turns. Vias dropped from M5 onto the pins broke
# spacing to the ends of the macro's M4 supply strips on seven of the twenty
# macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set outside [expr {round(0.3 * $dbu)}]
set inside [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm wclk] getBBox]
  if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $outside}] [$box yMin] \
      [expr {[$box xMin] + $inside}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $inside}] [$box yMin] \
      [expr {[$box xMax] + $outside}] [$box yMax]
  }
}
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -congestion_report_file [file join $layout_dir global_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_timing global_route_before_repair

# repairs on the global routes, with the touched nets routed again at the end;
# copied gates and rebuilt cones would add sinks to the cloned registers, whose
# limit holds after routing
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options
repair_hold
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file [file join $layout_dir global_route_congestion.rpt]
check_placement

estimate_parasitics -global_routing
report_corner_timing global_route
report_clock_figures [file join $layout_dir global_route_clocks.txt]

# gcell edges over the capacity left to the router after the layer adjustment
set report [open [file join $layout_dir global_route_congestion.rpt]]
set edges 0
set overflow 0
foreach line [split [read $report] "\n"] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    incr edges
    incr overflow [expr {$usage - $capacity}]
  }
}
close $report
set summary [open [file join $layout_dir global_route_overflow.txt] w]
puts $summary "edges_over_adjusted_capacity $edges"
puts $summary "tracks_over_adjusted_capacity $overflow"
close $summary
puts "global route: $edges gcell edges over the adjusted capacity by $overflow tracks"

save_stage 9_global_route
