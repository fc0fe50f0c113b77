# Metal-only functional ECO on a routed level
# Spare cells take the new logic where they stand. Every cell keeps its place, and only the nets
# whose pins change are routed again, on the layers up to the change's eco_top_layer.

source flow/load.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $results/reports/7_eco
file mkdir [file dirname $report]
set touched [dict create]
set used_spares {}

# places before the change
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net {name} {
    global block touched
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} { error "eco: no net $name" }
        set net [odb::dbNet_create $block $name]
    }
    dict set touched [$net getName] 1
    return $net
}

# A spare is free while every input stays on its cluster's ties.
proc eco_spare_tied {inst} {
    set cluster [join [lrange [split [$inst getName] _] 0 1] _]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match ${cluster}_tie* [$tie getName]]} { return 0 }
    }
    return 1
}

# A spare takes a function: each named pin leaves its tie for the given net. The cluster's own
# high tie serves where a function needs a constant 1, and a pin left out stays tied low.
proc eco_spare {name master function pins} {
    global block touched used_spares
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} { error "eco: $name is no spare cell" }
    if {[[$inst getMaster] getName] ne $master} { error "eco: $name is [[$inst getMaster] getName], not $master" }
    if {[lsearch -exact $used_spares $name] >= 0} { error "eco: $name is used twice" }
    if {![eco_spare_tied $inst]} { error "eco: $name has an input off its ties, so the spare is in use" }
    set cluster [join [lrange [split $name _] 0 1] _]
    $inst setDoNotTouch 0
    foreach {pin target} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        if {$target eq "tie_high"} { set target ${cluster}_tiehi_net }
        $iterm connect [eco_net $target]
    }
    lappend used_spares $name
    dict set ::functions $name $function
}

# The nearest free spare of a master to a cell, measured between their origins (x plus y), among
# the spares whose pins all have access between the routed wires (flow/spare_access.tcl). The
# router stops on a pin without access, so a spare that is nearer but shut in is only logged.
proc eco_free_spare {master near} {
    global block used_spares
    set cell [$block findInst $near]
    if {$cell eq "NULL"} { error "eco: no cell $near" }
    if {![info exists ::access_ready]} {
        uplevel #0 {source flow/spare_access.tcl}
        access_index [spare_cells]
        set ::access_ready 1
    }
    lassign [$cell getLocation] x0 y0
    set candidates {}
    foreach inst [spare_cells] {
        if {[[$inst getMaster] getName] ne $master || [$inst getName] in $used_spares || ![eco_spare_tied $inst]} continue
        lassign [$inst getLocation] x y
        lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance inst
        if {[spare_open $inst]} {
            puts [format "eco: %s is the nearest free %s to %s, %.1f um" [$inst getName] $master $near [expr {$distance / double($dbu)}]]
            return [$inst getName]
        }
        puts "eco: [$inst getName] is nearer, but a pin of it has no access"
    }
    error "eco: no free $master with access is left"
}

# A pin of the design moves from one net to another.
proc eco_load {name pin source target} {
    global block touched
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "eco: no pin $name/$pin" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || $old ne [$block findNet $source]} { error "eco: $name/$pin is not on $source" }
    dict set touched [$old getName] 1
    $iterm disconnect
    $iterm connect [eco_net $target]
}

set functions [dict create]
source $::env(ECO_CHANGE)
if {![info exists eco_top_layer]} { error "eco: the change sets no eco_top_layer" }

# held wiring
# The router also moves wires of nets next to the ones it routes, so every other net is held as
# special wiring of the same shapes while it works. Its own wire is kept aside and given back after.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "eco: [llength $used_spares] spares, [dict size $touched] nets to route, [expr {[llength $held] / 2}] nets held"

# routing of the touched nets
set_routing_layers -signal $min_routing_layer-$eco_top_layer
global_route -verbose
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $eco_top_layer -verbose 1

# antennas on the new wires
# Only the touched nets are ordinary nets here, so only they are checked and repaired.
if {[check_antennas]} {
    repair_antennas_in_metal $antenna_cell
    detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $eco_top_layer -verbose 1
}

# held wiring back
foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# fill
# Every cell kept its place, so the fill of release 1.1 still closes every row and nothing is added.
filler_placement $fill_cells
global_connect

# the change against the start
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} { incr moved; continue }
    if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
set violations 0
if {[file exists $report.drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [exec cat $report.drc.rpt]]
}
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set faults [check_wiring]

# each spare, its function and its distance to the cells it joins
set summary [open $report.spares w]
puts $summary [format "%-12s %-16s %-44s %s" spare master function "farthest cell joined (um, x + y)"]
foreach name $used_spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x0 y0
    set far 0
    set far_name ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            lassign [$cell getLocation] x1 y1
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            if {$distance > $far} { set far $distance; set far_name [$cell getName] }
        }
    }
    puts $summary [format "%-12s %-16s %-44s %.1f (%s)" $name [[$inst getMaster] getName] [dict get $functions $name] $far $far_name]
}
close $summary

set summary [open $report.summary w]
puts $summary "spares_used [llength $used_spares]"
puts $summary "nets_routed [dict size $touched]"
puts $summary "nets_held [expr {[llength $held] / 2}]"
puts $summary "cells_added $added"
puts $summary "cells_moved $moved"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
puts $summary "unrouted_nets $unrouted"
foreach name [lsort [dict keys $touched]] {
    set wire [[$block findNet $name] getWire]
    puts $summary "net $name [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]"
}
close $summary
puts [exec cat $report.summary $report.spares]
if {$added || $moved || $violations || $unrouted || $faults} { error "eco: the change is not clean" }

# antennas of the whole level
check_antennas -report_file $report.antenna.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells $antenna_cell] $results/final.v

# parasitics of each corner
check_cut_resistances
extract_parasitics -ext_model_file $rc_rules
write_spef $results/final.spef
extract_parasitics -ext_model_file $rc_rules_slow
write_spef $results/final_slow.spef
extract_parasitics -ext_model_file $rc_rules_fast
write_spef $results/final_fast.spef
