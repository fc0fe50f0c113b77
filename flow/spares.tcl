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

set spare_rows {}
foreach row [$block getRows] { lappend spare_rows [[$row getBBox] yMin] }
set spare_rows [lsort -integer -unique $spare_rows]
proc spare_row {y} {
    global spare_rows
    set row_y ""
    foreach candidate $spare_rows {
        if {$row_y eq "" || abs($candidate - $y) < abs($row_y - $y)} { set row_y $candidate }
    }
    return $row_y
}

proc spare_points {pitch} {
    global block
    set core [$block getCoreArea]
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        set row_y [spare_row $y]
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

# register groups
# Each group is covered greedily: the first register still uncovered and every uncovered one within
# reach of it give a centroid, which lies within reach of that first register, so every round covers
# at least one. A centroid inside a keep-out moves to the nearest free point on rings around it.
set reach [expr {round($spare_reach * $dbu)}]
proc spare_near {x y} {
    global dbu
    if {[spare_site_free $x $y]} { return [list $x $y] }
    for {set radius 5} {$radius <= 100} {incr radius 5} {
        for {set angle 0} {$angle < 360} {incr angle 30} {
            set px [expr {int($x + $radius * $dbu * cos($angle * 3.14159265 / 180))}]
            set py [expr {int($y + $radius * $dbu * sin($angle * 3.14159265 / 180))}]
            if {[spare_site_free $px $py]} { return [list $px $py] }
        }
    }
    error "spares: no free point within 100 um of ($x, $y)"
}

set group_points {}
set group_reports {}
foreach {group pattern} $spare_groups {
    set registers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        set member 0
        foreach term $pattern {
            if {[string index $term 0] eq "!"} {
                if {[string match [string range $term 1 end] $name]} { set member 0; break }
            } elseif {[string match $term $name]} {
                set member 1
            }
        }
        if {$member} { lappend registers [$inst getLocation] }
    }
    if {[llength $registers] == 0} { error "spares: group $group ($pattern) holds no register" }
    set uncovered $registers
    set centres {}
    while {[llength $uncovered] > 0} {
        lassign [lindex $uncovered 0] seed_x seed_y
        set sum_x 0.0
        set sum_y 0.0
        set near 0
        foreach place $uncovered {
            lassign $place px py
            if {hypot($px - $seed_x, $py - $seed_y) <= $reach} {
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
                incr near
            }
        }
        set centre [list [expr {int($sum_x / $near)}] [expr {int($sum_y / $near)}]]
        lappend centres $centre
        set left {}
        foreach place $uncovered {
            lassign $place px py
            if {hypot($px - [lindex $centre 0], $py - [lindex $centre 1]) > $reach} { lappend left $place }
        }
        set uncovered $left
    }
    foreach centre $centres {
        lappend group_points [spare_near [lindex $centre 0] [spare_row [lindex $centre 1]]]
    }
    lappend group_reports [format "%s: %d registers, %d clusters" $group [llength $registers] [llength $centres]]
}

# Group clusters come first, on top of the grid's share. The grid's clusters take evenly spaced
# points from the list, so they cover the whole grid.
set step [expr {double([llength $points]) / $cluster_count}]
set grid_points {}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    lappend grid_points [lindex $points [expr {int($cluster * $step)}]]
}
set cluster_points [concat $group_points $grid_points]
set cluster_count [llength $cluster_points]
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
    lassign [lindex $cluster_points $cluster] x y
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
foreach line $group_reports {
    puts "spares: $line"
}
puts [format "spares: %d clusters of %d cells, %d cells in all for %d cells of logic, grid pitch %.1f um" \
    $cluster_count [llength $spare_mix] $spare_cells $cell_count [expr {$pitch / double($dbu)}]]
