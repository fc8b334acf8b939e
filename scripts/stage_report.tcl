source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(STAGE_DB)
set report_dir $layout_dir
if {[info exists ::env(STAGE_REPORT_DIR)] && $::env(STAGE_REPORT_DIR) ne ""} {
  set report_dir $::env(STAGE_REPORT_DIR)
}
file mkdir $report_dir
set least_share 0.55
set most_share 1.00

# slow corner only; the register file has its one typical view
foreach lib $slow_lib_files {
  if {![string match *_SS_* [file tail $lib]] && [file tail $lib] ne "fakeregfile_128x64.lib"} {
    error "stage report: $lib is not a slow-corner library"
  }
}
read_libraries
if {[file extension $database] eq ".def"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $database
} else {
  read_db [file join $layout_dir $database.odb]
}
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics: extracted where the database is routed, estimated from placement before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $report_dir stage_report.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    error "stage report: parasitic annotation report not understood"
  }
  set parasitics "extracted from the routed wires ([file tail $platform/rcx_patterns.rules],\
    $unannotated_count drivers without parasitics)"
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  set unannotated {}
}

# stage registers by link or column, and the units that exist
set stage_units {t1_ link t2_ link c1_ column}
set endpoints {}
set links {}
set columns {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^g_link\[(\d+)\]\.} $name -> index]} {
    dict set links $index 1
  } elseif {[regexp {^g_column\[(\d+)\]\.} $name -> index]} {
    dict set columns $index 1
  }
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[regexp {^g_link\[(\d+)\]\.u_transform\.(t[12]_)} $name -> index stage]
      || [regexp {^g_column\[(\d+)\]\.u_column\.(c1_)} $name -> index stage]} {
    set pin [get_pins -quiet [$inst getName]/D]
    if {[llength $pin] == 1} {
      dict lappend endpoints $stage,$index $pin
    }
  }
}
set links [lsort -integer [dict keys $links]]
set columns [lsort -integer [dict keys $columns]]

# whether the path starts at a register file or drives a net that one loads
proc register_file_use {path} {
  set block [ord::get_db_block]
  set use no
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return start
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set use load
      }
    }
  }
  return $use
}

proc path_unannotated {path} {
  set count 0
  foreach point [get_property $path points] {
    if {[dict exists $::unannotated [get_full_name [get_property $point pin]]]} {
      incr count
    }
  }
  return $count
}

set rows {}
set failures {}
foreach {stage unit} $stage_units {
  set indices [expr {$unit eq "link" ? $links : $columns}]
  if {[llength $indices] == 0} {
    lappend failures "$stage: the design has no $unit units"
    lappend rows [list $stage - 0 - - - - - - - "no $unit units" FAIL]
    continue
  }
  foreach index $indices {
    set group "$unit $index"
    if {![dict exists $endpoints $stage,$index]} {
      lappend failures "$stage, $group: no registers"
      lappend rows [list $stage $group 0 - - - - - - - "no registers" FAIL]
      continue
    }
    set pins [dict get $endpoints $stage,$index]
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend failures "$stage, $group: no timed path into its [llength $pins] registers"
      lappend rows [list $stage $group [llength $pins] - - - - - - - "no path" FAIL]
      continue
    }
    set slack [get_property $path slack]
    set period [get_property [get_property $path endpoint_clock] period]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set share [expr {($period - $slack) / $period}]
    set verdict pass
    if {$share < $least_share || $share > $most_share} {
      set verdict FAIL
      lappend failures [format "%s, %s: %.1f%% of the period" $stage $group [expr {100 * $share}]]
    }
    if {[set missing [path_unannotated $path]] > 0} {
      set verdict FAIL
      lappend failures "$stage, $group: $missing drivers on the worst path have no extracted parasitics"
    }
    lappend rows [list $stage $group [llength $pins] \
      [plain_name [get_full_name [get_property $path startpoint]]] \
      [plain_name [get_full_name [get_property $path endpoint]]] \
      [format %.1f $arrival] [format %.1f $slack] [format %.1f $period] [format %.1f [expr {100 * $share}]] \
      [register_file_use $path] "" $verdict]
  }
}

# register-file outputs among the startpoints of each stage
set macro_starts {}
foreach {stage unit} $stage_units {
  set pins {}
  dict for {key stage_pins} $endpoints {
    if {[string match $stage,* $key]} {
      lappend pins {*}$stage_pins
    }
  }
  set count 0
  if {[llength $pins] > 0} {
    foreach start [get_fanin -to $pins -flat -startpoints_only] {
      set inst [$block findInst [get_full_name [get_cells -quiet -of_objects $start]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        incr count
      }
    }
  }
  lappend macro_starts $stage $count
}

# the table is a reST simple table, so that a run record can take it as it is
set columns_format "%-5s %-10s %9s %-60s %-52s %10s %9s %9s %7s %7s %7s"
set rule [format $columns_format ===== ========== ========= [string repeat = 60] [string repeat = 52] \
  ========== ========= ========= ======= ======= =======]
set file [open [file join $report_dir stage_report.txt] w]
puts $file "Stage report of [file tail $database], written by scripts/stage_report.tcl"
puts $file ""
puts $file "Libraries at SS (0.63 V, 100 C), the register file at its typical view; parasitics $parasitics;\
  clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}];\
  limits [format %.0f [expr {100 * $least_share}]]% to [format %.0f [expr {100 * $most_share}]]% of the period."
puts $file ""
puts $file $rule
puts $file [format $columns_format stage unit registers startpoint endpoint arrival_ps slack_ps period_ps \
  share regfile verdict]
puts $file $rule
foreach row $rows {
  lassign $row stage group count start end arrival slack period share macro note verdict
  if {$note ne ""} {
    set start $note
  }
  puts $file [format $columns_format $stage $group $count $start $end $arrival $slack $period \
    [expr {$share eq "-" ? "-" : "$share%"}] $macro $verdict]
}
puts $file $rule
puts $file ""
foreach {stage count} $macro_starts {
  puts $file "$stage: $count register-file output pins among the startpoints of its paths"
}
puts $file "regfile: start where the worst path starts at a register file, load where a register-file pin loads\
  a net on it, no where it does neither"
if {[llength $failures] > 0} {
  puts $file ""
  foreach failure $failures {
    puts $file "FAIL $failure"
  }
}
close $file

if {[llength $failures] > 0} {
  error "stage report: [llength $failures] findings, outside [format %.0f [expr {100 * $least_share}]]% to\
    [format %.0f [expr {100 * $most_share}]]% of the period or without a timed path: [join $failures {; }]"
}
puts "stage report passed: every stage of every link and column within\
  [format %.0f [expr {100 * $least_share}]]% to [format %.0f [expr {100 * $most_share}]]% of the period"
