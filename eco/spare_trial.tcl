source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]

# release 1.1's change made again on release 1.0 with its spares placed, from
# spare cells alone: no cell is added, moved or resized
set eco_dir $::env(ECO_DIR)
set eco_prefix trial_
read_corner_libraries
read_db [file join $eco_dir 12_spare_cells.odb]
read_clocked_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_snapshot [file join $eco_dir trial_start_snapshot.txt]
set start_signatures [net_signatures]
index_spares
index_ties

# signals that the new logic reads
set test_mode [port_input test_mode]
set awvalid [port_input s_axi_awvalid]
set wvalid [port_input s_axi_wvalid]
set arvalid [port_input s_axi_arvalid]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set awaddr($bit) [port_input "s_axi_awaddr\[$bit\]"]
  set araddr($bit) [port_input "s_axi_araddr\[$bit\]"]
}
foreach bit {0 1 2 3} {
  set wstrb($bit) [port_input "s_axi_wstrb\[$bit\]"]
  set wdata($bit) [port_input "s_axi_wdata\[$bit\]"]
}
set axi_stage2_n [register_output u_axi_reset_sync.stage2_n]
set core_stage2_n [register_output u_core_reset_sync.stage2_n]
set write_ready_n [register_output u_axi_slave.write_ready]
set read_ready_n [register_output u_axi_slave.read_ready]
set sync_port_n [register_output u_event_ctl.sync_port]
set gap_done_n [register_output u_event_ctl.gap_done]
set bresp_flop [find_register u_axi_slave.s_axi_bresp\[1\]]
set rresp_flop [find_register u_axi_slave.s_axi_rresp\[1\]]
foreach bit {0 1 2 3} {
  set rdata_flop($bit) [find_register u_axi_slave.s_axi_rdata\[$bit\]]
}
foreach link {0 1 2 3} {
  set port_valid_flop($link) [find_register g_link\[$link\].u_link_in.port_valid]
}

# the register block's logic gathers at its response flops, each link's at its port register
set axi_point [centre_of [list $bresp_flop $rresp_flop {*}[lmap bit {0 1 2 3} {set rdata_flop($bit)}]]]
# a link's logic gathers where its gate on the port valid will stand
foreach link {0 1 2 3} {
  set link_point($link) [peek_spare AO221x2_ASAP7_75t_SL [inst_center $port_valid_flop($link)]]
}
set links_point [centre_of [lmap link {0 1 2 3} {set port_valid_flop($link)}]]

global_route -start_incremental

# registers
set fast_flops {SDFHx2_ASAP7_75t_SL SDFHx1_ASAP7_75t_L}

# each bit of the register sits beside the link that it gates, since its path
# there has one clk period and its write and read paths have two
foreach bit {0 1 2 3} {
  set config_flop($bit) [spare_register cfg_link_enable_$bit axi_clk $link_point($bit) $fast_flops]
}
foreach link {0 1 2 3} {
  set enable_flop($link) [spare_register event_enable_$link clk $link_point($link) $fast_flops]
}

# synchronized resets: a AND NOT test_mode as NOR of the complement and test_mode
# beside their flops, whose outputs already carry late reset paths
set here [inst_center [find_register u_axi_reset_sync.stage2_n]]
set axi_stage2 [spare_gate inv axi_stage2 $here [list $axi_stage2_n]]
set axi_reset [spare_gate nor2 axi_reset $here [list $axi_stage2 $test_mode]]
set here [inst_center [find_register u_core_reset_sync.stage2_n]]
set core_stage2 [spare_gate inv core_stage2 $here [list $core_stage2_n]]
set core_reset [spare_gate nor2 core_reset $here [list $core_stage2 $test_mode]]

# each link first, so that its late gates take the nearest SLVT spares: the
# accept formed again beside the port register, the event's enable, and the
# port valid gated by it
foreach link {0 1 2 3} {
  set point $link_point($link)
  set accept [spare_gate fast_nor2 accept_$link $point [list $sync_port_n $gap_done_n]]
  set accept_n [spare_gate fast_inv accept_n_$link $point [list $accept]]
  set config_n [flop_output $config_flop($link)]
  set enable_n [flop_output $enable_flop($link)]
  set link_on [spare_gate aoi22 link_on_$link $point [list $accept $config_n $accept_n $enable_n]]
  set enable_next_n [spare_gate nor2 event_enable_next_n_$link $point [list $core_reset $link_on]]
  set enable_next [spare_gate inv event_enable_next_$link $point [list $enable_next_n]]
  connect_pin $enable_flop($link) D [spare_gate delay event_enable_hold_$link $point [list $enable_next]]

  set out [flop_output $port_valid_flop($link)]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $port_valid_flop($link) && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  set gated [spare_gate fast_ao221 port_off_$link $point [list $accept $config_n $accept_n $enable_n $out]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
    lappend changed_inputs $iterm
  }
  puts "trial: [llength $loads] loads of [$port_valid_flop($link) getName] moved behind the spare gate"
}

# address bits 3 and 5 to 11 all zero, for the write and the read
foreach side {write read} {
  array unset address
  array set address [array get [expr {$side eq "write" ? "awaddr" : "araddr"}]]
  set pairs [list [list $address(5) $address(6)] [list $address(7) $address(8)] \
    [list $address(9) $address(10)] [list $address(11) $address(3)]]
  set lows {}
  foreach pair $pairs {
    lappend lows [spare_gate nor2 ${side}_low[llength $lows] $axi_point $pair]
  }
  set halves [list [spare_gate nand2 ${side}_half0 $axi_point [lrange $lows 0 1]] \
    [spare_gate nand2 ${side}_half1 $axi_point [lrange $lows 2 3]]]
  set zeros($side) [spare_gate nor2 ${side}_zeros $axi_point $halves]
}

# write of LINK_ENABLE (word 5) with a full strobe
set write_port [spare_gate nor2 write_port $axi_point [list $write_ready_n $axi_reset]]
set strobe_pairs [list [spare_gate nand2 strobe_low $axi_point [list $wstrb(0) $wstrb(1)]] \
  [spare_gate nand2 strobe_high $axi_point [list $wstrb(2) $wstrb(3)]]]
set write_strobe [spare_gate nor2 write_strobe $axi_point $strobe_pairs]
set write_request [spare_gate nor2 write_request $axi_point \
  [list [spare_gate nand2 write_bits $axi_point [list $awaddr(2) $awaddr(4)]] \
    [spare_gate nand2 write_valids $axi_point [list $awvalid $wvalid]]]]
set write_hit [spare_gate nor2 write_hit $axi_point \
  [list [spare_gate nand2 write_hit_a $axi_point [list $zeros(write) $write_strobe]] \
    [spare_gate nand2 write_hit_b $axi_point [list $write_request $write_port]]]]
set write_hit_n [spare_gate inv write_hit_n $axi_point [list $write_hit]]

# the write answers OKAY: bresp[1] AND NOT hit, as NOR of its complement and hit
set bresp_next [$bresp_flop findITerm D]
set old [$bresp_next getNet]
set bresp_okay [spare_gate nor2 bresp_okay $axi_point [list [spare_gate inv bresp_old $axi_point [list $old]] $write_hit]]
connect_pin $bresp_flop D $bresp_okay
lappend changed_inputs $bresp_next

# configuration register: reset to 1, load on the write
foreach bit {0 1 2 3} {
  set here [inst_center $config_flop($bit)]
  set config($bit) [spare_gate inv config_$bit $here [list [flop_output $config_flop($bit)]]]
  set next [spare_gate ao221 config_next_$bit $here \
    [list $write_hit $wdata($bit) $write_hit_n $config($bit) $axi_reset]]
  connect_pin $config_flop($bit) D $next
}

# read of LINK_ENABLE: OKAY, with the register in bits 3:0
set read_port [spare_gate nor2 read_port $axi_point [list $read_ready_n $axi_reset]]
set read_request [spare_gate nor2 read_request $axi_point \
  [list [spare_gate nand2 read_bits $axi_point [list $araddr(2) $araddr(4)]] \
    [spare_gate nand2 read_valids $axi_point [list $arvalid $read_port]]]]
set read_hit_n [spare_gate nand2 read_hit_n $axi_point [list $read_request $zeros(read)]]
set read_hit [spare_gate inv read_hit $axi_point [list $read_hit_n]]
set old [[$rresp_flop findITerm D] getNet]
connect_pin $rresp_flop D [spare_gate nor2 rresp_okay $axi_point [list [spare_gate inv rresp_old $axi_point [list $old]] $read_hit]]

# rdata: old OR (hit AND config) in one gate beside its flop, because the old
# next state arrives late
foreach bit {0 1 2 3} {
  set old [[$rdata_flop($bit) findITerm D] getNet]
  connect_pin $rdata_flop($bit) D [spare_gate fast_ao21 rdata_next_$bit [inst_center $rdata_flop($bit)] \
    [list $read_hit $config($bit) $old]]
}

# clock leaves and scan chains, then the nets whose pins changed are routed again
connect_clock_leaves
foreach link {0 1 2 3} {
  stitch_spare_register $enable_flop($link) clk
  stitch_spare_register $config_flop($link) axi_clk
}
foreach inst [array names register_clock] {
  buffer_scan_output $inst $spare_taken([$inst getName])_scan
}

# the port register keeps only its scan link and the gate, so that link gets a hold buffer
foreach link {0 1 2 3} {
  buffer_scan_output $port_valid_flop($link) port_valid_scan_$link
}
check_placement

set touched [destroy_touched_wires]
global_route -end_incremental
puts "trial: $touched routed nets taken up again"
detailed_route -output_drc [file join $eco_dir spare_trial_violations.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set figures [open [file join $eco_dir spare_trial_drc.txt] w]
puts $figures "router_violations [detailed_route_num_drvs]"
close $figures

save_eco_stage 13_spare_trial
write_chain_record [file join $eco_dir trial_scan_chains.txt]
write_moved_endpoints [file join $eco_dir link_enable_endpoints.txt]
write_taken_spares [file join $eco_dir spare_trial_taken.txt]
write_change_record [file join $eco_dir spare_trial_changes.txt] [file join $eco_dir trial_start_snapshot.txt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing spare_trial
report_clock_figures [file join $eco_dir spare_trial_clocks.txt]
