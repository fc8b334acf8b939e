source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# the first clocked stage of a reset synchronizer samples an asynchronous
# fall, so its setup slack at SS on every path out of it is the time that a
# metastable output has to settle before the registers take it
set eco_dir $::env(ECO_DIR)
read_corner_libraries
read_db [file join $eco_dir $::env(TIMING_DB)]
read_clocked_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set out [open [file join $eco_dir settle_$::env(TIMING_STAGE).txt] w]
puts $out "stage $::env(TIMING_STAGE)"
foreach pattern {u_axi_reset_sync.stage3_n* u_core_reset_sync.stage3_n*} {
  set flops [get_cells -quiet $pattern]
  if {[llength $flops] != 1} {
    error "settle: $pattern matches [llength $flops] cells"
  }
  set name [get_full_name $flops]
  foreach {kind targets} [list "any endpoint" {} "register" [list -to [all_registers -data_pins]]] {
    set paths [find_timing_paths -from [get_pins $name/CLK] {*}$targets -path_delay max -scenes ss \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      error "settle: no timed path from $name to a $kind"
    }
    set path [lindex $paths 0]
    puts $out [format "%-36s %-12s settle %7.1f ps at %s" $name $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_checks -from [get_pins $name/CLK] -path_delay max -scenes ss -format full_clock_expanded -digits 1 \
    >> [file join $eco_dir settle_$::env(TIMING_STAGE).rpt]
}
close $out
