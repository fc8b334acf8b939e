source [file join [file dirname [info script]] setup.tcl]

set views_dir $::env(VIEWS_DIR)
read_libraries
read_db [file join $layout_dir 11_eco.odb]

write_abstract_lef -bloat_occupied_layers [file join $views_dir htf_sector.lef]
write_verilog [file join $views_dir htf_sector.v]
