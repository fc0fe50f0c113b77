# Repair of the last setup, hold and slew misses on a routed level, after sign-off

source flow/load.tcl
read_db $results/final.odb
set ::clock_tree_built 1
set repair_stage 1
source flow/constraints.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The mean clock arrival at the slow corner, which every port and partition budget counts from
proc append_mean_arrival {file} {
    global corners
    set channel [open $file a]
    puts $channel [format "mean clock arrival %.3f" [mean_clock_arrival clk_dsp [lindex $corners 0]]]
    close $channel
}

# what sign-off saw
# Sign-off's own extraction, where a run left one, shows the misses as it counted them.
set report $results/reports/7_eco
file mkdir [file dirname $report]
if {[info exists ::env(ECO_SPEF)] && [file isfile $::env(ECO_SPEF)]} {
    read_spef -corner [lindex $corners 0] $::env(ECO_SPEF)
} else {
    extract_for_timing $rc_rules_slow $results/7_eco_before_slow.spef
}
budget_partition_inputs
report_worst_slack -max -digits 3 > $report.before
report_worst_slack -min -digits 3 >> $report.before
append_mean_arrival $report.before
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.before

# repair
# Fill comes out first, so that new and larger cells find room. Each round of the repair routes the
# touched nets again and is undone if it loses.
remove_fillers
repair_routed $rc_rules_slow $routed_setup_margin $hold_margin
filler_placement $fill_cells
global_connect
check_placement

write_db $results/eco.odb
write_def $results/eco.def
write_verilog -remove_cells [concat $fill_cells $decap_cells $antenna_cell] $results/eco.v

extract_for_timing $rc_rules_slow $results/7_eco_slow.spef
report_worst_slack -max -digits 3 > $report.after
report_worst_slack -min -digits 3 >> $report.after
append_mean_arrival $report.after
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.after
puts [exec cat $report.before $report.after]
source flow/tree_budgets.tcl
check_tree_budgets 7_eco 6_1_final
