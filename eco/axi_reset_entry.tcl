source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]
source [file join [file dirname [info script]] layer_procs.tcl]

# the AXI side takes its reset from the first clocked stage of its
# synchronizer; the second stage leaves the scan chain and goes with its
# inverter, and the standing cells keep their place and size
set eco_dir $::env(ECO_DIR)
set eco_prefix eco5_
set grown_leaves {}
read_corner_libraries
read_db $::env(AXI_RESET_START_DB)
read_clocked_constraints
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_snapshot [file join $eco_dir axi_reset_start_snapshot.txt]
set start_signatures [net_signatures]

remove_fillers
global_route -start_incremental

set stage3 [find_register u_axi_reset_sync.stage3_n]
set stage4 [find_register u_axi_reset_sync.stage4_n]
set stage3_out [flop_output $stage3]
set stage4_out [flop_output $stage4]

# the scan link from the second stage to the first goes through a hold buffer
set hold_net [[$stage3 findITerm SI] getNet]
set hold_buffer [net_driver $hold_net]
set hold_input [$hold_buffer findITerm A]
if {![string match HB* [[$hold_buffer getMaster] getName]] || [$hold_input getNet] ne $stage4_out} {
  error "axi reset: no hold buffer from [$stage4 getName] to [$stage3 getName]"
}

# the reset loads of the second stage move to the first
set moved 0
foreach iterm [$stage4_out getITerms] {
  if {![$iterm isInputSignal] || $iterm eq $hold_input || [scan_only $iterm]} {
    continue
  }
  $iterm disconnect
  $iterm connect $stage3_out
  note_load $stage3_out
  incr moved
}
if {$moved == 0 || [llength [$stage4_out getBTerms]] > 0} {
  error "axi reset: [$stage4_out getName] has $moved reset loads and [llength [$stage4_out getBTerms]] ports"
}
puts "axi reset: $moved loads of [$stage4_out getName] moved to [$stage3_out getName]"

# scan chain: the link into the second stage now feeds the hold buffer, which
# stays by the first stage and keeps the link's hold margin
set chain_net [[$stage4 findITerm SI] getNet]
$hold_input disconnect
$hold_input connect $chain_net
note_load $chain_net
puts "axi reset: [$hold_buffer getName] now takes [$chain_net getName]"

# the second stage drives nothing now; it goes, and so does its inverter
set removed_cells {}
set inverter [net_driver [[$stage4 findITerm D] getNet]]
foreach inst [list $stage4 $inverter] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        error "axi reset: [$inst getName] still drives [$net getName]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
    }
  }
  puts "axi reset: [$inst getName] removed"
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

filler_placement -prefix FILLER_ [filler_masters]
check_placement
global_connect

# the nets whose pins changed lose their wires and are routed again
set touched [destroy_touched_wires]
global_route -end_incremental
puts "axi reset: $touched routed nets taken up again"
detailed_route -output_drc [file join $eco_dir axi_reset_entry_violations.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set figures [open [file join $eco_dir axi_reset_entry_drc.txt] w]
puts $figures "router_violations [detailed_route_num_drvs]"
close $figures

save_eco_stage 15_axi_reset_entry
write_def [file join $eco_dir htf_sector.final.def]
write_verilog [file join $eco_dir htf_sector.final.v]
write_chain_record [file join $eco_dir scan_chains.txt]
write_moved_endpoints [file join $eco_dir axi_reset_entry_endpoints.txt]
write_change_record [file join $eco_dir axi_reset_entry_changes.txt] [file join $eco_dir axi_reset_start_snapshot.txt]
set removed [open [file join $eco_dir axi_reset_entry_removed.txt] w]
puts $removed [join $removed_cells \n]
close $removed
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing axi_reset_entry
report_clock_figures [file join $eco_dir axi_reset_entry_clocks.txt]
