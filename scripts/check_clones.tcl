source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(CLONES_DB)
set record_file $::env(CLONE_RECORD)
set most_sinks 24
set unit_patterns {{g_link\[*\].u_transform.*} {u_event_ctl.*}}

read_libraries
if {[file extension $database] eq ".def"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# clone record: register, sinks at placement, clones, placed slack, sinks after cloning
set record {}
set handle [open $record_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match #* $line] || [string match register* $line]} {
    continue
  }
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 2]]
      || ![string is double -strict [lindex $line 3]]} {
    close $handle
    error "$record_file:$number: line not understood: $line"
  }
  lassign $line name placed_sinks clones slack
  dict set record $name [list $placed_sinks $clones $slack]
}
close $handle
if {[dict size $record] == 0} {
  error "$record_file: no registers recorded"
}

proc is_repeater {master_name} {
  if {![info exists ::repeaters($master_name)]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set ::repeaters($master_name) [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeaters($master_name)
}

# cell inputs and ports reached from a register's output through buffers and inverters
# only, and how many of them are scan inputs
proc sink_count {inst} {
  set count 0
  set scan 0
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    incr count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_repeater [[$sink getMaster] getName]]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr count
        if {[[$iterm getMTerm] getName] eq "SI"} {
          incr scan
        }
      }
    }
  }
  return [list $count $scan]
}

# registers of the transform units and of event control, clones included
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [plain_name [$inst getName]]
  foreach pattern $unit_patterns {
    if {[string match $pattern $name]} {
      dict set registers $name [sink_count $inst]
      break
    }
  }
}
if {[dict size $registers] == 0} {
  error "$database: no registers of the transform units or of event control"
}

set failures {}
dict for {name counts} $registers {
  if {[regexp {^(.*)_clone(\d+)$} $name -> original copy]} {
    if {![dict exists $record $original] || $copy > [lindex [dict get $record $original] 1]} {
      lappend failures "$name is missing from the clone record"
    }
  }
}

puts "clones of [file tail $database] against [file tail $record_file]"
puts [format "%-60s %9s %7s %6s %5s  %s" register slack_ps placed final scan verdict]
dict for {original entry} $record {
  lassign $entry placed_sinks clones slack
  for {set copy 0} {$copy <= $clones} {incr copy} {
    set name [expr {$copy == 0 ? $original : "${original}_clone$copy"}]
    if {![dict exists $registers $name]} {
      lappend failures "$name of the clone record is not in the database"
      puts [format "%-60s %9.1f %7s %6s %5s  %s" $name $slack [expr {$copy ? "" : $placed_sinks}] - - FAIL]
      continue
    }
    lassign [dict get $registers $name] sinks scan
    puts [format "%-60s %9.1f %7s %6d %5d  %s" $name $slack [expr {$copy ? "" : $placed_sinks}] $sinks $scan \
      [expr {$sinks > $most_sinks ? "FAIL" : "pass"}]]
  }
}

set largest 0
dict for {name counts} $registers {
  lassign $counts sinks scan
  set largest [expr {max($largest, $sinks)}]
  if {$sinks > $most_sinks} {
    lappend failures "$name drives $sinks sinks, $scan of them scan inputs"
  }
}
puts "[dict size $registers] registers and clones, [dict size $record] registers recorded, at most $largest sinks each"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  error "clone check failed: [llength $failures] findings"
}
puts "clone check passed: no register drives more than $most_sinks sinks, and every clone is recorded"
