# Fill, the final database, and timing on extracted parasitics

source flow/load.tcl
read_db $results/5_2_route.odb
set ::clock_tree_built 1
set repair_stage 1
source flow/constraints.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# repair on extracted wires
# Each round extracts with the slow corner's capacitance, repairs, routes the touched nets again and
# keeps the round only if it gains.
extract_for_timing $rc_rules_slow $results/6_1_budget.spef
budget_partition_inputs
repair_routed $rc_rules_slow $routed_setup_margin $hold_margin

# The spare outputs' keep-outs (flow/global_route.tcl) are the level's only routing obstructions.
set block [ord::get_db_block]
set spare_keepouts 0
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr spare_keepouts
}
puts "spare output keep-outs removed: $spare_keepouts"

# fill
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells $antenna_cell] $results/final.v

# parasitics of each corner
check_cut_resistances
extract_parasitics -ext_model_file $rc_rules
write_spef $results/final.spef
extract_for_timing $rc_rules_slow $results/final_slow.spef -corner slow
extract_for_timing $rc_rules_fast $results/final_fast.spef -corner fast

# timing
set report $results/reports/6_final
file mkdir [file dirname $report]
report_worst_slack -max -digits 3 > $report.summary
report_tns -max -digits 3 >> $report.summary
report_worst_slack -min -digits 3 >> $report.summary
report_tns -min -digits 3 >> $report.summary
report_design_area >> $report.summary
report_clock_latency -digits 3 > $report.clock
report_clock_skew -digits 3 >> $report.clock
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $report.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report.min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits
check_antennas -report_file $report.antenna.rpt
puts [exec cat $report.summary]

# The tree's budgets are checked on each corner's extraction. The stage fails after its outputs,
# since extracting before them would drop the router's patches from the database.
source flow/tree_budgets.tcl
check_tree_budgets 6_1_final
