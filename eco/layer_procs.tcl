# procedures of a change that takes spares from release 1.2's groups

# unused inputs of a taken spare go to the ties of its own group, so that the
# group's other spares keep their nets and the spare check can trace them
proc nearest_tie {inst level} {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    error "layer: [$inst getName] is no spare of a group"
  }
  set net [$::block findNet "spare_g${group}_$level"]
  if {$net eq "NULL"} {
    error "layer: group $group has no $level tie net"
  }
  return $net
}

# gates that release 1.2's forms leave out
dict set spare_forms fast_or2 {
  {AO221x2_ASAP7_75t_SL {A1 a C b} {A2 high B1 low B2 low}}
  {AO221x1_ASAP7_75t_L {A1 a C b} {A2 high B1 low B2 low}}
}
dict set spare_forms slow_ao221 {
  {AO221x1_ASAP7_75t_L {A1 a A2 b B1 c B2 d C e} {}}
}
dict set spare_forms ao22 {
  {AO221x1_ASAP7_75t_L {A1 a A2 b B1 c B2 d} {C low}}
  {AO221x2_ASAP7_75t_SL {A1 a A2 b B1 c B2 d} {C low}}
}

# a 2-to-1 select from the nearest gate that can form it: AOI22 and OAI22 give
# the complement, AO221 the true value; returns the net and whether it is the
# complement of the inputs' sense. With a wanted sense only those forms count.
# The SLVT AO221 stays free for the recode at t1_layer.
set select_forms {
  {AOI22x1_ASAP7_75t_L 1 {A1 select_n A2 a B1 select B2 b} {}}
  {OAI22x1_ASAP7_75t_L 1 {A1 select A2 a B1 select_n B2 b} {}}
  {AO221x1_ASAP7_75t_L 0 {A1 select_n A2 a B1 select B2 b} {C low}}
}

# the nearest free select gate to a point: cost and instance, or nothing
proc nearest_select {point {inverted any}} {
  set best {}
  foreach form $::select_forms {
    lassign $form master flips
    if {($inverted ne "any" && $flips != $inverted) || ![info exists ::free_spares($master)]} {
      continue
    }
    foreach inst $::free_spares($master) {
      set cost [distance $point [inst_center $inst]]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
  }
  return $best
}

proc spare_select_on {inst label select select_n a b} {
  set master [[$inst getMaster] getName]
  set inst [take_spare [list $master] [inst_center $inst]]
  foreach form $::select_forms {
    if {[lindex $form 0] eq $master} {
      lassign $form master flips pins ties
    }
  }
  set values [dict create select $select select_n $select_n a $a b $b]
  foreach {pin name} $pins {
    connect_pin $inst $pin [dict get $values $name]
  }
  foreach {pin level} $ties {
    connect_pin $inst $pin [nearest_tie $inst $level]
  }
  set net [odb::dbNet_create $::block "[eco_name $label]_out"]
  [output_iterm $inst] connect $net
  set ::spare_taken([$inst getName]) $label
  return [list $net $flips]
}

# one level of selects, each a list of key, label, point, select, select_n,
# a, b and wanted sense; the pair of select and spare that stand nearest go
# first, so that no select is left with the far spares. Returns key to net
# and sense.
proc spare_select_level {selects} {
  set done [dict create]
  while {[llength $selects] > 0} {
    set best {}
    set index 0
    foreach item $selects {
      set candidate [nearest_select [lindex $item 2] [lindex $item 7]]
      if {$candidate eq {}} {
        error "layer: no free select gate for [lindex $item 1]"
      }
      if {$best eq {} || [lindex $candidate 0] < [lindex $best 0]} {
        set best [list [lindex $candidate 0] [lindex $candidate 1] $index]
      }
      incr index
    }
    lassign $best cost inst index
    lassign [lindex $selects $index] key label point select select_n a b
    dict set done $key [spare_select_on $inst $label $select $select_n $a $b]
    set selects [lreplace $selects $index $index]
  }
  return $done
}

# the net that a cell drives from a net through one inverter, or nothing
proc inverted_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend nets [[output_iterm $inst] getNet]
    }
  }
  return $nets
}

# the AND of two flops that only hold their complement: an AND2 whose inputs
# are the two outputs after one inverter each
proc and_of_flops {first second} {
  set firsts [inverted_nets [flop_output $first]]
  set seconds [inverted_nets [flop_output $second]]
  set found {}
  foreach net $firsts {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match AND2* [[$inst getMaster] getName]]} {
        continue
      }
      set inputs [lmap pin {A B} {[$inst findITerm $pin] getNet}]
      foreach other $seconds {
        if {$other in $inputs} {
          lappend found [[output_iterm $inst] getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "layer: [llength $found] gates form the AND of [$first getName] and [$second getName]"
  }
  return [lindex $found 0]
}

# a taken flop joins the shortest chain of its clock that no flop of the same
# set has joined, so that the chains stay within one flop of each other, ahead
# of that chain's nearest flop on its own clock leaf where there is one, so
# that the scan link sees no skew
proc stitch_to_shortest_chain {inst clock used_name} {
  upvar $used_name used
  set chains [trace_chains]
  set here [inst_center $inst]
  set leaf [[$inst findITerm CLK] getNet]
  set shortest {}
  dict for {chain flops} $chains {
    if {($chain == $::scan_axi_chain) != ($clock eq "axi_clk") || $chain in $used} {
      continue
    }
    if {$shortest eq {} || [llength $flops] < $shortest} {
      set shortest [llength $flops]
    }
  }
  set best {}
  dict for {chain flops} $chains {
    if {($chain == $::scan_axi_chain) != ($clock eq "axi_clk") || $chain in $used
        || [llength $flops] != $shortest} {
      continue
    }
    foreach flop $flops {
      set gap [distance $here [inst_center $flop]]
      set cost [expr {$gap + ([[$flop findITerm CLK] getNet] eq $leaf ? 0 : [um 50.0])}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $chain $flop $gap]
      }
    }
  }
  lassign $best cost chain flop gap
  set si [$flop findITerm SI]
  connect_pin $inst SI [$si getNet]
  connect_pin $inst SE [[$flop findITerm SE] getNet]
  $si disconnect
  $si connect [flop_output $inst]
  lappend ::changed_inputs $si
  lappend used $chain
  puts [format "layer: %s joins scan chain %d ahead of %s, %.1f um away, chain length %d" [$inst getName] \
    $chain [$flop getName] [expr {$gap / double($::units)}] [expr {$shortest + 1}]]
}

# each taken flop with the register that it holds, for the routed pairing
proc write_register_map {file_name} {
  set file [open $file_name w]
  foreach {inst register} $::register_map {
    puts $file "[$inst getName] $register"
  }
  close $file
}


# each taken flop joins the nearest ungated leaf of its clock that drives
# flops alone, since a leaf that also feeds clock gates stands a level
# higher in the tree and arrives over 100 ps early
proc connect_register_leaves {} {
  foreach clock {clk axi_clk} {
    set leaves($clock) {}
    foreach net [ungated_leaves $clock] {
      set flops 0
      set others 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match *DFF* [[[$iterm getInst] getMaster] getName]]
            || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          incr flops
        } else {
          incr others
        }
      }
      if {$flops > 0 && $others == 0} {
        lappend leaves($clock) $net
      }
    }
  }
  foreach inst $::new_insts {
    if {![info exists ::register_clock($inst)]} {
      continue
    }
    set here [inst_center $inst]
    set best {}
    foreach net $leaves($::register_clock($inst)) {
      set gap [distance $here [inst_center [net_driver $net]]]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
    if {$best eq {}} {
      error "layer: no leaf of $::register_clock($inst) drives flops alone"
    }
    set leaf [lindex $best 1]
    [$inst findITerm CLK] connect $leaf
    lappend ::grown_leaves $leaf
    puts "layer: [$inst getName] joins [$leaf getName]"
  }
}

# the chain record follows a scan link through the spare hold buffers that
# the change lays on it, as well as through buffers and inverters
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
      } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "layer: [$net getName] reaches [llength $found] scan inputs"
  }
  return $found
}
