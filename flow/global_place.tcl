# Global placement, timing driven, ahead of the scan stitch

source flow/load.tcl
read_db $results/2_3_pdn.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
