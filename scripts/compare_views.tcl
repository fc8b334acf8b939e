source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set step $::env(COMPARE_STEP)
set compare_dir $::env(COMPARE_DIR)
file mkdir $compare_dir

set port_groups {
  stub_links in {stub0_* stub1_* stub2_* stub3_* stub_sync}
  fitter_link out {trk_data* trk_valid}
  axi_inputs in {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}
  axi_outputs out {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}
  scan_inputs in {scan_in*}
  scan_outputs out {scan_out*}
  scan_enable in {scan_en}
  resets in {rst_n axi_rst_n}
}
set clock_names {clk axi_clk}
set corners {ss ff}

# the constraints cut the hold check of the resets
set absent_figures {{resets hold}}

proc figure_names {direction} {
  if {$direction eq "in"} {
    return {setup hold}
  }
  return {max min}
}

# whole commands of a constraints file, to be kept or dropped by name
proc constraint_commands {file_name} {
  set source [open $file_name]
  set commands {}
  set command ""
  foreach line [split [read $source] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[string trim $command] ne ""} {
        lappend commands $command
      }
      set command ""
    }
  }
  close $source
  if {[string trim $command] ne ""} {
    error "$file_name ends inside a command"
  }
  return $commands
}

proc command_name {command} {
  set text [string trimleft $command]
  if {[string index $text 0] eq "#"} {
    return "#"
  }
  return [lindex [regexp -inline {^[^\s;]+} $text] 0]
}

proc read_kept_commands {file_name commands} {
  set out [open $file_name w]
  puts -nonewline $out [join $commands ""]
  close $out
  read_sdc $file_name
}

# zero port delays against one clock at every port but the clock ports
proc set_zero_port_delays {clock} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach other $::clock_names {
    unset_input_delay -clock [get_clocks $other] $inputs
    unset_output_delay -clock [get_clocks $other] $outputs
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
}

# delay from the launching clock edge at the clock port
proc path_delay {path_end} {
  set path [$path_end path]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
    error "no launching clock in the path tag [$path tag]"
  }
  set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  return [expr {[$path arrival] - $edge_time}]
}

# setup and hold at the port against the clock port: the data delay and the
# check's own time, less the clock's latency to the register. The resets'
# bound ignores the latency, but the check at the clear pin and its latency
# are counted here as the model counts them.
proc input_figure {path_end side} {
  set delay [path_delay $path_end]
  set margin [$path_end margin]
  set latency [$path_end target_clk_delay]
  if {$side eq "max"} {
    return [expr {$delay + $margin - $latency}]
  }
  return [expr {$latency + $margin - $delay}]
}

# worst of each side for one group and clock, as {figure value port}; setup,
# hold and the longest output delay are worst at their largest, the shortest
# output delay at its smallest
proc group_figures {direction ports clock} {
  set found {}
  foreach side {max min} figure [figure_names $direction] {
    if {$direction eq "in"} {
      set from_to [list -from $ports -to [get_clocks $clock]]
    } else {
      set from_to [list -from [get_clocks $clock] -to $ports]
    }
    set ends [find_timing_paths {*}$from_to -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set worst ""
    foreach path_end $ends {
      if {$direction eq "in"} {
        if {![$path_end is_check] && ![$path_end is_path_delay]} {
          continue
        }
        set value [input_figure $path_end $side]
        set port [get_full_name [[[$path_end path] start_path] pin]]
      } else {
        if {![$path_end is_output_delay]} {
          continue
        }
        set value [path_delay $path_end]
        set port [get_full_name [$path_end pin]]
      }
      set value [sta::time_sta_ui $value]
      set shortest [expr {$direction eq "out" && $side eq "min"}]
      if {$worst eq "" || ($shortest ? $value < [lindex $worst 0] : $value > [lindex $worst 0])} {
        set worst [list $value $port]
      }
    }
    if {$worst ne ""} {
      lappend found [list $figure {*}$worst]
    }
  }
  return $found
}

proc measure {file_name} {
  set out [open $file_name w]
  foreach clock $::clock_names {
    set_zero_port_delays $clock
    foreach {group direction patterns} $::port_groups {
      foreach figure [group_figures $direction [get_ports $patterns] $clock] {
        lassign $figure name value port
        puts $out [format "%s %s %s %.2f %s" $group $clock $name $value $port]
      }
    }
  }
  close $out
  puts "figures written to $file_name"
}

proc corner_libraries {corner} {
  if {$corner eq "ss"} {
    return $::slow_lib_files
  } elseif {$corner eq "ff"} {
    return $::fast_lib_files
  }
  error "no corner $corner"
}

# model in a wrapper with the block's ports
if {$step eq "model"} {
  set corner $::env(COMPARE_CORNER)
  set model $::env(COMPARE_MODEL)
  read_lef [lindex $lef_files 0]
  read_lef $::env(COMPARE_LEF)
  read_liberty $model
  set cell [lindex [get_lib_cells -quiet */htf_sector] 0]
  if {$cell eq ""} {
    error "$model holds no cell htf_sector"
  }

  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus] && ![regexp {(\[\d+:\d+\])$} [$port bus_name] -> range]} {
      error "bus [$port bus_name] of the model has no range"
    }
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file join $compare_dir model_$corner.v]
  set out [open $wrapper w]
  puts $out "module htf_sector_model ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  htf_sector u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design htf_sector_model

  # Clocks, loads and the global cell derates of the constraints. The model's
  # checks already hold the derates, but its delay arcs don't, so the chip's
  # derate falls on them as on any cell.
  set kept {}
  foreach command [constraint_commands $::env(COMPARE_SDC)] {
    set name [command_name $command]
    if {$name in {create_clock set_load}
        || ($name eq "set_timing_derate" && [llength $command] == 4 && [lindex $command 2] eq "-cell_delay")} {
      lappend kept $command
    }
  }
  read_kept_commands [file join $compare_dir model_$corner.sdc] $kept
  set_propagated_clock [all_clocks]
  set_input_transition 0 [all_inputs]
  measure [file join $compare_dir figures_model_$corner.txt]
  exit 0
}

# routed block with the corner's cells and parasitics
if {$step eq "flat"} {
  set corner $::env(COMPARE_CORNER)
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design htf_sector
  read_spef $::env(COMPARE_SPEF)

  # every driver with a load must have parasitics; unused outputs have no net
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "parasitic annotation report not understood, or drivers partly annotated"
  }
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]])} {
      error "driver $name has loads but no parasitics in [file tail $::env(COMPARE_SPEF)]"
    }
    incr unloaded
  }
  puts "parasitics of [file tail $::env(COMPARE_SPEF)] on every loaded net, $unloaded unused outputs without"

  # The constraints of the model without the inputs' driving cell and the port
  # delays. The clock uncertainty is left to the chip, because the model
  # holds none.
  set kept {}
  foreach command [constraint_commands $::env(COMPARE_SDC)] {
    if {[command_name $command] ni {set_driving_cell set_input_delay set_output_delay}} {
      lappend kept $command
    }
  }
  set ::clock_tree_built 1
  read_kept_commands [file join $compare_dir flat_$corner.sdc] $kept
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  set_input_transition 0 [all_inputs]
  measure [file join $compare_dir figures_flat_$corner.txt]
  exit 0
}

if {$step ne "table"} {
  error "no step $step"
}

# figures of both sides at both corners, each held against the tolerance
set tolerance $::env(COMPARE_TOLERANCE)
set figures {}
foreach corner $corners {
  foreach side {model flat} {
    set file_name [file join $compare_dir figures_${side}_$corner.txt]
    set source [open $file_name]
    foreach line [split [string trim [read $source]] "\n"] {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
        error "$file_name: line not understood: $line"
      }
      lassign $line group clock figure value port
      dict set figures $corner $side $group $figure $clock [list $value $port]
    }
    close $source
  }
}

set findings {}
set rows {}
foreach {group direction patterns} $port_groups {
  foreach figure [figure_names $direction] {
    set absent [expr {[list $group $figure] in $absent_figures}]
    set row [list $group $figure]
    foreach corner $corners {
      set worst {}
      foreach side {model flat} {
        set clocks {}
        if {[dict exists $figures $corner $side $group $figure]} {
          set clocks [dict get $figures $corner $side $group $figure]
        }
        if {$absent} {
          if {[dict size $clocks]} {
            lappend findings "$group $figure at $corner: the $side timing has a path, which the constraints cut"
          }
          continue
        }
        if {![dict size $clocks]} {
          lappend findings "$group $figure at $corner: no path in the $side timing"
          continue
        }
        set best ""
        dict for {clock found} $clocks {
          set value [lindex $found 0]
          if {$best eq "" || ($figure eq "min" ? $value < $best : $value > $best)} {
            set best $value
          }
        }
        dict set worst $side $best
      }
      if {$absent} {
        lappend row - -
        continue
      }

      # each clock on its own, so that an arc against the wrong clock shows
      foreach clock $clock_names {
        set values {}
        foreach side {model flat} {
          if {[dict exists $figures $corner $side $group $figure $clock]} {
            dict set values $side [dict get $figures $corner $side $group $figure $clock]
          }
        }
        if {[dict size $values] == 1} {
          lappend findings "$group $figure at $corner: only the [dict keys $values] timing has a path on $clock"
        } elseif {[dict size $values] == 2} {
          lassign [dict get $values model] model_value model_port
          lassign [dict get $values flat] flat_value flat_port
          if {abs($model_value - $flat_value) > $tolerance} {
            lappend findings [format "%s %s at %s on %s: model %.1f ps (%s), flat %.1f ps (%s)" $group $figure \
              $corner $clock $model_value $model_port $flat_value $flat_port]
          }
        }
      }
      foreach side {model flat} {
        lappend row [expr {[dict exists $worst $side] ? [format %.1f [dict get $worst $side]] : "none"}]
      }
    }
    lappend rows $row
  }
}

set report [open [file join $compare_dir compare_views.txt] w]
foreach channel [list stdout $report] {
  puts $channel [format "%-14s %-6s %9s %9s %9s %9s" group figure ss_model ss_flat ff_model ff_flat]
  foreach row $rows {
    puts $channel [format "%-14s %-6s %9s %9s %9s %9s" {*}$row]
  }
  if {[llength $findings]} {
    puts $channel "views comparison failed, [llength $findings] findings (a difference over $tolerance ps or a missing path):"
    foreach finding $findings {
      puts $channel "  $finding"
    }
  } else {
    puts $channel "views comparison passed: every figure within $tolerance ps"
  }
}
close $report
exit [expr {[llength $findings] ? 1 : 0}]
