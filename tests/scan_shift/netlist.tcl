# Netlist of a placed or routed DEF, for simulation
foreach lef $::env(SCAN_SHIFT_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_SHIFT_DEF)
write_verilog $::env(SCAN_SHIFT_NETLIST)
