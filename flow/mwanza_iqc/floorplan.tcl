# Block top floorplan: partitions in a row, capture RAMs in the strip, pins

source flow/load.tcl
read_verilog $results/1_synth.v
link_design $level
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# own area, RAMs and partitions
set cell_area 0.0
set scan_growth 0.0
set rams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master getName] eq "iqc_channel"} {
        lappend partitions $inst
        set partition_width $width
        set partition_height $height
    } elseif {[$master getName] eq $ram_master} {
        lappend rams $inst
        set ram_width $width
        set ram_height $height
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
        if {[dict exists $scan_masters [$master getName]]} {
            set scan [$db findMaster [dict get $scan_masters [$master getName]]]
            set scan_growth [expr {$scan_growth + ([$scan getWidth] - [$master getWidth]) * $height / $dbu}]
        }
    }
}
if {[llength $partitions] != 4 || [llength $rams] != 8} {
    error "expected 4 partitions and 8 capture RAMs, found [llength $partitions] and [llength $rams]"
}

# outline
# The die holds the band of port rows, the four partitions in a row with channels between them,
# a wider channel over them, the strip on top, and the margin all round. The strip's derived height
# is the larger of what its cells need at the strip utilization and the stacked RAMs with their
# bands of rows.
# Margins and channels snap to sites across and rows up, so the partitions' pins fall on the top's
# tracks.
set core_left [expr {ceil($die_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($die_margin / $row_height) * $row_height}]
set gap_x [expr {ceil($channel_width / $site_width) * $site_width}]
set row_width [expr {4 * $partition_width + 3 * $gap_x}]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $layout_growth)}]
set needed [expr {($placed_area / $strip_utilization + 8 * $ram_width * $ram_height) / $row_width}]
set stacked [expr {2 * $ram_height + 2 * $strip_band_min + $over_band}]
set derived_strip [expr {ceil(max($needed, $stacked) / $row_height) * $row_height}]
set strip $frozen_strip
# The partitions stand a rail's clearance above the port band, whose top supply rail would otherwise
# lie half over their obstructions. The strip starts on a row.
set partition_bottom [expr {$core_bottom + $port_band + $rail_clearance}]
set strip_bottom [expr {$core_bottom + ceil(($port_band + $rail_clearance + $partition_height + $channel_width + $strip_gap_extra) / $row_height) * $row_height}]
set core_top [expr {$strip_bottom + $strip}]
set die_width [expr {2 * $core_left + $row_width}]
set die_height [expr {$core_top + $core_bottom}]
puts [format "outline: own cells %.0f um2, scan growth %.0f um2, placed estimate %.0f um2" $cell_area $scan_growth $placed_area]
puts [format "outline: the cells give a strip of %.2f um (cells need %.2f, RAM stack %.2f)" $derived_strip $needed $stacked]
puts [format "outline: strip %.2f um as frozen, die %.2f x %.2f um" $strip $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] $core_top]
source flow/tracks.tcl

# channel number of an instance, the first number in its name
proc channel_of {inst} {
    if {![regexp {(\d+)} [$inst getName] -> channel]} { error "no channel number in [$inst getName]" }
    return $channel
}

# partitions
# The partitions stand on the port band, a channel apart, all in R0 so that every copy meets the
# same wiring at its pins. They are placed after the RAMs' rows are cut.
set partition_x {}
foreach inst $partitions {
    set channel [channel_of $inst]
    dict set partition_x $channel [expr {$core_left + $channel * ($partition_width + $gap_x)}]
}

# capture RAMs
# A channel's two RAMs stand in a column over its partition on the side that pair_side gives,
# with equal bands of rows under and between them and a narrow band over them. Pins face down.
set band [expr {floor(($strip - 2 * $ram_height - $over_band) / 2 / $row_height) * $row_height}]
set lower_y [expr {$strip_bottom + $band}]
set upper_y [expr {$lower_y + ceil(($ram_height + $band) / $row_height) * $row_height}]

# Side by side, the pair stands turned a quarter over the same side of its partition, the first RAM
# in R90 with its pins east and the second in R270 with its pins west, so that both face one band
# of rows between them.
set pair_used {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] {
    set channel [channel_of $inst]
    set x [dict get $partition_x $channel]
    set second [dict exists $pair_used $channel]
    dict set pair_used $channel 1
    if {$pair_arrangement eq "side"} {
        # The RAMs snap to sites away from the band, which keeps at least twice the band minimum.
        set side_y [expr {$strip_bottom + $side_under_band}]
        set sites [expr {ceil((2 * $strip_band_min + $ram_height) / $site_width - 1e-6)}]
        if {[lindex $pair_side $channel] eq "east"} {
            set right [expr {floor(($x + $partition_width - $ram_height) / $site_width + 1e-6) * $site_width}]
            set left [expr {$right - $sites * $site_width}]
        } else {
            set left [expr {ceil($x / $site_width - 1e-6) * $site_width}]
            set right [expr {$left + $sites * $site_width}]
        }
        set x [expr {$second ? $right : $left}]
        set orientation [expr {$second ? "R270" : "R90"}]
        place_macro -macro_name [$inst getName] -location [list $x $side_y] -orientation $orientation -exact
    } else {
        if {[lindex $pair_side $channel] eq "east"} { set x [expr {$x + $partition_width - $ram_width}] }
        set y [expr {$second ? $upper_y : $lower_y}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $ram_halo_x -halo_width_y $ram_halo_y

foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list [dict get $partition_x [channel_of $inst]] $partition_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x 0 -halo_width_y 0

# clock roots and regional gates
# The clk_dsp root mux stands under the clock pin in the middle of the strip, between the inner RAM
# pairs, with the regional gates in a column on each side of it, the partitions' gates nearest.
# Cells are found by the names of their wrappers.
proc cell_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] == 0} { error "no cell matches $pattern" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc on_site {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

# Each cell takes the orientation of the row it stands in, so its supply pins meet the rails.
proc row_orientation {y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach row [[ord::get_db_block] getRows] {
        if {abs([[$row getBBox] yMin] - round($y * $dbu)) < 2} { return [$row getOrient] }
    }
    error "no row at y $y"
}

# The root takes the middle of the free column between the inner RAM pairs.
set gap_left $core_left
set gap_right [expr {$die_width - $core_left}]
foreach inst $rams {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $ram_halo_x}]
    set right [expr {[$box xMax] / double($dbu) + $ram_halo_x}]
    if {$right <= $die_width / 2 && $right > $gap_left} { set gap_left $right }
    if {$left >= $die_width / 2 && $left < $gap_right} { set gap_right $left }
}
set middle [on_site [expr {($gap_left + $gap_right) / 2}]]
set root_y [expr {$core_top - $root_rows_down * $row_height}]
set root [cell_of u_root_mux_dsp.u_cell]
place_inst -name [$root getName] -location [list $middle $root_y] -orientation [row_orientation $root_y] -status FIRM

# The clk_ring root mux stands on the row above, so that in shift clk_scan reaches both roots at
# the same time.
set ring_root [cell_of u_root_mux_ring.u_cell]
set ring_y [expr {$root_y + $row_height}]
place_inst -name [$ring_root getName] -location [list $middle $ring_y] -orientation [row_orientation $ring_y] -status FIRM
set gates [lmap name $regional_gates { cell_of $name.u_cell }]
foreach inst $gates index {0 1 2 3 4 5 6 7} {
    set side [expr {$index % 2 ? 1 : -1}]
    set x [on_site [expr {$middle + $side * $gate_offset_x - ($side < 0 ? [[$inst getMaster] getWidth] / double($dbu) : 0)}]]
    set y [expr {$root_y - ($index / 2) * $row_height}]
    place_inst -name [$inst getName] -location [list $x $y] -orientation [row_orientation $y] -status FIRM
}

# gate controller fence
# gate_ctrl's cells stand in a fence right under the gates, so each enable path is short.
set fenced [cell_of u_gate_ctrl.*]
set fence_area 0.0
foreach inst $fenced {
    set fence_area [expr {$fence_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set fence_height [expr {ceil(sqrt($fence_area / $fence_utilization / 2) / $row_height) * $row_height}]
set fence_width [on_site [expr {$fence_area / $fence_utilization / $fence_height}]]
set fence_top [expr {$root_y - 4 * $row_height}]
set fence [odb::dbRegion_create $block gate_ctrl]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round(($middle - $fence_width / 2) * $dbu)}] [expr {round(($fence_top - $fence_height) * $dbu)}] \
    [expr {round(($middle + $fence_width / 2) * $dbu)}] [expr {round($fence_top * $dbu)}]
foreach inst $fenced { $fence addInst $inst }
puts [format "clock root at %.2f %.2f, gate_ctrl fence %.1f x %.1f um for %d cells" $middle $root_y $fence_width $fence_height [llength $fenced]]

# The ring port, register file and calibration sequencer are left to the placer. Each free column of
# the strip serves the partition under it, and a region for them in one column pushed that
# partition's coefficient arbiter and egress out, which overflowed global routing.

# keep-outs
# The channels beside and above the partitions carry their pins' wires, so no cell stands there.
foreach channel {0 1 2} {
    set x [dict get $partition_x $channel]
    create_blockage -region [list [expr {$x + $partition_width}] $partition_bottom [expr {$x + $partition_width + $gap_x}] $strip_bottom]
}
create_blockage -region [list $core_left [expr {$partition_bottom + $partition_height}] [expr {$die_width - $core_left}] $strip_bottom]

# Rows in those channels would only carry supply rails that touch the partitions' edges, so they go.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round($partition_bottom * $dbu) && [$box yMin] < round($strip_bottom * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# pins
# A top pin that continues a partition pin stands on the die edge straight across from it.
proc partition_pin_x {name} {
    set mterm [[[ord::get_db] findMaster iqc_channel] findMTerm $name]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc on_track {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^adc(\d)_([iq])\[(\d+)\]$} $name -> channel kind bit]} {
        set x [expr {[dict get $partition_x $channel] + [partition_pin_x "adc_$kind\[$bit\]"]}]
        place_pin -pin_name $name -layer $vertical_pin_layer -location [list [on_track $x] 0] -force_to_die_boundary
    } elseif {[regexp {^bf(\d)_([iq])\[(\d+)\]$} $name -> channel kind bit]} {
        set x [expr {[dict get $partition_x $channel] + [partition_pin_x "out_$kind\[$bit\]"]}]
        place_pin -pin_name $name -layer $vertical_pin_layer -location [list [on_track $x] $die_height] -force_to_die_boundary
    } elseif {[regexp {^bf(\d)_valid$} $name -> channel]} {
        set x [expr {[dict get $partition_x $channel] + [partition_pin_x out_valid]}]
        place_pin -pin_name $name -layer $vertical_pin_layer -location [list [on_track $x] $die_height] -force_to_die_boundary
    }
}
place_pin -pin_name $clock_pin -layer $vertical_pin_layer -location [list [on_track [expr {$die_width / 2}]] $die_height] -force_to_die_boundary

# The west pins spread over west_pin_span from the bottom of the strip, top to bottom in the order
# given.
set west {}
foreach pattern $west_pins {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lappend west {*}[lsort -dictionary $names]
}
set step [expr {($west_pin_span - 2 * $row_height) / max(1, [llength $west] - 1)}]
set y [expr {$strip_bottom + $west_pin_span - $row_height}]
foreach name $west {
    place_pin -pin_name $name -layer $horizontal_pin_layer -location [list 0 [expr {round($y / $track_pitch_y) * $track_pitch_y}]] -force_to_die_boundary
    set y [expr {$y - $step}]
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# port band
# Only the ADC pins' buffers may stand in the band under the partitions, so it is closed but for a
# window over each channel's ADC pins. Left open, the placer fills it with strip logic whose wires
# then climb the channels.
set windows {}
foreach channel {0 1 2 3} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        if {![string match "adc$channel*" [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {[$box xMin] / double($dbu)}]
        if {$low eq "" || $x < $low} { set low $x }
        if {$high eq "" || $x > $high} { set high $x }
    }
    lappend windows [expr {$low - $port_window_margin}] [expr {$high + $port_window_margin}]
}
set from $core_left
foreach {low high} $windows {
    create_blockage -region [list $from $core_bottom $low $partition_bottom]
    set from $high
}
create_blockage -region [list $from $core_bottom [expr {$die_width - $core_left}] $partition_bottom]

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
