source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(STAGE_DB)
read_libraries
read_db [file join $layout_dir $database.odb]
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set stage_groups {
  t1_ {g_link\[*\].u_transform.t1_*}
  t2_ {g_link\[*\].u_transform.t2_*}
  c1_ {g_column\[*\].u_column.c1_*}
}
set least_share 0.55
set most_share 1.00

foreach {stage pattern} $stage_groups {
  set pins($stage) {}
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [plain_name [$inst getName]]
  foreach {stage pattern} $stage_groups {
    if {[string match $pattern $name]} {
      lappend pins($stage) [get_pins [$inst getName]/D]
    }
  }
}

set file [open [file join $layout_dir stage_report.txt] w]
puts $file "# stage report of $database, written by the stage report script"
puts $file [format "%-6s %9s %10s %10s %7s  %s" stage registers slack_ps period_ps share endpoint]
set failures 0
foreach {stage pattern} $stage_groups {
  if {[llength $pins($stage)] == 0} {
    puts $file [format "%-6s %9d %10s %10s %7s  %s" $stage 0 - - - "no registers: FAIL"]
    incr failures
    continue
  }
  set worst ""
  set worst_slack 1e9
  foreach pin $pins($stage) {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst_slack} {
      set worst_slack $slack
      set worst $pin
    }
  }
  set path [find_timing_paths -to $worst -path_delay max]
  set period [get_property [get_property $path endpoint_clock] period]
  set share [expr {($period - $worst_slack) / $period}]
  set verdict [expr {$share < $least_share || $share > $most_share ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $file [format "%-6s %9d %10.1f %10.1f %6.1f%%  %s %s" $stage [llength $pins($stage)] $worst_slack \
    $period [expr {100 * $share}] [plain_name [get_full_name $worst]] $verdict]
}
close $file

if {$failures > 0} {
  error "stage report: $failures stages outside [expr {100 * $least_share}]% to [expr {100 * $most_share}]% of the period"
}
