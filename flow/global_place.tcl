# Global placement, timing driven, ahead of the scan stitch

source flow/load.tcl
read_db $results/2_3_pdn.odb
read_sdc constraints/$level/func.sdc
set_wire_values
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A placement variant draws the placer's seed anew. Variant 0 is the release's placement.
set place_variant 0
if {[info exists ::env(PLACE_VARIANT)]} { set place_variant $::env(PLACE_VARIANT) }
puts "placement variant $place_variant"
if {$place_variant == 0} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    place_from_seed $place_density [expr {1 + $place_variant}]
}

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
