set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, lvt first so that it gives the flops, register file last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# cells that layout or the scan swap can't take
# DFFHQx4, the falling-edge flops and the latches have no scan twin that the swap script knows.
# DFFASRHQNx1 stays usable for the reset synchronizers, which are kept off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# flops in lvt only
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# registers pair by name with the rtl for the equivalence check and the stage report
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

read_rtl -top htf_sector -parameter NUM_COLUMNS=$::env(NUM_COLUMNS) {*}$::env(RTL_FILES)
link_design

# the instantiated clock gates stay, also those whose enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# port budgets count from the mean clock arrival at the registers, which a clock of no latency models
# before the tree is built
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/htf_sector.synth.v

# reports
report_results > $out_dir/htf_sector.synth.results.txt
report_checks -path_count 20 -format end > $out_dir/htf_sector.synth.ends.txt
report_checks -path_count 3 > $out_dir/htf_sector.synth.paths.txt
report_estimate -path_count 4 > $out_dir/htf_sector.synth.estimate.txt
report_cell_usage > $out_dir/htf_sector.synth.cells.txt
write_register_record $out_dir/htf_sector.synth.registers.tsv

# cell counts as sign-off counts them: macros are left out of both, and buffers and ties of the logic cells
set counts [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 lvt 0 rvt 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts cells
  switch -glob $master {
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
    *_ASAP7_75t_SL { dict incr counts slvt }
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  }
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_macro]} {
    dict incr counts macros
  }
}
dict set counts synth_cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
dict set counts logic_cells [expr {[dict get $counts synth_cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out_dir/htf_sector.synth.counts.txt w]
puts $report "num_columns $::env(NUM_COLUMNS)"
dict for {name value} $counts {
  puts $report "$name $value"
}
puts $report "area_um2 [format %.1f $area]"
puts $report "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $report
