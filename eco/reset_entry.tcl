source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]
source [file join [file dirname [info script]] layer_procs.tcl]

# two clocked stages after each reset synchronizer, and the core status taken
# from the core's first clocked stage; new cells by their synchronizers, and
# the standing cells keep their place and size
set eco_dir $::env(ECO_DIR)
set eco_prefix eco4_
read_corner_libraries
read_db $::env(RESET_START_DB)
read_clocked_constraints
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_snapshot [file join $eco_dir reset_start_snapshot.txt]
set start_signatures [net_signatures]

# every load of a net moves to another, but for the pins given
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $keep $iterm] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    note_load $to
    incr moved
  }
  foreach bterm [$from getBTerms] {
    error "reset: [$from getName] drives port [$bterm getName]"
  }
  return $moved
}

# a new register by its synthesis name, placed with the cells given
proc add_stage {name clock master anchors} {
  set inst [create_inst $master [string map {[ \\[ ] \\]} $name]]
  set ::register_clock($inst) $clock
  flop_output $inst
  set ::anchors($inst) $anchors
  return $inst
}

# a cell whose outputs drive nothing goes, and so do the cells that then drive nothing
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs [$net getName]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  puts "reset: [$inst getName] removed"
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  foreach name $inputs {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [string match clknet* $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}
set removed_cells {}

remove_fillers
global_route -start_incremental

# each synchronizer: the flops hold the true state and drive only an inverted
# output, so the second cleared stage's output is the complement of stage2_n,
# and the fourth stage's output carries the same polarity to its loads
foreach {sync clock} {u_core_reset_sync clk u_axi_reset_sync axi_clk} {
  set stage2 [find_register $sync.stage2_n]
  set stage2_out [flop_output $stage2]
  set stage3 [add_stage "$sync.stage3_n\$_DFF_P_" $clock SDFHx1_ASAP7_75t_R [list $stage2]]
  set stage4 [add_stage "$sync.stage4_n\$_DFF_P_" $clock SDFHx2_ASAP7_75t_SL [list $stage2]]
  set label [string map {u_ "" _reset_sync ""} $sync]
  set stage2_true [add_gate INVx1_ASAP7_75t_R ${label}_stage2 [list A $stage2_out]]
  anchor_cell ${label}_stage2 [list $stage2]
  set stage3_true [add_gate INVx1_ASAP7_75t_R ${label}_stage3 [list A [flop_output $stage3]]]
  anchor_cell ${label}_stage3 [list $stage2]
  set inverter [$block findInst [eco_name ${label}_stage2]]
  set moved [move_loads $stage2_out [flop_output $stage4] [list [$inverter findITerm A]]]
  puts "reset: $moved loads of [$stage2_out getName] moved to [$stage4 getName]"
  connect_pin $stage3 D $stage2_true
  connect_pin $stage4 D $stage3_true
  set stage3_of($sync) $stage3
  set stage3_true_of($sync) $stage3_true
  set registers($sync) [list 3 $stage3 4 $stage4]
}

# core status on axi_clk, from the core's third stage, in place of its own synchronizer
set old_status [find_register u_core_status_sync.stage2_n]
set old_status_out [flop_output $old_status]
set status_loads {}
foreach iterm [$old_status_out getITerms] {
  if {[$iterm isInputSignal]} {
    lappend status_loads [$iterm getInst]
  }
}
set status [add_stage "u_core_status.sampled_n\$_DFF_P_" axi_clk SDFHx1_ASAP7_75t_R $status_loads]
connect_pin $status D $stage3_true_of(u_core_reset_sync)
set moved [move_loads $old_status_out [flop_output $status] {}]
puts "reset: $moved loads of [$old_status_out getName] moved to [$status getName]"
set old_names [lmap base {u_core_status_sync.stage2_n u_core_status_sync.stage1_n} {
  [find_register $base] getName
}]
remove_unloaded $old_status
foreach name $old_names {
  if {[$block findInst $name] ne "NULL"} {
    error "reset: $name still stands"
  }
}

# placement beside the synchronizers, then clock leaves and scan chains by that place
lock_placement
place_new_cells
connect_clock_leaves
stitch_new_registers $registers(u_core_reset_sync) clk
stitch_new_registers [concat $registers(u_axi_reset_sync) [list 5 $status]] axi_clk

# a hold buffer on each new scan link, by the flop it feeds, because that flop
# can hang on a later leaf of the tree than the new register
foreach {key inst} [concat $registers(u_core_reset_sync) $registers(u_axi_reset_sync) [list 5 $status]] {
  set out [flop_output $inst]
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    set next [$iterm getInst]
    set label scan_hold_[llength $new_insts]
    set held [add_gate HB1xp67_ASAP7_75t_L $label [list A $out]]
    $iterm disconnect
    $iterm connect $held
    set buffer [$block findInst [eco_name $label]]
    lassign [inst_center $next] x y
    $buffer setLocation $x $y
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
unlock_placement
filler_placement -prefix FILLER_ [filler_masters]
global_connect

# the nets whose pins changed lose their wires and are routed again
set touched [destroy_touched_wires]
global_route -end_incremental
puts "reset: $touched routed nets taken up again"
detailed_route -output_drc [file join $eco_dir reset_entry_violations.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set figures [open [file join $eco_dir reset_entry_drc.txt] w]
puts $figures "router_violations [detailed_route_num_drvs]"
close $figures

save_eco_stage 14_reset_entry
write_def [file join $eco_dir htf_sector.final.def]
write_verilog [file join $eco_dir htf_sector.final.v]
write_chain_record [file join $eco_dir scan_chains.txt]
write_moved_endpoints [file join $eco_dir reset_entry_endpoints.txt]
write_change_record [file join $eco_dir reset_entry_changes.txt] [file join $eco_dir reset_start_snapshot.txt]
set removed [open [file join $eco_dir reset_entry_removed.txt] w]
puts $removed [join $removed_cells \n]
close $removed
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing reset_entry
report_clock_figures [file join $eco_dir reset_entry_clocks.txt]
