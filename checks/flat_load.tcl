# The top with its four partitions linked in, at one corner and in one mode

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_PARTITION_NETLIST)
link_design -hier $::env(CHECK_TOP)

# parasitics
read_spef $::env(CHECK_TOP_SPEF)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
foreach partition $partitions {
    read_spef -path $partition $::env(CHECK_PARTITION_SPEF)
}

# The port budgets count from the mean clock arrival once a tree exists.
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
