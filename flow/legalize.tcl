# Design and setup repair, and legal placement

source flow/load.tcl
read_db $results/3_2_scan.odb
read_sdc constraints/$level/func.sdc
if {[llength $repair_max_slew]} { set_max_transition $repair_max_slew [current_design] }
set_wire_values
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# spare cells
source flow/spares.tcl

# port buffers
# Every port that switches gets a buffer of its own. The clock port is left to the tree. A port that
# timing-driven placement had already given a buffer keeps that one. Setup repair removes buffers
# where that gains slack, and once took the reset port's, so every buffer on a port net is kept from
# repair.
buffer_ports
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # clk_scan's feed to the root muxes is rebuilt after placement (flow/mwanza_iqc/scan_clock.tcl).
    if {[$bterm getName] eq "clk_scan"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $port_buffer_cells} { lappend port_buffers [$inst getName] }
    }
}
set_dont_touch $port_buffers
puts "port buffers kept from repair: [llength $port_buffers]"

# slew, load, fanout and wire length
# scan_en and test_mode stand under case analysis in func, and get their buffer trees here too.
estimate_parasitics -placement
repair_limits $slew_margin $cap_margin $max_wire_length

detailed_placement

# setup repair on ideal clocks
# Sizing and buffering only. Logic and pin order stay as synthesized, so the equivalence proof
# pairs every cone without rebuilds.
repair_timing -setup -skip_pin_swap -setup_margin $place_setup_margin
detailed_placement
check_placement

# test_mode feed
# test_mode stands under case analysis in every repair, so later repair sees no slew on its nets,
# and after the tree it once hung two partitions' pins and three gates on one x1 inverter (2.7 ns).
# Its feed as buffered here, through buffers and inverters, is kept from repair from now on.
set test_nets {}
set test_cells {}
set feed [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
while {[llength $feed] > 0} {
    set net [lindex $feed 0]
    set feed [lrange $feed 1 end]
    lappend test_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        lappend test_cells [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend feed [$output getNet] }
        }
    }
}
set_dont_touch $test_nets
puts "test_mode nets kept from repair: [llength $test_nets]"

# Timing repair may still size the feed's buffers down, since it sees no edge on them. Where a level
# keeps the feed's cells too, they keep the sizes that design repair gave them here.
if {$keep_test_feed_cells} {
    set_dont_touch $test_cells
    puts "test_mode feed cells kept: [llength $test_cells]"
}

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
