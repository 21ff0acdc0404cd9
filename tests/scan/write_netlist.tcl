read_db $::env(PDW_PLACED_DB)
write_verilog $::env(PDW_NETLIST)
