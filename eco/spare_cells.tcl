source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]

set eco_dir $::env(ECO_DIR)
set eco_prefix spare_
read_corner_libraries
read_db $::env(SPARE_START_DB)
read_clocked_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_snapshot [file join $eco_dir start_snapshot.txt]
set start_signatures [net_signatures]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing spare_before

set spare_mix [read_spare_mix $::env(SPARE_MIX)]
set spare_pitch 18.0
set spare_search 9.0
set spare_min_gap 3.0

# late groups: the west band of link port registers, transform inputs and
# event control, and the register block of the AXI slave and CSR
set west_band [um 36.0]
lassign [register_box {u_csr.* u_axi_slave.*}] reg_x0 reg_y0 reg_x1 reg_y1
set beside [um 12.0]

remove_fillers
global_route -start_incremental
lock_placement
row_occupancy $macro_halo

set points [spare_points $spare_pitch $macro_halo $spare_min_gap]
set report [open [file join $eco_dir spare_groups.txt] w]
puts $report [format "%-5s %-5s %9s %9s %-5s %6s %9s %9s" group kind x_um y_um late cells spread_x spread_y]
set group 0
set late_count 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
  lassign $point x y kind
  set late [expr {$x < $west_band || ($x > $reg_x0 - $beside && $x < $reg_x1 + $beside
    && $y > $reg_y0 - $beside && $y < $reg_y1 + $beside)}]
  lassign [roomiest_point $x $y [um 3.6] [um 3.0]] x y
  set insts [add_spare_group $group $x $y $late]
  lassign [group_spread $insts] spread_x spread_y
  puts $report [format "g%02d   %-5s %9.3f %9.3f %-5s %6d %9.3f %9.3f" $group $kind \
    [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$late ? "yes" : "no"}] \
    [llength $insts] $spread_x $spread_y]
  incr late_count $late
  incr group
}
close $report
puts "spare: $group groups, $late_count late, [llength $new_insts] cells"

check_placement -verbose
unlock_placement
filler_placement -prefix FILLER_ [filler_masters]
global_connect

set touched [destroy_touched_wires]
global_route -end_incremental
puts "spare: $touched nets routed or taken up again"
detailed_route -output_drc [file join $eco_dir spare_cells_violations.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set figures [open [file join $eco_dir spare_cells_drc.txt] w]
puts $figures "router_violations [detailed_route_num_drvs]"
close $figures

save_eco_stage 12_spare_cells
write_def [file join $eco_dir htf_sector.final.def]
write_verilog [file join $eco_dir htf_sector.final.v]
write_change_record [file join $eco_dir spare_cells_changes.txt] [file join $eco_dir start_snapshot.txt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing spare_after
report_clock_figures [file join $eco_dir spare_cells_clocks.txt]
