source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
