source [file join [file dirname [info script]] setup.tcl]

open_stage 6_scan_stitch
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# electrical repair, the scan enable tree and chain wires included
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# threshold mix of the standard cells
estimate_parasitics -placement
set vt_count(L) 0
set vt_count(R) 0
set vt_count(SL) 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr vt_count($vt)
  }
}
set cell_total [expr {$vt_count(L) + $vt_count(R) + $vt_count(SL)}]

# timing at the slow corner, ideal clocks
set report [file join $layout_dir detail_place_timing.rpt]
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
set file [open $report a]
foreach vt {L R SL} {
  puts $file [format "cells %-3s %7d %5.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cell_total}]]
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 40 -format end >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

save_stage 7_detail_place
write_def [file join $layout_dir htf_sector.placed.def]
