source flow/setup.tcl
write_verilog $::env(ECO_NETLIST_OUT)
