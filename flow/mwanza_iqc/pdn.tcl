# Block top power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, pins on TopMetal2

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
# supply pins stand. TopMetal1 straps bring it down to the rails. They repeat with the partitions,
# so that a VDD and VSS pair runs up the middle of each channel between them: those pairs are the
# only way from the port band and from the TopMetal2 straps over the partitions to the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iqc_channel"} continue
    lappend partition_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set partition_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
set partition_left [lsort -real $partition_left]
set repeat [expr {[lindex $partition_left 1] - [lindex $partition_left 0]}]
# The pitch must divide the repeat on the 5 nm grid, so it is the nearest such divisor.
set grid_steps [expr {round($repeat * 200)}]
set tm1_pitch ""
foreach change {0 1 -1 2 -2 3 -3 4 -4} {
    set count [expr {round($repeat / $tm1_strap_pitch) + $change}]
    if {$count > 0 && $grid_steps % $count == 0} {
        set tm1_pitch [expr {$grid_steps / $count / 200.0}]
        break
    }
}
if {$tm1_pitch eq ""} { error "no TopMetal1 pitch near $tm1_strap_pitch um divides the partition repeat of $repeat um" }
set tm1_pair [expr {2 * $tm1_strap_width + $tm1_pair_spacing}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channel_middle [expr {[lindex $partition_left 0] + ($partition_width + $repeat) / 2 - $core_left}]
set tm1_offset [expr {round(fmod($channel_middle - $tm1_pair / 2, $tm1_pitch) * 200) / 200.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_pair_spacing -pitch $tm1_pitch -offset $tm1_offset

# Each VDD and VSS pair of TopMetal2 straps stands close together, and one pair runs along the port
# band under the partitions.
set tm2_pair [expr {2 * $tm2_strap_width + $tm2_pair_spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_pair_spacing -pitch $tm2_strap_pitch \
    -offset [expr {($port_band - $tm2_pair) / 2}] -extend_to_boundary
# The vias from the rails to the straps are four cuts wide, not the strap's ten: a full-width
# stack at every rail took eight of the fifteen Metal2 and Metal4 tracks in each gcell along a
# strap. Four cuts carry 1.6 mA at the kit's 0.4 mA a cut, more than the 0.88 mA that a 0.44 um
# rail may bring from both sides at 1 mA/um.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# capture RAM grid
# The RAM's supply pins run upright on Metal4, so Metal5 straps cross them over the whole macro.
# Turned a quarter, the RAM's pins run across instead, under the core grid's TopMetal1 straps,
# which then join them by vias alone.
define_pdn_grid -name ram -macro -cells $ram_master -grid_over_boundary
if {$pair_arrangement eq "side"} {
    add_pdn_connect -grid ram -layers {Metal4 TopMetal1}
} else {
    add_pdn_stripe -grid ram -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 4}]
    add_pdn_connect -grid ram -layers {Metal4 Metal5}
    add_pdn_connect -grid ram -layers {Metal5 TopMetal1}
}

# partition grid
# A partition's supply pins are its own TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells iqc_channel -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $results/2_3_pdn_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
