source [file join [file dirname [info script]] setup.tcl]

open_stage 4_global_place
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

proc repeater_kind {master} {
  set name [$master getName]
  if {![info exists ::repeater_kinds($name)]} {
    set kind ""
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] > 0} {
      if {[get_property [lindex $cell 0] is_buffer]} {
        set kind buffer
      } elseif {[get_property [lindex $cell 0] is_inverter]} {
        set kind inverter
      }
    }
    set ::repeater_kinds($name) $kind
  }
  return $::repeater_kinds($name)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# sinks through buffers and inverters, with their inversion, and the repeaters passed
proc trace_sinks {net} {
  set sinks {}
  set repeaters {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      set out [output_iterm $inst]
      if {$kind ne "" && $out ne "NULL"} {
        lappend repeaters $inst
        lappend queue [list [$out getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list $bterm $parity]
    }
  }
  return [list $sinks $repeaters]
}

proc sink_location {sink} {
  lassign $sink term
  if {[$term getObjectType] eq "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$term getInst] getLocation]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [sink_location $sink] sx sy
    incr x $sx
    incr y $sy
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc connect_sink {sink net} {
  lassign $sink term
  $term disconnect
  $term connect $net
}

# candidates: registers of the transform units and of event control
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[string match {g_link\[*\].u_transform.*} $name] || [string match {u_event_ctl.*} $name]} {
    lappend candidates $inst
  }
}

set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set record {}
set clone_count 0
set net_index 0
foreach inst $candidates {
  set out [output_iterm $inst]
  if {$out eq "NULL"} {
    continue
  }
  lassign [trace_sinks [$out getNet]] sinks repeaters
  set before [llength $sinks]
  set group_limit [expr {$clone_max_sinks - $clone_margin}]
  if {$before <= $group_limit} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/[[$out getMTerm] getName]] slack_max]

  # groups from west to east, as the columns that the sinks belong to stand in that order
  set copies [expr {($before + $group_limit - 1) / $group_limit}]
  set ordered [lsort -integer -command {apply {{a b} {
    expr {[lindex [sink_location $a] 0] - [lindex [sink_location $b] 0]}
  }}} $sinks]
  set size [expr {($before + $copies - 1) / $copies}]

  # the repeater tree goes; each copy drives its group, through one inverter where the sinks saw it inverted
  set old_nets {}
  foreach repeater $repeaters {
    lappend old_nets [[output_iterm $repeater] getNet]
  }
  foreach sink $sinks {
    lassign $sink term
    $term disconnect
  }
  foreach repeater $repeaters {
    odb::dbInst_destroy $repeater
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set after 0
  for {set copy 0} {$copy < $copies} {incr copy} {
    set group [lrange $ordered [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
    lassign [centroid $group] cx cy
    if {$copy == 0} {
      set driver $inst
      set net [$out getNet]
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$copy"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      $driver setLocation $cx $cy
      $driver setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clone_net_[incr net_index]"]
      [$driver findITerm [[$out getMTerm] getName]] connect $net
      incr clone_count
    }
    set inverted {}
    foreach sink $group {
      if {[lindex $sink 1] == 0} {
        connect_sink $sink $net
      } else {
        lappend inverted $sink
      }
    }
    if {[llength $inverted] > 0} {
      lassign [centroid $inverted] ix iy
      set inverter [odb::dbInst_create $block $inverter_master "clone_inverter_[incr net_index]"]
      $inverter setLocation $ix $iy
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      set inverted_net [odb::dbNet_create $block "clone_net_[incr net_index]"]
      [$inverter findITerm Y] connect $inverted_net
      foreach sink $inverted {
        connect_sink $sink $inverted_net
      }
    }
    set loads [llength [lindex [trace_sinks $net] 0]]
    if {$loads > $after} {
      set after $loads
    }
  }
  lappend record [list [plain_name [$inst getName]] $before [expr {$copies - 1}] $slack $after]
}
global_connect

set file [open [file join $layout_dir clone_record.txt] w]
puts $file "# clone record of the placement, written by the clone stage"
puts $file [format "%-56s %8s %7s %10s %7s" register sinks clones slack_ps after]
foreach entry $record {
  lassign $entry name before clones slack after
  puts $file [format "%-56s %8d %7d %10.1f %7d" $name $before $clones $slack $after]
}
close $file
puts "clone: [llength $candidates] registers looked at, [llength $record] cloned, $clone_count copies made"

save_stage 5_clone
