source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(CLOCK_DB)
set least_insertion 250.0
set most_insertion 380.0
set most_skew 60.0

read_libraries
if {[file extension $database] eq ".def"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "parasitic annotation report not understood"
  }
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin is_clock]} {
        error "clock driver $name has no parasitics in [file tail $::env(CLOCK_SPEF)]"
      }
    }
  }
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# sinks: flop and register file clock pins; clock gates pass the clock on and are no sinks
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }

  # the register file's write clock is not a register clock to the timer
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] {get_property $found name}]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $sinks]
}

# the arrival is taken midway between early and late, because the derates of the
# constraints would otherwise add about a tenth of the insertion to the skew
proc sink_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set failures {}
set clocked {}
puts "clock tree of [file tail $database] at SS, parasitics $parasitics"
puts [format "%-8s %6s %9s %9s %9s %9s  %s" clock sinks least_ps mean_ps most_ps skew_ps verdict]
foreach clock {clk axi_clk} {
  set sinks [clock_sinks $clock]
  foreach pin $sinks {
    dict set clocked [get_full_name $pin] 1
  }
  if {[llength $sinks] == 0} {
    puts [format "%-8s %6d %9s %9s %9s %9s  %s" $clock 0 - - - - FAIL]
    lappend failures "$clock reaches no flop or register file"
    continue
  }
  set least ""
  set most ""
  set sum 0.0
  foreach pin $sinks {
    set arrival [sink_arrival $pin]
    set sum [expr {$sum + $arrival}]
    if {$least eq "" || $arrival < [lindex $least 0]} {
      set least [list $arrival [get_full_name $pin]]
    }
    if {$most eq "" || $arrival > [lindex $most 0]} {
      set most [list $arrival [get_full_name $pin]]
    }
  }
  set mean [expr {$sum / [llength $sinks]}]
  set skew [expr {[lindex $most 0] - [lindex $least 0]}]

  set misses {}
  if {[lindex $least 0] < $least_insertion} {
    lappend misses "earliest arrival under $least_insertion ps"
  }
  if {[lindex $most 0] > $most_insertion} {
    lappend misses "latest arrival over $most_insertion ps"
  }
  if {$skew > $most_skew} {
    lappend misses "skew over $most_skew ps"
  }
  puts [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $sinks] [lindex $least 0] $mean \
    [lindex $most 0] $skew [expr {[llength $misses] ? "FAIL" : "pass"}]]
  puts "  earliest [plain_name [lindex $least 1]]"
  puts "  latest   [plain_name [lindex $most 1]]"
  foreach miss $misses {
    lappend failures "$clock: $miss"
  }
}

# a net held by a tie cell or a supply
proc tied_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# pins and ports on the nets of an instance's outputs
proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  return $loads
}

# a spare flop has its clock on a tie net and an output that nothing reads;
# a spare put to use must be on a clock leaf, so a tied clock with loads fails
set unclocked 0
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $clocked [get_full_name $pin]]
      || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![tied_net [$iterm getNet]]} {
    incr unclocked
  } elseif {[output_loads $inst] == 0} {
    incr spares
  } else {
    lappend failures "[plain_name [$inst getName]] has a tied clock and its output is read"
  }
}
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins are reached by neither clock"
}
if {$spares > 0} {
  puts "  $spares spare flops with a tied clock left out"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  error "clock tree check failed: [llength $failures] findings"
}
puts "clock tree check passed: insertion $least_insertion to $most_insertion ps, skew at most $most_skew ps"
