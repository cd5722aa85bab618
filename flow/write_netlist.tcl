read_db $::env(GCR_NETLIST_DB)
write_verilog $::env(GCR_NETLIST)
