# Global routing, repair on routed estimates, and antenna diodes

source flow/load.tcl
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
set repair_stage 1
source flow/constraints.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Diodes at the partitions' pins go in before the first route.
if {$level eq "mwanza_iqc"} { source flow/block_diodes.tcl }

# capacity by layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report $results/reports/5_1_grt
file mkdir [file dirname $report]
# The router writes a congestion report only for a route with overflow, so none may stand from an
# earlier run.
file delete -force $report.first.congestion.rpt $report.congestion.rpt
route_on_tracks $report.first.congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
# Diodes go in on the global routes, where the placer can still make room for them.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
# final route
# Repair and the diodes were routed incrementally. The guides come from a full route of the final
# netlist on the layers' own tracks, whose overflow is then the one that detailed routing meets.
file delete -force $report.congestion.rpt
route_on_tracks $report.congestion.rpt
check_placement
check_antennas -report_file $report.antenna.rpt

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report.summary
report_tns -max -digits 3 >> $report.summary
report_worst_slack -min -digits 3 >> $report.summary
report_tns -min -digits 3 >> $report.summary
report_design_area >> $report.summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $report.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report.min
puts [exec cat $report.summary]

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_guides $results/5_1_grt.guide
