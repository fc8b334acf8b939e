# names of what the change adds
set eco_prefix eco1_
set new_insts {}
set grown_nets {}

proc eco_name {label} {
  return "$::eco_prefix$label"
}

# instance name to master, place and orientation, for the change record
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

proc net_wire_lengths {} {
  set lengths [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

# pins and places of the cells on each net, to find the nets whose wires must go
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $name"
  }
  return [$bterm getNet]
}

# an input port's signal after its port buffer, which every input has, so that
# new loads keep the port's own load as the flow left it
proc port_input {name} {
  set net [port_net $name]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    error "eco: port $name has [llength $buffers] buffers"
  }
  foreach iterm [[lindex $buffers 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# registers by their name in the rtl, without the suffix that synthesis adds
proc index_registers {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set cut [string last "\$_" $name]
    if {$cut > 0 && [[$inst getMaster] getType] eq "CORE" && ![string match *_clone* $name]} {
      set base [plain_name [string range $name 0 [expr {$cut - 1}]]]
      if {[info exists ::register_index($base)]} {
        error "eco: register $base is not unique"
      }
      set ::register_index($base) $inst
    }
  }
}

proc find_register {base} {
  if {![info exists ::register_index]} {
    index_registers
  }
  if {![info exists ::register_index($base)]} {
    error "eco: no register $base"
  }
  return $::register_index($base)
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[eco_name net][llength $::new_insts]_qn"]
    $iterm connect $net
  }
  return $net
}

proc register_output {base} {
  return [flop_output [find_register $base]]
}

# a load on a net that existed before the change
proc note_load {net} {
  if {[string first $::eco_prefix [$net getName]] != 0 && [lsearch -exact $::grown_nets $net] < 0} {
    lappend ::grown_nets $net
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {[$iterm isInputSignal]} {
    note_load $net
  }
}

proc create_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  return $inst
}

# a gate eco1_LABEL on new output net eco1_LABEL_out; returns that net
proc add_gate {master_name label pins} {
  set inst [create_inst $master_name [eco_name $label]]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  set net [odb::dbNet_create $::block "[eco_name $label]_out"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# brackets in instance names are escaped in the database, as the netlist reader leaves them
proc add_register {name clock} {
  set inst [create_inst SDFHx1_ASAP7_75t_L [string map {[ \\[ ] \\]} $name]]
  set ::register_clock($inst) $clock
  flop_output $inst
  return $inst
}

# the old next state goes through a new gate on its way to D
proc replace_next_state {flop master_name label old_pin pins} {
  set d [$flop findITerm D]
  set old [$d getNet]
  set next [add_gate $master_name $label [concat [list $old_pin $old] $pins]]
  $d disconnect
  $d connect $next
  lappend ::changed_inputs $d
}

# loads of a net that only pass on the scan chain
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
    return 0
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      set net [$out getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [$net getITerms] {
        if {$load ne $out && ![scan_only $load]} {
          return 0
        }
      }
    }
  }
  return 1
}

# every functional load of the flop's output moves behind a new gate, whose
# pin C takes the output; the scan chain stays on the output
proc gate_functional_loads {flop master_name label pins} {
  set out [flop_output $flop]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $flop && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  if {[llength [$out getBTerms]] > 0} {
    error "eco: [$flop getName] drives a port"
  }
  set gated [add_gate $master_name $label [concat $pins [list C $out]]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
    lappend ::changed_inputs $iterm
  }
  puts "eco: [llength $loads] loads of [$flop getName] moved behind [eco_name $label]"
  return $gated
}

# the port register and the loads of the gated valid
proc port_valid_group {flop gated} {
  set group [list $flop]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend group [$iterm getInst]
    }
  }
  return $group
}

# a new cell whose place is the mean of the given standing cells
proc anchor_cell {label insts} {
  set ::anchors([$::block findInst [eco_name $label]]) $insts
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# target of each new cell: the mean place of the cells and ports on its nets,
# new cells taking the place found in the round before
proc place_new_cells {} {
  foreach inst $::new_insts {
    set target($inst) {}
  }
  foreach inst [array names ::anchors] {
    set sum_x 0
    set sum_y 0
    foreach other $::anchors($inst) {
      lassign [inst_center $other] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $::anchors($inst)]
    set target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::new_insts {
      if {[info exists ::anchors($inst)]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[info exists target($other_inst)]} {
            if {$target($other_inst) eq {}} {
              continue
            }
            lassign $target($other_inst) x y
          } else {
            lassign [inst_center $other_inst] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [bterm_center $bterm] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        set target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $::new_insts {
    if {$target($inst) eq {}} {
      error "eco: no place for [$inst getName]"
    }
    lassign $target($inst) x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
}

# standard cells that stand keep their place while the new ones are legalized
proc lock_placement {} {
  set ::locked_insts {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match CORE* [[$inst getMaster] getType]]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_insts $inst
    }
  }
}

proc unlock_placement {} {
  foreach inst $::locked_insts {
    $inst setPlacementStatus PLACED
  }
}

proc filler_masters {} {
  set masters {}
  foreach vt $::vt_tags {
    lappend masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  return $masters
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# leaf nets of a clock's own tree: driven by a buffer whose input comes from
# the clock port through buffers alone, never through a clock gate
proc ungated_leaves {clock} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match "clknet_leaf_*_$clock" [$net getName]]} {
      continue
    }
    set trace $net
    set ok 0
    for {set depth 0} {$depth < 20} {incr depth} {
      if {[llength [$trace getBTerms]] > 0} {
        set ok [expr {[[lindex [$trace getBTerms] 0] getName] eq $clock}]
        break
      }
      set driver {}
      foreach iterm [$trace getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || ![string match {BUF*} [[$driver getMaster] getName]]} {
        break
      }
      set trace [[$driver findITerm A] getNet]
    }
    if {$ok} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    error "eco: no ungated leaf of $clock"
  }
  return $leaves
}

# each new register joins the leaf of its clock whose driver is nearest
proc connect_clock_leaves {} {
  foreach clock {clk axi_clk} {
    set leaves($clock) [ungated_leaves $clock]
  }
  foreach inst $::new_insts {
    if {![info exists ::register_clock($inst)]} {
      continue
    }
    set here [inst_center $inst]
    set best {}
    foreach net $leaves($::register_clock($inst)) {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gap [distance $here [inst_center [$iterm getInst]]]
          if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $net]
          }
        }
      }
    }
    set leaf [lindex $best 1]
    [$inst findITerm CLK] connect $leaf
    lappend ::grown_leaves $leaf
    puts "eco: [$inst getName] joins [$leaf getName]"
  }
}

# scan chains as they stand: from each scan_in port, flop by flop through SI and QN;
# a link may pass buffers and inverters that also drive other loads
proc next_scan_pin {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets here]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "eco: [$net getName] reaches [llength $found] scan inputs"
  }
  return $found
}

proc trace_chains {} {
  set chains [dict create]
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set flops {}
    set net [port_net "scan_in\[$chain\]"]
    while {[set si [next_scan_pin $net]] ne {}} {
      set inst [$si getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}

# a new register goes ahead of the nearest flop of the shortest chain of its clock
proc stitch_new_registers {registers clock} {
  set chains [trace_chains]
  set lengths {}
  dict for {chain flops} $chains {
    set axi [expr {$chain == $::scan_axi_chain}]
    if {$axi == ($clock eq "axi_clk")} {
      dict set lengths $chain [llength $flops]
    }
  }
  puts "eco: $clock chain lengths [join [lmap {chain length} $lengths {list $chain $length}]]"
  foreach {key inst} $registers {
    set here [inst_center $inst]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set best {}
    dict for {chain length} $lengths {
      if {$length != $shortest} {
        continue
      }
      foreach flop [dict get $chains $chain] {
        set gap [distance $here [inst_center $flop]]
        if {$best eq {} || $gap < [lindex $best 0]} {
          set best [list $gap $chain $flop]
        }
      }
    }
    lassign $best gap chain flop
    set si [$flop findITerm SI]
    set into [$si getNet]
    connect_pin $inst SI $into
    connect_pin $inst SE [[$flop findITerm SE] getNet]
    $si disconnect
    $si connect [flop_output $inst]
    lappend ::changed_inputs $si
    dict set chains $chain [linsert [dict get $chains $chain] [lsearch -exact [dict get $chains $chain] $flop] $inst]
    dict incr lengths $chain
    puts "eco: [$inst getName] joins scan chain $chain ahead of [$flop getName]"
  }
}

# nets whose pins changed or moved lose their wires
proc destroy_touched_wires {} {
  set after [net_signatures]
  set touched 0
  dict for {name terms} $after {
    if {![dict exists $::start_signatures $name] || [dict get $::start_signatures $name] ne $terms} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}

proc save_eco_stage {name} {
  write_db [file join $::eco_dir $name.odb]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc driver_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [get_ports [$bterm getName]]
  }
  return $pins
}

# endpoints of every path that the change can move: after new cells, after
# drivers that gained loads, and on clock leaves that gained sinks
proc write_moved_endpoints {file_name} {
  set from {}
  foreach inst $::new_insts {
    lappend from {*}[output_pins $inst]
  }
  foreach net $::grown_nets {
    lappend from {*}[driver_pins $net]
  }
  set endpoints [dict create]
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    dict set endpoints [get_full_name $pin] 1
  }
  foreach inst [array names ::register_clock] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI SE}} {
        dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  foreach leaf [lsort -unique $::grown_leaves] {
    set launch {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        foreach pin {D SI SE} {
          if {[$inst findITerm $pin] ne "NULL"} {
            dict set endpoints "[$inst getName]/$pin" 1
          }
        }
        lappend launch {*}[output_pins $inst]
      }
    }
    foreach pin [get_fanout -from $launch -endpoints_only -flat] {
      dict set endpoints [get_full_name $pin] 1
    }
  }
  set file [open $file_name w]
  foreach name [lsort [dict keys $endpoints]] {
    puts $file $name
  }
  close $file
  puts "eco: [dict size $endpoints] endpoints on paths that the change can move"
}

# cells and wire lengths of the start, for the change record at the end
proc write_snapshot {file_name} {
  set file [open $file_name w]
  puts $file [cell_snapshot]
  puts $file [net_wire_lengths]
  close $file
}

# cells added, removed, resized and moved, and wires, against the start
proc write_change_record {file_name snapshot_name} {
  set file [open $snapshot_name]
  set start_cells [gets $file]
  set start_wires [gets $file]
  close $file
  set now [cell_snapshot]
  set counts [dict create added 0 removed 0 resized 0 moved 0 fillers_added 0 fillers_removed 0 fillers_swapped 0]
  set file [open $file_name w]
  dict for {name entry} $now {
    set filler [string match FILLER* [lindex $entry 0]]
    if {![dict exists $start_cells $name]} {
      dict incr counts [expr {$filler ? "fillers_added" : "added"}]
      puts $file "added $name [lindex $entry 0]"
    } else {
      set old [dict get $start_cells $name]
      if {[lindex $old 0] ne [lindex $entry 0] && $filler} {
        dict incr counts fillers_swapped
      } elseif {[lindex $old 0] ne [lindex $entry 0]} {
        dict incr counts resized
        puts $file "resized $name [lindex $old 0] [lindex $entry 0]"
      }
      if {[lrange $old 1 3] ne [lrange $entry 1 3]} {
        dict incr counts moved
        puts $file "moved $name [lrange $old 1 3] [lrange $entry 1 3]"
      }
    }
  }
  dict for {name entry} $start_cells {
    if {![dict exists $now $name]} {
      set filler [string match FILLER* [lindex $entry 0]]
      dict incr counts [expr {$filler ? "fillers_removed" : "removed"}]
      puts $file "removed $name [lindex $entry 0]"
    }
  }
  set now_wires [net_wire_lengths]
  set rerouted 0
  set start_total 0
  set now_total 0
  dict for {name length} $start_wires {
    incr start_total $length
  }
  dict for {name length} $now_wires {
    incr now_total $length
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] != $length} {
      incr rerouted
    }
  }
  set units [$::block getDbUnitsPerMicron]
  set cells 0
  dict for {name entry} $now {
    if {![string match FILLER* [lindex $entry 0]]} {
      incr cells
    }
  }
  puts $file "summary cells $cells [join [lmap {key value} $counts {list $key $value}]] nets_rerouted $rerouted\
wire_um_before [expr {$start_total / $units}] wire_um_after [expr {$now_total / $units}]"
  close $file
  puts "eco: cells $cells, $counts, $rerouted nets rerouted, wire [expr {$start_total / $units}] -> [expr {$now_total / $units}] um"
}

# repairs change only what the change made: no cone rebuilt, no gate copied,
# no cell moved, no clock tree touched
set eco_repair_options {-skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_last_gasp}

# the flow's estimate read 7 ps under sign-off's setup slack on release 1.0;
# the margin keeps the changed paths clear of that
set eco_setup_margin 15

proc report_eco_timing {stage} {
  set layout_dir $::layout_dir
  set ::layout_dir $::eco_dir
  report_corner_timing $stage
  set ::layout_dir $layout_dir
}

# the chain record in the form that the scan stitch stage writes
proc write_chain_record {file_name} {
  set chains [trace_chains]
  set file [open $file_name w]
  puts $file "# scan chains after the change, written by the change's stage"
  dict for {chain flops} $chains {
    set clock [expr {$chain == $::scan_axi_chain ? "axi_clk" : "clk"}]
    puts $file "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops]"
    foreach inst $flops {
      puts $file "  [plain_name [$inst getName]]"
    }
  }
  close $file
}
