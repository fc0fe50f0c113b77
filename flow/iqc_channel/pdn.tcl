# iqc_channel power grid: Metal1 rails, TopMetal1 straps, Metal5 over the RAMs, pins on TopMetal1

source flow/load.tcl
read_db $results/2_2_scan.odb

# supply nets
# The RAM's array supply VDDARRAY! runs at the core voltage, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 runs along the rows like the Metal1 rails and cannot take their vias, so the rails join
# the upright TopMetal1 straps directly. The top reaches the partition only on TopMetal1, so those
# straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}]
# The vias from the rails to the straps are four cuts wide, not the strap's ten: a full-width
# stack at every rail took eight of the fifteen Metal2 and Metal4 tracks in each gcell along a
# strap. Four cuts carry 1.6 mA at the kit's 0.4 mA a cut, more than the 0.88 mA that a 0.44 um
# rail may bring from both sides at 1 mA/um.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# RAM grid
# The RAM's supply pins run upright on Metal4, so Metal5 straps cross them over the whole macro.
define_pdn_grid -name ram -macro -cells $ram_master -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 4}]
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $results/2_3_pdn_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
