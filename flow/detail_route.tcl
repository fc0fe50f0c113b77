# Detailed routing

source flow/load.tcl
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
set repair_stage 1
source flow/constraints.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# decoupling
source flow/decap.tcl
check_placement

read_guides $results/5_1_grt.guide
set report $results/reports/5_2_route
file mkdir [file dirname $report]
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
