# mwanza_iqc power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, pins on TopMetal2

source flow/load.tcl
read_db $results/2_2_scan.odb

# supply nets
# The RAM's array supply VDDARRAY! runs at the core voltage, so it joins VDD. The partitions'
# supply pins are VDD and VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 carries the top's supply over the whole die, partitions included, and is where the
# supply pins stand. TopMetal1 straps bring it down to the rails of the strip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# capture RAM grid
# The RAM's supply pins run upright on Metal4, so Metal5 straps cross them over the whole macro.
define_pdn_grid -name ram -macro -cells $ram_master -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 4}]
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

# partition grid
# A partition's supply pins are its own TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells iqc_channel -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $results/2_3_pdn_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
