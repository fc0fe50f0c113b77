# Spare-cell clusters on a grid over the logic, for fixes in metal after routing
# Sourced by the legalization stage, after global placement and the scan stitch, so that the
# clusters stand among placed logic and are legalized with it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flop takes its clock, data and scan inputs from the low tie and its reset from the high one.
# Each tie cell drives at most eight inputs, the kit's fanout limit.
set spare_mix {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1
}
set spare_high_pins {RESET_B}
set tie_fanout 8

# cells of the level, which set the number of clusters
set cell_count 0
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$master getType] eq "CORE"} {
        incr cell_count
    }
}
set cluster_count [expr {max(1, round($spare_share * $cell_count / [llength $spare_mix]))}]

# grid points on rows, clear of macros and their halos and of hard blockages
set keep_out $macro_boxes
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} continue
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {round($spare_clearance * $dbu)}]
proc spare_site_free {x y} {
    global keep_out clearance
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} { return 0 }
    }
    return 1
}

proc spare_points {pitch} {
    global block
    set core [$block getCoreArea]
    set rows {}
    foreach row [$block getRows] { lappend rows [[$row getBBox] yMin] }
    set rows [lsort -integer -unique $rows]
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        set row_y ""
        foreach candidate $rows {
            if {$row_y eq "" || abs($candidate - $y) < abs($row_y - $y)} { set row_y $candidate }
        }
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            if {[spare_site_free $x $row_y]} { lappend points [list [expr {int($x)}] $row_y] }
        }
    }
    return $points
}

# The pitch shrinks until the free grid points are at least the clusters wanted.
set core [$block getCoreArea]
set pitch [expr {max([$core dx], [$core dy]) / 2}]
set points [spare_points $pitch]
while {[llength $points] < $cluster_count} {
    set pitch [expr {$pitch * 0.95}]
    set points [spare_points $pitch]
}

# Every cluster takes evenly spaced points from the list, so the clusters cover the whole grid.
set step [expr {double([llength $points]) / $cluster_count}]
set site [expr {round($site_width * $dbu)}]
proc spare_tie {name master} {
    global block
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    return [list $tie $net]
}

set spare_cells 0
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    lassign [lindex $points [expr {int($cluster * $step)}]] x y
    set placed {}
    set low_loads 0
    set low_tie ""
    lassign [spare_tie spare_${cluster}_tiehi sg13g2_tiehi] high_tie high_net
    lappend placed $high_tie
    foreach master $spare_mix index [lsearch -all $spare_mix *] {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_${index}]
        lappend placed $inst
        incr spare_cells
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                $iterm connect $high_net
                continue
            }
            if {$low_tie eq "" || $low_loads == $tie_fanout} {
                lassign [spare_tie spare_${cluster}_tielo[llength $placed] sg13g2_tielo] low_tie low_net
                lappend placed $low_tie
                set low_loads 0
            }
            $iterm connect $low_net
            incr low_loads
        }
    }
    foreach inst $placed {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# The logic cells and ties are kept from repair and removal. The flop stays free, because the tree
# builder stops on a flop that may not be touched.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
    }
}
global_connect
puts [format "spares: %d clusters of %d cells, %d cells in all for %d cells of logic, grid pitch %.1f um" \
    $cluster_count [llength $spare_mix] $spare_cells $cell_count [expr {$pitch / double($dbu)}]]
