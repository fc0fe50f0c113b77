# Netlist of one level from its DEF, and its parasitics estimated from the placement where asked

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)

if {$::env(CHECK_ESTIMATE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] .. flow wire_values.tcl]
    set_wire_values
    estimate_parasitics -placement -spef_file $::env(CHECK_ESTIMATE)
}
