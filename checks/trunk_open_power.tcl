# Full-load power of the flat design in the open timer, which counts internal power as sign-off does

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_PARTITION_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_TOP_SPEF)
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
    read_spef -path $partition $::env(CHECK_PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns

source checks/trunk_power.tcl
set out [open $::env(CHECK_RESULT) w]
foreach clock [all_clocks] {
    puts $out [join [list period [get_name $clock] [get_property $clock period]] \t]
}
window_power load $::env(CHECK_ACTIVITY_DIR)/load.activity $out $::env(CHECK_RAM_MASTERS)
close $out
