# Decoupling cells in the free sites around the clock root and along the RAM pin bands
# Sourced by the detailed routing stage: placed before the routes, the cells keep Metal1 spacing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set decap_masters [lmap name $decap_cells { [ord::get_db] findMaster $name }]

# Gaps narrower than a decap cell take plain fill at once. With only decap cells among the spacers,
# the legalizer treats one-site gaps as illegal and post-route repair cannot place its buffers.
set gap_masters [lmap name {sg13g2_fill_2 sg13g2_fill_1} { [ord::get_db] findMaster $name }]

# regions
# The clock root takes a square around the level's clock pin or root mux, and each RAM the band of
# rows under its pin edge.
set regions {}
set radius [expr {round($decap_root_radius * $dbu)}]
set root_box ""
foreach inst [$block getInsts] {
    if {[string match $decap_root_cell [$inst getName]]} { set root_box [$inst getBBox] }
}
if {$root_box eq ""} {
    set root_box [[lindex [[$block findBTerm $decap_root_cell] getBPins] 0] getBBox]
}
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
lappend regions [list [expr {$root_x - $radius}] [expr {$root_y - $radius}] [expr {$root_x + $radius}] [expr {$root_y + $radius}]]
set depth [expr {round($decap_pin_band * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set box [$inst getBBox]
    lappend regions [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
}

# occupied sites by row
proc decap_overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

set added {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1
        if {$y0 < $ry0 || $y1 > $ry1} continue
        set x0 [expr {max($rx0, [$row_box xMin])}]
        set x1 [expr {min($rx1, [$row_box xMax])}]
        if {$x1 <= $x0} continue

        # Placement blockages, part density ones too, count as taken: the placer's check refuses
        # cells added in them.
        set taken {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[decap_overlaps $box $x0 $y0 $x1 $y1]} { lappend taken [list [$box xMin] [$box xMax]] }
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[decap_overlaps $box $x0 $y0 $x1 $y1]} { lappend taken [list [$box xMin] [$box xMax]] }
        }
        set taken [lsort -integer -index 0 $taken]
        lappend taken [list $x1 $x1]

        # free stretches, widest decap first, on the row's sites
        set origin [$row_box xMin]
        set x [expr {$origin + int(ceil(double($x0 - $origin) / $site)) * $site}]
        foreach span $taken {
            lassign $span busy_start busy_end
            foreach master [concat $decap_masters $gap_masters] {
                set width [$master getWidth]
                while {$x + $width <= $busy_start} {
                    set name "decap_[llength $added]"
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y0
                    $inst setPlacementStatus PLACED
                    lappend added $inst
                    set x [expr {$x + $width}]
                }
            }
            set x [expr {max($x, $origin + int(ceil(double($busy_end - $origin) / $site)) * $site)}]
        }
    }
}
global_connect

set count [dict create]
foreach inst $added { dict incr count [[$inst getMaster] getName] }
puts "decap: [llength $added] cells in [llength $regions] regions, $count"
