# Pin access of spare cells on a routed level

set access_block [ord::get_db_block]
set access_tech [ord::get_db_tech]
set access_bin [expr {5 * [$access_block getDbUnitsPerMicron]}]
set access_layers {Metal1 Via1 Metal2}
set access_reach [expr {[$access_block getDbUnitsPerMicron]}]

# single-cut vias from Metal1 to Metal2
set access_vias {}
foreach via [$access_tech getVias] {
    if {[$via getBottomLayer] eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
    set boxes {}
    set cuts 0
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Via1"} { incr cuts }
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$cuts == 1} { lappend access_vias $boxes }
}
if {[llength $access_vias] == 0} { error "spares: the kit has no single-cut Via1" }
foreach box [lindex $access_vias 0] {
    if {[lindex $box 0] eq "Via1"} { set access_cut [lrange $box 1 end] }
}

# tracks: Metal1 runs along the rows and Metal2 across them
foreach {layer direction} {Metal1 y Metal2 x} {
    set grid [$access_block findTrackGrid [$access_tech findLayer $layer]]
    if {$grid eq "NULL"} { error "spares: $layer has no tracks" }
    set access_tracks($layer) [lsort -integer -unique [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
}

proc access_bins {x0 y0 x1 y1} {
    global access_bin
    set keys {}
    for {set bx [expr {$x0 / $access_bin}]} {$bx <= $x1 / $access_bin} {incr bx} {
        for {set by [expr {$y0 / $access_bin}]} {$by <= $y1 / $access_bin} {incr by} {
            lappend keys $bx,$by
        }
    }
    return $keys
}

proc access_add {owner layer x0 y0 x1 y1} {
    global access_layers access_wanted access_shapes
    if {$layer ni $access_layers} return
    foreach key [access_bins $x0 $y0 $x1 $y1] {
        if {[info exists access_wanted($key)]} { lappend access_shapes($key) [list $owner $layer $x0 $y0 $x1 $y1] }
    }
}

proc access_add_via {owner via x y} {
    foreach box [$via getBoxes] {
        access_add $owner [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
}

# Shapes near the given cells: routed and special wiring of every net, and the pins and
# obstructions of every cell close by. A pin on a supply net takes the net's name, any other pin
# its own.
proc access_index {cells} {
    global access_block access_reach access_wanted access_shapes
    array unset access_wanted
    array unset access_shapes
    foreach inst $cells {
        set box [$inst getBBox]
        foreach key [access_bins [expr {[$box xMin] - $access_reach}] [expr {[$box yMin] - $access_reach}] \
                         [expr {[$box xMax] + $access_reach}] [expr {[$box yMax] + $access_reach}]] {
            set access_wanted($key) 1
        }
    }

    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$access_block getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    access_add_via $name $via {*}[$shape getViaXY]
                } else {
                    access_add $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    foreach box [$sbox getViaBoxes] {
                        access_add $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                } else {
                    access_add $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
    }

    foreach inst [$access_block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach key [access_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {[info exists access_wanted($key)]} { set near 1; break }
        }
        if {!$near} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set owner "[$inst getName]/[$mterm getName]"
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} { set owner [[$iterm getNet] getName] }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq "NULL"} continue
                    set rect [$geometry getBox]
                    $transform apply $rect
                    access_add $owner [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
                }
            }
        }
        foreach geometry [[$inst getMaster] getObstructions] {
            if {[$geometry getTechLayer] eq "NULL"} continue
            set rect [$geometry getBox]
            $transform apply $rect
            access_add "[$inst getName]/" [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}

# 1 if a box on a layer keeps the kit's spacing to every shape that the skip list does not own.
# Metal spacing follows the layer's width and run-length table, measured corner to corner.
proc access_clear {skip layer x0 y0 x1 y1} {
    global access_tech access_shapes access_reach
    set tech_layer [$access_tech findLayer $layer]
    set cut [expr {[$tech_layer getType] eq "CUT"}]
    foreach key [access_bins [expr {$x0 - $access_reach}] [expr {$y0 - $access_reach}] \
                     [expr {$x1 + $access_reach}] [expr {$y1 + $access_reach}]] {
        if {![info exists access_shapes($key)]} continue
        foreach item $access_shapes($key) {
            lassign $item owner other a0 b0 a1 b1
            if {$other ne $layer || $owner in $skip} continue
            set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
            set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
            if {$cut} {
                set spacing [$tech_layer getSpacing]
            } else {
                set width [expr {max(min($x1 - $x0, $y1 - $y0), min($a1 - $a0, $b1 - $b0))}]
                set run [expr {max(0, min($x1, $a1) - max($x0, $a0), min($y1, $b1) - max($y0, $b0))}]
                set spacing [$tech_layer getSpacing $width $run]
            }
            if {hypot($dx, $dy) < $spacing} { return 0 }
        }
    }
    return 1
}

# A pin's Metal1 shapes where the cell stands, each as {x0 y0 x1 y1}
proc access_metal1 {iterm} {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "Metal1"} continue
            set rect [$geometry getBox]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Via positions whose cut lands on a pin's Metal1, shape by shape, as {x y}
proc access_positions {iterm} {
    global access_tracks access_cut
    lassign $access_cut c0 d0 c1 d1
    set positions {}
    foreach box [access_metal1 $iterm] {
        lassign $box x0 y0 x1 y1
        foreach x [access_span $access_tracks(Metal2) [expr {$x0 - $c0}] [expr {$x1 - $c1}]] {
            foreach y [access_span $access_tracks(Metal1) [expr {$y0 - $d0}] [expr {$y1 - $d1}]] {
                lappend positions [list $x $y]
            }
        }
    }
    return $positions
}

# A pin's via positions, and how many of them are clear. A position is clear when the via's Metal1,
# cut and Metal2 keep the kit's spacing to every shape of other nets. Shapes of the pin's own net do
# not count, because an ECO that takes the spare moves the pin off its tie and routes that net
# again.
proc spare_pin_access {iterm} {
    global access_vias
    set skip [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm getNet] ne "NULL"} { lappend skip [[$iterm getNet] getName] }
    set positions [access_positions $iterm]
    set open 0
    foreach position $positions {
        lassign $position x y
        foreach via $access_vias {
            set clear 1
            foreach box $via {
                lassign $box layer a0 b0 a1 b1
                if {![access_clear $skip $layer [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]} {
                    set clear 0
                    break
                }
            }
            if {$clear} { incr open; break }
        }
    }
    return [list $open [llength $positions]]
}

# Coordinates for a cut between low and high, as the router tries them: on a track, halfway
# between two tracks, and at both ends and the middle of the span, where the via sits flush with the
# shape's edge or on its centre line.
proc access_span {tracks low high} {
    if {$high < $low} { return {} }
    set first [lsearch -sorted -integer -bisect $tracks $low]
    set span [list $low $high [expr {($low + $high) / 2}]]
    foreach track [lrange $tracks [expr {max(0, $first)}] end] {
        if {$track > $high} break
        lappend span $track
    }
    foreach below [lrange $tracks [expr {max(0, $first)}] end] above [lrange $tracks [expr {max(0, $first) + 1}] end] {
        if {$above eq "" || $below > $high} break
        lappend span [expr {($below + $above) / 2}]
    }
    set inside {}
    foreach coordinate [lsort -integer -unique $span] {
        if {$coordinate >= $low && $coordinate <= $high} { lappend inside $coordinate }
    }
    return $inside
}

# spare cells and their ties by name
proc spare_cells {} {
    global access_block
    set cells {}
    foreach inst [$access_block getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc spare_is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# 1 while every signal pin of a cell has access
proc spare_open {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[lindex [spare_pin_access $iterm] 0] == 0} { return 0 }
    }
    return 1
}
