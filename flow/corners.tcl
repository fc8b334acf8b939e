# fast corner: FF, 0.77 V, 0 C; the register file has its one view at both corners
set fast_lib_files {}
foreach lib $slow_lib_files {
  lappend fast_lib_files [string map {_SS_ _FF_} $lib]
}
set corner_names {ss ff}

proc read_corner_libraries {} {
  define_corners {*}$::corner_names
  foreach lib $::slow_lib_files {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner ff $lib
  }
}

# port budgets follow the built tree, so the constraints are read with it
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc open_clocked_stage {name} {
  read_corner_libraries
  read_db [file join $::layout_dir $name.odb]
  read_clocked_constraints
}

# clock pins of the register files, for the extra hold margin on their inputs
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {rclk wclk} {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  return $pins
}

# Hold is repaired to 3 ps, which routing takes back from the estimates. The
# register files' hold constraint comes from their typical view, so their
# inputs get 5 ps more on top of the 10 ps hold uncertainty of the clocks. A
# pin uncertainty replaces the clock's own, so the total is set here.
proc repair_hold {} {
  set pins [macro_clock_pins]
  set_clock_uncertainty -hold 15 $pins
  repair_timing -hold -hold_margin 3
  unset_clock_uncertainty -hold $pins
}

# clock pins of flops and register files, each with the clock that reaches it
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# rising arrival at a sink in ps, midway between its early and late arrival
# as sign-off counts it
proc sink_latency {pin corner} {
  set text [report_arrival_text $pin $corner]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin] in the $corner corner: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc report_arrival_text {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  return $text
}

proc mean_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sink_latency $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# insertion and spread of each clock over its sinks, one line a clock and corner
proc report_clock_figures {file_name} {
  set file [open $file_name w]
  puts $file [format "%-8s %-3s %6s %10s %10s %10s %9s" clock corner sinks least_ps mean_ps most_ps spread_ps]
  foreach clock {clk axi_clk} {
    set pins [clock_sinks $clock]
    foreach corner $::corner_names {
      set latencies {}
      foreach pin $pins {
        lappend latencies [sink_latency $pin $corner]
      }
      set least [tcl::mathfunc::min {*}$latencies]
      set most [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      puts $file [format "%-8s %-3s %6d %10.1f %10.1f %10.1f %9.1f" $clock $corner [llength $pins] \
        $least $mean $most [expr {$most - $least}]]
    }
  }
  close $file
}

# worst and total negative slack of each corner, in ps
proc corner_slacks {corner} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  return $figures
}

# setup, hold and limits at both corners
proc report_corner_timing {stage} {
  set summary [open [file join $::layout_dir ${stage}_timing.txt] w]
  puts $summary [format "%-6s %12s %14s %12s %14s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
  foreach corner $::corner_names {
    lassign [corner_slacks $corner] setup_wns setup_tns hold_wns hold_tns
    puts $summary [format "%-6s %12.1f %14.1f %12.1f %14.1f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts [format "%s: %s corner, setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $stage $corner \
      $setup_wns $setup_tns $hold_wns $hold_tns]

    set report [file join $::layout_dir ${stage}_timing_$corner.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $report
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  close $summary
  report_design_area >> [file join $::layout_dir ${stage}_timing.txt]
}
