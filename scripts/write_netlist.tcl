read_db $::env(NETLIST_FROM)
write_verilog $::env(NETLIST_TO)
