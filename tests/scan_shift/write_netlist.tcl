read_db $::env(GATESIM_DATABASE)
write_verilog $::env(GATESIM_NETLIST)
