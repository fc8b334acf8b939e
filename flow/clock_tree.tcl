source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db [file join $layout_dir 7_detail_place.odb]
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every port meets a buffer, which the clock ports get from the tree
proc buffer_cell {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk axi_clk}} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[buffer_cell [$iterm getInst]]} {
      lappend buffers [get_cells [[$iterm getInst] getName]]
    }
  }
  if {[llength $buffers] == [llength [$net getITerms]]} {
    lappend port_buffers {*}$buffers
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net]
  }
  lappend port_buffers $buffer
}
# the repairs would take out a port buffer that no path needs
set_dont_touch $port_buffers
puts "clock tree: [llength $port_buffers] port buffers kept"

# The register files' clock pins leave clk for a buffer of their own at the
# pins, which the tree builder balances like a cluster of flops. Left on clk,
# their 25 fF pins raised the insertion delay by about 40 ps, and buffers hung
# on the finished tree instead left 40 to 60 ps of spread after routing.
set macro_clock_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin_name {rclk wclk} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      error "[$inst getName]/$pin_name is not on clk"
    }
    lappend pins [get_pins [$inst getName]/$pin_name]
  }
  set box [[$inst findITerm wclk] getBBox]
  lappend macro_clock_buffers [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name clk_macro_buffer -net_name clk_macro_net]
}
set_dont_touch $macro_clock_buffers
detailed_placement

# the trunks run on M5 and above, whose resistance is a third of the default estimate's
set_wire_rc -clock -layer M5

# large buffers keep the tree shallow; the bound holds the tree to 25 ps of
# skew, which leaves the rest of the 60 ps target to routing
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
  -max_skew 25 \
  -max_slew 65

# axi_clk is delayed at its root until its flops arrive with those of clk
set port_net [[$block findBTerm axi_clk] getNet]
estimate_parasitics -placement
set clk_mean [mean_latency [clock_sinks clk] ss]
set gap [expr {$clk_mean - [mean_latency [clock_sinks axi_clk] ss]}]
set step 0.0
set added 0
while {$gap > max($step / 2, 5.0)} {
  insert_buffer -net [get_nets [$port_net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name axi_clk_delay -net_name axi_clk_delay_net
  estimate_parasitics -placement
  set next_gap [expr {$clk_mean - [mean_latency [clock_sinks axi_clk] ss]}]
  set step [expr {$gap - $next_gap}]
  set gap $next_gap
  incr added
}
puts [format "clock tree: %d delay buffers on axi_clk, %.1f ps from clk" $added $gap]

global_connect
detailed_placement

# port budgets now count from the mean arrival of the built tree
read_clocked_constraints
estimate_parasitics -placement
report_clock_figures [file join $layout_dir clock_tree_built.txt]
report_cts -out_file [file join $layout_dir clock_tree_cts.rpt]

# repairs at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_hold
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_figures [file join $layout_dir clock_tree_figures.txt]
report_corner_timing clock_tree

save_stage 8_clock_tree
