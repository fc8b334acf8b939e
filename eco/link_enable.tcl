source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set eco_dir $::env(ECO_DIR)
open_clocked_stage 11_eco
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_snapshot [file join $eco_dir start_snapshot.txt]
set start_signatures [net_signatures]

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

# flops have only an inverted output, so these nets carry the complement
set axi_stage2_n [register_output u_axi_reset_sync.stage2_n]
set core_stage2_n [register_output u_core_reset_sync.stage2_n]
set write_ready_n [register_output u_axi_slave.write_ready]
set read_ready_n [register_output u_axi_slave.read_ready]
set sync_port_n [register_output u_event_ctl.sync_port]
set gap_done_n [register_output u_event_ctl.gap_done]

# register inputs whose next state changes
set bresp_flop [find_register u_axi_slave.s_axi_bresp\[1\]]
set rresp_flop [find_register u_axi_slave.s_axi_rresp\[1\]]
foreach bit {0 1 2 3} {
  set rdata_flop($bit) [find_register u_axi_slave.s_axi_rdata\[$bit\]]
}

# the port register of each link, whose functional loads take the gated valid
foreach link {0 1 2 3} {
  set port_valid_flop($link) [find_register g_link\[$link\].u_link_in.port_valid]
}

# cells that stand keep their place; fillers are laid again afterwards
remove_fillers
global_route -start_incremental
lock_placement

# new registers, named as synthesis names them
foreach bit {0 1 2 3} {
  set config_flop($bit) [add_register "u_csr.cfg_link_enable\[$bit\]\$_SDFFE_PP1P_" axi_clk]
}
foreach link {0 1 2 3} {
  set enable_flop($link) [add_register "g_link\[$link\].u_link_in.event_enable\$_SDFF_PP1_" clk]
}

# synchronized resets, recomputed from the second stages as htf_reset_sync forms them
set test_mode_n [add_gate INVx3_ASAP7_75t_R tm_n [list A $test_mode]]
set axi_reset [add_gate AND2x2_ASAP7_75t_R axi_reset [list A $axi_stage2_n B $test_mode_n]]
set core_reset [add_gate AND2x2_ASAP7_75t_R core_reset [list A $core_stage2_n B $test_mode_n]]

# write of LINK_ENABLE (word 5) with a full strobe
set write_port [add_gate NOR2x1_ASAP7_75t_R write_port [list A $write_ready_n B $axi_reset]]
set write_high [add_gate OR5x1_ASAP7_75t_R write_high \
  [list A $awaddr(5) B $awaddr(6) C $awaddr(7) D $awaddr(8) E $awaddr(9)]]
set write_low [add_gate OR3x1_ASAP7_75t_R write_low [list A $awaddr(10) B $awaddr(11) C $awaddr(3)]]
set write_zeros [add_gate NOR2x1_ASAP7_75t_R write_zeros [list A $write_high B $write_low]]
set write_strobe [add_gate AND4x1_ASAP7_75t_R write_strobe \
  [list A $wstrb(0) B $wstrb(1) C $wstrb(2) D $wstrb(3)]]
set write_valid [add_gate AND5x1_ASAP7_75t_R write_valid \
  [list A $write_port B $awvalid C $wvalid D $awaddr(2) E $awaddr(4)]]
set write_hit_n [add_gate NAND3x1_ASAP7_75t_R write_hit_n \
  [list A $write_zeros B $write_strobe C $write_valid]]
set write_hit [add_gate INVx1_ASAP7_75t_R write_hit [list A $write_hit_n]]

# the write now answers OKAY
replace_next_state $bresp_flop AND2x2_ASAP7_75t_R bresp_okay A [list B $write_hit_n]

# configuration register: reset to 1, load on the write
foreach bit {0 1 2 3} {
  set config($bit) [add_gate INVx1_ASAP7_75t_R config_$bit [list A [flop_output $config_flop($bit)]]]
  set next [add_gate AO221x1_ASAP7_75t_R config_next_$bit [list A1 $write_hit A2 $wdata($bit) \
    B1 $write_hit_n B2 $config($bit) C $axi_reset]]
  connect_pin $config_flop($bit) D $next
}

# read of LINK_ENABLE: OKAY, with the register in bits 3:0
set read_port [add_gate NOR2x1_ASAP7_75t_R read_port [list A $read_ready_n B $axi_reset]]
set read_high [add_gate OR5x1_ASAP7_75t_R read_high \
  [list A $araddr(5) B $araddr(6) C $araddr(7) D $araddr(8) E $araddr(9)]]
set read_low [add_gate OR3x1_ASAP7_75t_R read_low [list A $araddr(10) B $araddr(11) C $araddr(3)]]
set read_zeros [add_gate NOR2x1_ASAP7_75t_R read_zeros [list A $read_high B $read_low]]
set read_hit [add_gate AND5x1_ASAP7_75t_R read_hit \
  [list A $read_port B $arvalid C $araddr(2) D $araddr(4) E $read_zeros]]
set read_hit_n [add_gate INVx1_ASAP7_75t_R read_hit_n [list A $read_hit]]
replace_next_state $rresp_flop AND2x2_ASAP7_75t_R rresp_okay A [list B $read_hit_n]
foreach bit {0 1 2 3} {
  replace_next_state $rdata_flop($bit) AO21x1_ASAP7_75t_R rdata_$bit B [list A1 $read_hit A2 $config($bit)]
}

# each link: the enable of the open event, and the port valid gated by it.
# The accept is formed again at each link, as htf_event_ctl forms it, and the
# gates on the valid sit by the link's port register, because the accept is
# the late input of the stub valid and overflow count paths. One gate a link
# reads the sync and gap flops, so that they stay within the 24 sinks of the
# clone limit.
foreach link {0 1 2 3} {
  set accept [add_gate NOR2x2_ASAP7_75t_SL accept_$link [list A $sync_port_n B $gap_done_n]]
  set accept_n [add_gate INVx2_ASAP7_75t_SL accept_n_$link [list A $accept]]
  set config_n [flop_output $config_flop($link)]
  set enable_n [flop_output $enable_flop($link)]
  set link_off [add_gate AO22x1_ASAP7_75t_R link_off_$link [list A1 $accept A2 $config_n B1 $accept_n B2 $enable_n]]
  set link_on [add_gate INVx1_ASAP7_75t_R link_on_$link [list A $link_off]]
  set next [add_gate OR2x2_ASAP7_75t_R event_enable_next_$link [list A $core_reset B $link_on]]
  connect_pin $enable_flop($link) D $next
  set port_off [gate_functional_loads $port_valid_flop($link) AO221x2_ASAP7_75t_SL port_off_$link \
    [list A1 $accept A2 $config_n B1 $accept_n B2 $enable_n]]
  foreach label [list accept_$link accept_n_$link port_off_$link] {
    anchor_cell $label [port_valid_group $port_valid_flop($link) $port_off]
  }
}

# placement beside drivers and loads, then clock leaves and scan chains by that place
place_new_cells
connect_clock_leaves
stitch_new_registers [array get enable_flop] clk
stitch_new_registers [array get config_flop] axi_clk
detailed_placement
check_placement
unlock_placement
filler_placement -prefix FILLER_ [filler_masters]
global_connect

# wires of the nets whose pins changed go, and the router lays them again
set touched [destroy_touched_wires]
global_route -end_incremental
puts "eco: $touched routed nets taken up again"
detailed_route -output_drc [file join $eco_dir link_enable_violations.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1

save_eco_stage 12_link_enable
write_chain_record [file join $eco_dir scan_chains.txt]
write_moved_endpoints [file join $eco_dir link_enable_endpoints.txt]
