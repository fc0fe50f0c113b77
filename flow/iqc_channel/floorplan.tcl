# iqc_channel floorplan: outline, coefficient RAMs and pins

source flow/load.tcl
read_verilog $results/1_synth.v
link_design iqc_channel
read_sdc constraints/iqc_channel/func.sdc
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set scan_growth 0.0
set rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend rams $inst
        set ram_width [expr {[$master getWidth] / double($dbu)}]
        set ram_height [expr {[$master getHeight] / double($dbu)}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_masters [$master getName]]} {
        set scan [[ord::get_db] findMaster [dict get $scan_masters [$master getName]]]
        set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
if {[llength $rams] != 2} { error "expected the two coefficient RAMs, found [llength $rams]" }

# outline
# The core is the placed cell area at the target utilization, plus the RAMs. Its width solves
# 4 w + 3 channel + 2 margin = ratio (area / w + channel + strip + 2 margin), so that four
# partitions under the strip give the block its ratio. Width snaps to sites, height to rows.
set placed_area [expr {($cell_area + $scan_growth) * (1 + $layout_growth)}]
set core_area [expr {$placed_area / $target_utilization + 2 * $ram_width * $ram_height}]
set linear [expr {3 * $channel_width + 2 * $die_margin - $block_ratio * ($channel_width + $strip_height + 2 * $die_margin)}]
set width [expr {(-$linear + sqrt($linear * $linear + 16 * $block_ratio * $core_area)) / 8}]
set core_width [expr {round(($width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "outline: cells %.0f um2, scan growth %.0f um2, placed estimate %.0f um2" $cell_area $scan_growth $placed_area]
puts [format "outline: the area gives a core of %.2f x %.2f um, utilization %.1f%% in the fixed core" $core_width $core_height \
    [expr {100 * $placed_area / ($frozen_core_width * $frozen_core_height - 2 * $ram_width * $ram_height)}]]
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/tracks.tcl

# coefficient RAMs
# Both are stacked by the east edge with the pins down (R0), the upper one a band below the north
# edge, and a routing channel between them and the edge. Each pin edge faces rows of logic.
set core_top [expr {$core_margin_y + $core_height}]
set ram_x [expr {$core_margin_x + $core_width - $ram_width - $ram_east_channel}]
set upper_y [expr {$core_margin_y + floor(($core_height - $ram_top_band - $ram_height) / $row_height) * $row_height}]
set lower_y [expr {$upper_y - ceil(($ram_gap + $ram_height) / $row_height) * $row_height}]
set rams [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $rams]
foreach inst $rams y [list $upper_y $lower_y] {
    place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $ram_halo_x -halo_width_y $ram_halo_y
# The channel beside each RAM holds no cells.
foreach y [list $lower_y $upper_y] {
    create_blockage -region [list [expr {$ram_x + $ram_width}] [expr {$y - $ram_halo_y}] \
        [expr {$core_margin_x + $core_width}] [expr {$y + $ram_height + $ram_halo_y}]]
}

# Rows beside the RAMs' west edge are kept at part density, because every wire to the upper RAM's
# pins and to the north ports passes down that side.
set side_right [expr {$ram_x - $ram_halo_x}]
create_blockage -region [list [expr {$side_right - $ram_side_band}] $lower_y $side_right $core_top] -max_density $ram_side_density
set gap_bottom [expr {$lower_y + $ram_height + $ram_halo_y}]
set gap_top [expr {$upper_y - $ram_halo_y}]
create_blockage -region [list $side_right $gap_bottom [expr {$side_right + $ram_gap_mouth}] $gap_top] -max_density $ram_gap_mouth_density

# pins
# The north pins spread over the edge west of the RAMs, the clock pin takes the middle of the north
# edge, and the ADC pins the middle of the south edge.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

proc spread_pins {names layer y from to} {
    global site_width
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set x $from
    foreach name $names {
        set track [expr {round($x / $site_width) * $site_width}]
        place_pin -pin_name $name -layer $layer -location [list $track $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

set middle [expr {$die_width / 2}]
place_pin -pin_name $clock_pin -layer $pin_layer -location [list [expr {round($middle / $site_width) * $site_width}] $die_height] -force_to_die_boundary
spread_pins [concat [ports_matching $north_west_pins] [ports_matching $north_east_pins]] $pin_layer $die_height \
    $pin_edge_clearance [expr {$ram_x - $ram_halo_x - $pin_edge_clearance}]
set south [ports_matching $south_pins]
set south_span [expr {[llength $south] * $south_pin_pitch}]
spread_pins $south $pin_layer 0 [expr {$middle - $south_span / 2}] [expr {$middle + $south_span / 2}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
