# Verilog netlist of a placed or routed DEF

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
