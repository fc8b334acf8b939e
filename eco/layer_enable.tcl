source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]
source [file join [file dirname [info script]] layer_procs.tcl]

# LAYER_ENABLE from the spare cells of release 1.2 alone: no cell is added,
# moved or resized, and no filler is laid again
set eco_dir $::env(ECO_DIR)
set eco_prefix eco3_
read_corner_libraries
read_db $::env(LAYER_START_DB)
read_clocked_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_snapshot [file join $eco_dir layer_start_snapshot.txt]
set start_signatures [net_signatures]
index_spares
index_ties
set register_map {}

# the two links whose selects stand farthest from their port registers take spares first
set link_order {3 2 0 1}

# signals that the new logic reads
set awvalid [port_input s_axi_awvalid]
set wvalid [port_input s_axi_wvalid]
set arvalid [port_input s_axi_arvalid]
foreach bit {2 3 4 10 11} {
  set awaddr($bit) [port_input "s_axi_awaddr\[$bit\]"]
  set araddr($bit) [port_input "s_axi_araddr\[$bit\]"]
}
foreach bit {0 1 2 3 4 5} {
  set wdata($bit) [port_input "s_axi_wdata\[$bit\]"]
}

# release 1.1's register logic already forms these
foreach name {axi_reset write_port write_high write_strobe read_port read_high bresp_okay rresp_okay} {
  set release11($name) [$block findNet "eco1_${name}_out"]
  if {$release11($name) eq "NULL"} {
    error "layer: release 1.1 has no net eco1_${name}_out"
  }
}
set accept [and_of_flops [find_register u_event_ctl.sync_port] [find_register u_event_ctl.gap_done]]
puts "layer: the accept is [$accept getName], driven by [[net_driver $accept] getName]"

set bresp_flop [find_register u_axi_slave.s_axi_bresp\[1\]]
set rresp_flop [find_register u_axi_slave.s_axi_rresp\[1\]]
foreach bit {0 1 2 3 4 5} {
  set rdata_flop($bit) [find_register u_axi_slave.s_axi_rdata\[$bit\]]
}
foreach link $link_order {
  foreach bit {0 1 2} {
    set layer_flop($link,$bit) [find_register "g_link\[$link\].u_transform.t1_layer\[$bit\]"]
    set field($link,$bit) [[$layer_flop($link,$bit) findITerm D] getNet]
  }
}

# where each part gathers
set axi_point [centre_of [list $bresp_flop $rresp_flop {*}[lmap bit {0 1 2 3 4 5} {set rdata_flop($bit)}]]]
set accept_point [inst_center [net_driver $accept]]
foreach link $link_order {
  set select_point($link) [centre_of [list $layer_flop($link,1) $layer_flop($link,2)]]
  set field_point($link) [centre_of [lmap bit {0 1 2} {net_driver $field($link,$bit)}]]
}

# the register and the copy stand by the accept, and a buffer for each bit of
# the event's register drives the four selects from among them, so that the
# west band's select gates are left to the selects
set links_point [centre_of [lmap link {0 1 2 3} {set layer_flop($link,1)}]]

global_route -start_incremental

# write of LAYER_ENABLE (word 6) with a full strobe
set write_upper [spare_gate nor2 write_upper $axi_point [list $release11(write_high) $awaddr(2)]]
set write_top [spare_gate nor2 write_top $axi_point [list $awaddr(10) $awaddr(11)]]
set write_word_n [spare_gate nand2 write_word_n $axi_point [list $awaddr(3) $awaddr(4)]]
set write_zeros_n [spare_gate nand2 write_zeros_n $axi_point [list $write_upper $write_top]]
set write_valids_n [spare_gate nand2 write_valids_n $axi_point [list $awvalid $wvalid]]
set write_ready_n [spare_gate nand2 write_ready_n $axi_point [list $release11(write_port) $release11(write_strobe)]]
set write_address [spare_gate nor2 write_address $axi_point [list $write_word_n $write_zeros_n]]
set write_request [spare_gate nor2 write_request $axi_point [list $write_valids_n $write_ready_n]]
set write_hit_n [spare_gate nand2 write_hit_n $axi_point [list $write_address $write_request]]
set write_hit [spare_gate inv write_hit $axi_point [list $write_hit_n]]

# the write answers OKAY: bresp[1] AND NOT hit, as NOR of its complement and hit
set bresp_old [spare_gate inv bresp_old $axi_point [list $release11(bresp_okay)]]
connect_pin $bresp_flop D [spare_gate nor2 bresp_okay $axi_point [list $bresp_old $write_hit]]

# the register: reset to 1, load on the write; the flop holds the register, so
# its output is the complement
foreach bit {0 1 2 3 4 5} {
  set flop [spare_register cfg_layer_enable_$bit axi_clk $accept_point]
  lappend register_map $flop "u_csr.cfg_layer_enable\[$bit\]"
  set register_flop($bit) $flop
  set here [inst_center $flop]
  set enable($bit) [spare_gate inv cfg_layer_enable_$bit $here [list [flop_output $flop]]]
  connect_pin $flop D [spare_gate slow_ao221 cfg_layer_enable_next_$bit $here \
    [list $write_hit $wdata($bit) $write_hit_n $enable($bit) $release11(axi_reset)]]
  set enable_read($bit) [spare_gate inv cfg_layer_enable_read_$bit $here [list [flop_output $flop]]]
}

# read of LAYER_ENABLE: OKAY, with the register in bits 5:0
set read_upper [spare_gate nor2 read_upper $axi_point [list $release11(read_high) $araddr(2)]]
set read_top [spare_gate nor2 read_top $axi_point [list $araddr(10) $araddr(11)]]
set read_word_n [spare_gate nand2 read_word_n $axi_point [list $araddr(3) $araddr(4)]]
set read_zeros_n [spare_gate nand2 read_zeros_n $axi_point [list $read_upper $read_top]]
set read_valid_n [spare_gate nand2 read_valid_n $axi_point [list $arvalid $release11(read_port)]]
set read_address [spare_gate nor2 read_address $axi_point [list $read_word_n $read_zeros_n]]
set read_valid [spare_gate inv read_valid $axi_point [list $read_valid_n]]
set read_hit_n [spare_gate nand2 read_hit_n $axi_point [list $read_address $read_valid]]
set read_hit [spare_gate inv read_hit $axi_point [list $read_hit_n]]
set rresp_old [spare_gate inv rresp_old $axi_point [list $release11(rresp_okay)]]
connect_pin $rresp_flop D [spare_gate nor2 rresp_okay $axi_point [list $rresp_old $read_hit]]

# rdata: bits 3:0 take both registers through release 1.1's gate, whose first
# input pair now carries the OR of the two hits with their registers, so that
# the late read data keeps its single gate; bits 5:4 gain one gate
set read_hit11 [$block findNet eco1_read_hit_out]
foreach bit {0 1 2 3} {
  set gate [$block findInst eco1_rdata_$bit]
  set link11 [$block findNet eco1_config_${bit}_out]
  set both [spare_gate ao22 rdata_layer_$bit [inst_center $gate] \
    [list $read_hit $enable_read($bit) $read_hit11 $link11]]
  connect_pin $gate A1 $both
  connect_pin $gate A2 $both
}
foreach bit {4 5} {
  set old [[$rdata_flop($bit) findITerm D] getNet]
  connect_pin $rdata_flop($bit) D [spare_gate fast_ao21 rdata_layer_$bit [inst_center $rdata_flop($bit)] \
    [list $read_hit $enable_read($bit) $old]]
}

# the accept reaches the new logic through one spare buffer; its complement
# is formed again from the accept gate's two inputs, a gate earlier
set accept_copy [spare_gate fast_buf accept $accept_point [list $accept]]
set accept_inputs [lmap pin {A B} {[[net_driver $accept] findITerm $pin] getNet}]
set accept_n [spare_gate nand2 accept_n $accept_point $accept_inputs]

# the event's register: the register itself with the accept and the copy after
# it, as the complement. It is the copy's next state, so the flop stores the
# complement and its output is the copy itself. A buffer for each bit drives
# the four selects from among them.
foreach bit {0 1 2 3 4 5} {
  set flop [spare_register layer_enable_copy_$bit clk $accept_point {SDFHx2_ASAP7_75t_SL SDFHx1_ASAP7_75t_L}]
  lappend register_map $flop "u_event_ctl.layer_enable_copy\[$bit\]"
  set copy_flop($bit) $flop
  set event_off($bit) [spare_gate aoi22 layer_enable_event_$bit [inst_center $flop] \
    [list $accept_copy $enable($bit) $accept_n [flop_output $flop]]]
  connect_pin $flop D $event_off($bit)
  set event_off($bit) [spare_gate buf layer_enable_event_links_$bit $links_point [list $event_off($bit)]]
}

# each link: a 6-to-1 select by layer of the event's complement, then the
# recode of t1_layer bits 2 and 1
foreach link $link_order {
  foreach bit {0 1 2} {
    set layer($link,$bit) [spare_gate buf layer_${link}_$bit $field_point($link) [list $field($link,$bit)]]
  }
}
foreach link $link_order {
  foreach bit {0 1 2} {
    set layer_n($link,$bit) [spare_gate inv layer_n_${link}_$bit $select_point($link) [list $layer($link,$bit)]]
  }
}
set level {}
foreach link $link_order {
  lappend level [list $link,01 select_${link}_01 $select_point($link) $layer($link,0) $layer_n($link,0) \
    $event_off(0) $event_off(1) any]
}
set selects [spare_select_level $level]
set level {}
foreach link $link_order {
  lappend level [list $link,23 select_${link}_23 $select_point($link) $layer($link,0) $layer_n($link,0) \
    $event_off(2) $event_off(3) [lindex [dict get $selects $link,01] 1]]
}
set selects [dict merge $selects [spare_select_level $level]]
set level {}
foreach link $link_order {
  lappend level [list $link,0123 select_${link}_0123 $select_point($link) $layer($link,1) $layer_n($link,1) \
    [lindex [dict get $selects $link,01] 0] [lindex [dict get $selects $link,23] 0] any]
}
set selects [dict merge $selects [spare_select_level $level]]

# layers 4 and 5 in the sense of the lower four
set level {}
foreach link $link_order {
  set sense($link) [expr {[lindex [dict get $selects $link,01] 1] ^ [lindex [dict get $selects $link,0123] 1]}]
  lappend level [list $link,45 select_${link}_45 $select_point($link) $layer($link,0) $layer_n($link,0) \
    $event_off(4) $event_off(5) $sense($link)]
}
set selects [dict merge $selects [spare_select_level $level]]
set level {}
foreach link $link_order {
  lappend level [list $link,off select_${link}_off $select_point($link) $layer($link,2) $layer_n($link,2) \
    [lindex [dict get $selects $link,0123] 0] [lindex [dict get $selects $link,45] 0] any]
}
set selects [dict merge $selects [spare_select_level $level]]

# the recode: the field bit OR the layer's complement, or the complement of
# the field bit NAND the layer's bit, as the last select's sense gives it
foreach link $link_order {
  lassign [dict get $selects $link,off] off flips
  set off_sense [expr {$sense($link) ^ $flips}]
  foreach bit {1 2} {
    set flop $layer_flop($link,$bit)
    if {$off_sense} {
      set voting [spare_gate nand2 voting_layer_${link}_$bit [inst_center $flop] [list $layer_n($link,$bit) $off]]
    } else {
      set voting [spare_gate fast_or2 voting_layer_${link}_$bit [inst_center $flop] [list $off $field($link,$bit)]]
    }
    connect_pin $flop D $voting
  }
}

# clock leaves and scan chains: the copies on six different clk chains
connect_register_leaves
set used_chains {}
foreach bit {0 1 2 3 4 5} {
  stitch_to_shortest_chain $copy_flop($bit) clk used_chains
}
foreach bit {0 1 2 3 4 5} {
  stitch_spare_register $register_flop($bit) axi_clk
}
foreach inst [array names register_clock] {
  buffer_scan_output $inst $spare_taken([$inst getName])_scan
}
check_placement

# the nets whose pins changed lose their wires and are routed again
set touched [destroy_touched_wires]
global_route -end_incremental
puts "layer: $touched routed nets taken up again"
detailed_route -output_drc [file join $eco_dir layer_enable_violations.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set figures [open [file join $eco_dir layer_enable_drc.txt] w]
puts $figures "router_violations [detailed_route_num_drvs]"
close $figures

save_eco_stage 13_layer_enable
write_def [file join $eco_dir htf_sector.final.def]
write_verilog [file join $eco_dir htf_sector.final.v]
write_chain_record [file join $eco_dir scan_chains.txt]
write_moved_endpoints [file join $eco_dir layer_enable_endpoints.txt]
write_taken_spares [file join $eco_dir layer_enable_taken.txt]
write_register_map [file join $eco_dir layer_enable_registers.txt]
write_change_record [file join $eco_dir layer_enable_changes.txt] [file join $eco_dir layer_start_snapshot.txt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing layer_enable
report_clock_figures [file join $eco_dir layer_enable_clocks.txt]
