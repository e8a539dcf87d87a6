# Netlist of a layout database

source [file join [file dirname [info script]] .. flow load.tcl]
read_libraries
read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "picture: wrote $::env(OUT_NETLIST)"
