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

proc spare_select {label point select select_n a b {inverted any}} {
  set masters {}
  foreach form $::select_forms {
    if {$inverted eq "any" || [lindex $form 1] == $inverted} {
      lappend masters [lindex $form 0]
    }
  }
  set best {}
  foreach master $masters {
    if {![info exists ::free_spares($master)]} {
      continue
    }
    foreach inst $::free_spares($master) {
      set cost [distance $point [inst_center $inst]]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $master]
      }
    }
  }
  if {$best eq {}} {
    error "layer: no free select gate for $label"
  }
  set master [lindex $best 1]
  set inst [take_spare [list $master] $point]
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
# set has joined, ahead of that chain's nearest flop, so that the chains stay
# within one flop of each other
proc stitch_to_shortest_chain {inst clock used_name} {
  upvar $used_name used
  set chains [trace_chains]
  set here [inst_center $inst]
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
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $chain $flop]
      }
    }
  }
  lassign $best gap chain flop
  set si [$flop findITerm SI]
  connect_pin $inst SI [$si getNet]
  connect_pin $inst SE [nearest_scan_enable $inst]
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

# the scan enable of the nearest design flop, since every such net is a branch
# of scan_en and a far one would add a long wire to the shift path
proc nearest_scan_enable {inst} {
  set here [inst_center $inst]
  set best {}
  foreach flop [$::block getInsts] {
    if {$flop eq $inst || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set net [[$flop findITerm SE] getNet]
    if {$net eq "NULL" || [tie_driven $net]} {
      continue
    }
    set gap [distance $here [inst_center $flop]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  return [lindex $best 1]
}
