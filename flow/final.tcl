source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(FINAL_ODB)
write_verilog $::env(FINAL_NETLIST)
