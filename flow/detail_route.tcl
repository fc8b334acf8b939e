source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_clocked_stage 9_global_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set violations [file join $layout_dir detail_route_violations.rpt]
detailed_route -output_drc $violations \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1

# fill every gap in the rows; the fill cells carry no metal but the rails
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

set marker_count [detailed_route_num_drvs]
set figures [open [file join $layout_dir detail_route_drc.txt] w]
puts $figures "router_violations $marker_count"
close $figures
puts "detail route: $marker_count router violations"

# the database and DEF are written before extraction, which drops the router's patches
save_stage 10_detail_route
write_def [file join $layout_dir htf_sector.routed.def]
write_verilog [file join $layout_dir htf_sector.routed.v]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_timing detail_route
report_clock_figures [file join $layout_dir detail_route_clocks.txt]
