# Clock tree, port budgets on the built tree, and setup and hold repair at the slow and fast corners

source flow/load.tcl
read_db $results/3_3_place.odb
set repair_stage 1
source flow/constraints.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

if {$block_top} { source flow/mwanza_iqc/scan_clock.tcl }

# early RAM clocks
# Each RAM kind's clock pins take a latency that ram_clock_early gives, ahead of the rest of the
# tree. The tree builder builds it in as skew and takes it off the pins again.
foreach {pattern early} $ram_clock_early {
    set rams [get_cells -hierarchical $pattern -filter "ref_name == $ram_master"]
    set_clock_latency [expr {-$early}] [get_pins -of_objects $rams -filter "name == A_CLK"]
    puts [format "early RAM clocks: %d RAMs of %s %.3f ns ahead" [llength $rams] $pattern $early]
}
build_clock_tree $tree_cluster_size $tree_max_skew $tree_sink_slew $tree_aim_slew $tree_leaf_cells

# RAM output registers and root delay
source flow/tree_budgets.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
if {[llength $ram_register_lead]} {
    delay_ram_registers $ram_register_lead $ram_register_delay_cell
}
if {[llength $tree_root_delay_cells]} {
    hold_mean_arrival [dict get $mean_arrival_reference 4_1_cts] $tree_root_delay_cells $tree_root_delay_tolerance
}

# port budgets
# The SDC counts port delays from the mean clock arrival at the registers, which the tree has
# only now, so it is read again.
source flow/constraints.tcl
if {$block_top} { source flow/mwanza_iqc/ring_balance.tcl }
estimate_parasitics -placement
budget_partition_inputs

# repair on the tree
repair_timing -setup -skip_pin_swap -setup_margin $tree_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement

# reports
set report $results/reports/4_cts
file mkdir [file dirname $report]
report_clock_latency -digits 3 > $report.clock
report_clock_skew -digits 3 >> $report.clock
report_worst_slack -max -digits 3 > $report.summary
report_tns -max -digits 3 >> $report.summary
report_worst_slack -min -digits 3 >> $report.summary
report_tns -min -digits 3 >> $report.summary
report_design_area >> $report.summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $report.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report.min
puts [exec cat $report.summary]
estimate_parasitics -placement
check_tree_budgets 4_1_cts

write_db $results/4_1_cts.odb
write_def $results/4_1_cts.def
