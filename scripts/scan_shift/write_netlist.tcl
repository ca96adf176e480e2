read_db $::env(CHECKS_DB)
write_verilog -remove_cells {} $::env(CHECKS_NETLIST)
