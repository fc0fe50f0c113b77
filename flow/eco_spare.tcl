# Metal-only ECO on a routed level: a gate's function moves onto a spare cell of the same master
# The cells stay where they are. Only the nets whose pins change are routed again.

source flow/load.tcl
read_db $results/final.odb
set ::clock_tree_built 1
set repair_stage 1
source flow/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set gate [$block findInst $::env(ECO_GATE)]
set spare [$block findInst $::env(ECO_SPARE)]
if {$gate eq "NULL" || $spare eq "NULL"} { error "no cell $::env(ECO_GATE) or $::env(ECO_SPARE)" }
if {[[$gate getMaster] getName] ne [[$spare getMaster] getName]} {
    error "$::env(ECO_GATE) is [[$gate getMaster] getName] and $::env(ECO_SPARE) [[$spare getMaster] getName]"
}

# places before the change
set report $results/reports/7_eco_spare
file mkdir [file dirname $report]
set places [open $report.before w]
foreach inst [$block getInsts] {
    puts $places "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
close $places

# rewiring
# Each of the gate's signal pins hands its net to the spare's pin of the same name. The spare's
# inputs leave their tie net, and the gate's inputs take it, so the gate is left tied and unloaded.
# The spare leaves the kept set, since it now carries logic, and the tied gate joins it.
$spare setDoNotTouch 0
global_route -start_incremental
set touched {}
foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set spare_iterm [$spare findITerm $name]
    set tie [$spare_iterm getNet]
    $iterm disconnect
    if {$tie ne "NULL"} {
        $spare_iterm disconnect
        lappend touched $tie
    }
    if {$net ne "NULL"} {
        $spare_iterm connect $net
        lappend touched $net
    }
    if {[$iterm getIoType] eq "INPUT" && $tie ne "NULL"} { $iterm connect $tie }
}
$gate setDoNotTouch 1
foreach net [lsort -unique $touched] { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# places after the change
set moved 0
set places [open $report.before r]
while {[gets $places line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { incr moved }
}
close $places

# wiring after the change
set faults [check_wiring]
set violations 0
if {[file exists $report.drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [exec cat $report.drc.rpt]]
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set summary [open $report.summary w]
puts $summary "gate [$gate getName] spare [$spare getName] master [[$gate getMaster] getName]"
puts $summary "nets_routed [llength [lsort -unique $touched]]"
puts $summary "cells_moved $moved"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
puts $summary "unrouted_nets $unrouted"
close $summary
puts [exec cat $report.summary]

write_db $results/eco.odb
write_def $results/eco.def
write_verilog -remove_cells [concat $fill_cells $decap_cells $antenna_cell] $results/eco.v
