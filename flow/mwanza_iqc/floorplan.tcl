# mwanza_iqc floorplan: partitions in a row, capture RAMs in the strip, pins

source flow/load.tcl
read_verilog $results/1_synth.v
link_design mwanza_iqc
read_sdc constraints/mwanza_iqc/func.sdc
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
# one more channel, the strip on top, and the margin all round. The strip is the larger of what its cells need at the
# strip utilization and the stacked RAMs with their bands of rows. Margins and channels snap to
# sites across and rows up, so the partitions' pins fall on the top's tracks.
set core_left [expr {ceil($die_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($die_margin / $row_height) * $row_height}]
set gap_x [expr {ceil($channel_width / $site_width) * $site_width}]
set gap_y [expr {ceil($channel_width / $row_height) * $row_height}]
set row_width [expr {4 * $partition_width + 3 * $gap_x}]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $layout_growth)}]
set needed [expr {($placed_area / $strip_utilization + 8 * $ram_width * $ram_height) / $row_width}]
set stacked [expr {2 * $ram_height + 3 * $strip_band_min}]
set strip [expr {ceil(max($needed, $stacked) / $row_height) * $row_height}]
set partition_bottom [expr {$core_bottom + $port_band}]
set strip_bottom [expr {$partition_bottom + $partition_height + $gap_y}]
set core_top [expr {$strip_bottom + $strip}]
set die_width [expr {2 * $core_left + $row_width}]
set die_height [expr {$core_top + $core_bottom}]
puts [format "outline: own cells %.0f um2, scan growth %.0f um2, placed estimate %.0f um2" $cell_area $scan_growth $placed_area]
puts [format "outline: strip %.2f um (cells need %.2f, RAM stack %.2f), die %.2f x %.2f um" $strip $needed $stacked $die_width $die_height]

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
# same wiring at its pins.
set partition_x {}
foreach inst $partitions {
    set channel [channel_of $inst]
    set x [expr {$core_left + $channel * ($partition_width + $gap_x)}]
    dict set partition_x $channel $x
    place_macro -macro_name [$inst getName] -location [list $x $partition_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# capture RAMs
# A channel's two RAMs stand in a column over its partition on the side that pair_side gives,
# with equal bands of rows under, between and over them. Pins face down into those rows.
set band [expr {floor(($strip - 2 * $ram_height) / 3 / $row_height) * $row_height}]
set lower_y [expr {$strip_bottom + $band}]
set upper_y [expr {$lower_y + ceil(($ram_height + $band) / $row_height) * $row_height}]
set pair_used {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] {
    set channel [channel_of $inst]
    set x [dict get $partition_x $channel]
    if {[lindex $pair_side $channel] eq "east"} { set x [expr {$x + $partition_width - $ram_width}] }
    set y [expr {[dict exists $pair_used $channel] ? $upper_y : $lower_y}]
    dict set pair_used $channel 1
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# keep-outs
# Rows are cut flush with the macros, because a cut with a halo also drops the port band under the
# partitions. The RAM halos are placement blockages instead. The channels beside and above the
# partitions carry their pins' wires, so no cell stands there either.
cut_rows -halo_width_x 0 -halo_width_y 0
foreach inst $rams {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu) - $ram_halo_x}] [expr {[$box yMin] / double($dbu) - $ram_halo_y}] \
        [expr {[$box xMax] / double($dbu) + $ram_halo_x}] [expr {[$box yMax] / double($dbu) + $ram_halo_y}]]
}
foreach channel {0 1 2 3} {
    set x [dict get $partition_x $channel]
    if {$channel < 3} {
        create_blockage -region [list [expr {$x + $partition_width}] $partition_bottom [expr {$x + $partition_width + $gap_x}] $strip_bottom]
    }
}
create_blockage -region [list $core_left [expr {$partition_bottom + $partition_height}] [expr {$die_width - $core_left}] $strip_bottom]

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

# The west pins spread over the height of the strip, top to bottom in the order given.
set west {}
foreach pattern $west_pins {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lappend west {*}[lsort -dictionary $names]
}
set step [expr {($strip - 2 * $row_height) / max(1, [llength $west] - 1)}]
set y [expr {$core_top - $row_height}]
foreach name $west {
    place_pin -pin_name $name -layer $horizontal_pin_layer -location [list 0 [expr {round($y / $track_pitch_y) * $track_pitch_y}]] -force_to_die_boundary
    set y [expr {$y - $step}]
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
