source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# worst setup at the slow corner and worst hold at the fast one, over the
# endpoints that the change can move, on one saved database
set eco_dir $::env(ECO_DIR)
read_corner_libraries
read_db [file join $eco_dir $::env(TIMING_DB)]
read_clocked_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set endpoints link_enable_endpoints.txt
if {[info exists ::env(ENDPOINTS_FILE)]} {
  set endpoints $::env(ENDPOINTS_FILE)
}
set file [open [file join $eco_dir $endpoints]]
set names [split [string trim [read $file]] "\n"]
close $file
set pins {}
set missing 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr missing
  } else {
    lappend pins $pin
  }
}

proc worst_slack {pins corner side} {
  set worst {}
  set count 0
  foreach pin $pins {
    with_output_to_variable text {
      report_checks -to $pin -path_delay $side -scenes $corner -format end -digits 1
    }
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> end required arrival slack]} {
        incr count
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack $end]
        }
      }
    }
  }
  return [list $count {*}$worst]
}

set out [open [file join $eco_dir paths_$::env(TIMING_STAGE).txt] w]
puts $out "stage $::env(TIMING_STAGE) endpoints [llength $pins] not_in_design $missing"
foreach {corner side label} {ss max setup ff min hold} {
  lassign [worst_slack $pins $corner $side] count slack end
  puts $out [format "%-5s %-3s timed %5d worst %8s ps at %s" $label $corner $count $slack $end]
}
foreach corner $corner_names {
  lassign [corner_slacks $corner] setup_wns setup_tns hold_wns hold_tns
  puts $out [format "design %-3s setup %.1f ps (total %.1f) hold %.1f ps (total %.1f)" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}
close $out
