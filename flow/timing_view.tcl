source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
if {$corner eq "ss"} {
  set corner_lib_files $slow_lib_files
} elseif {$corner eq "ff"} {
  set corner_lib_files $fast_lib_files
} else {
  error "no corner $corner"
}

# one corner a session, or the fast model takes the slow clock-to-output times
foreach lib $corner_lib_files {
  read_liberty $lib
}
read_db [file join $layout_dir 11_eco.odb]

# the driving cell of the clock ports would be counted into every arc of the model
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set constraints [file join $layout_dir views_$corner.sdc]
set copy [open $constraints w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $views_dir htf_sector_$corner.spef]
write_spef $spef
read_spef $spef
write_timing_model -library_name htf_sector_$corner -cell_name htf_sector \
  [file join $views_dir htf_sector_$corner.lib]
