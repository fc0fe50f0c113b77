# Design and setup repair, and legal placement

source flow/load.tcl
read_db $results/3_2_scan.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# spare cells
source flow/spares.tcl

# port buffers
# Every port that switches gets a buffer of its own. The clock port is left to the tree.
buffer_ports

# slew, load, fanout and wire length
# scan_en and test_mode stand under case analysis in func, and get their buffer trees here too.
estimate_parasitics -placement
repair_limits 10 10 $max_wire_length

detailed_placement

# setup repair on ideal clocks
# Sizing and buffering only. Logic and pin order stay as synthesized, so the equivalence proof
# pairs every cone without rebuilds.
repair_timing -setup -skip_pin_swap -setup_margin 0.05
detailed_placement
check_placement

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
