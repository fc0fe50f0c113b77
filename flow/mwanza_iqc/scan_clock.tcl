# clk_scan feed to the root muxes
# clk_scan reaches the root muxes only in shift, so the tree builder never sees it. Whatever repair
# put on its long wire goes, and a chain of buffers takes its place: the first at the pin, the rest
# evenly spaced up to the muxes. The chain is kept as built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roots [list [$block findInst u_root_mux_dsp.u_cell] [$block findInst u_root_mux_ring.u_cell]]
set port [$block findBTerm clk_scan]

# every buffer between the pin and the muxes
set repair_buffers {}
set net [$port getNet]
while 1 {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {$load in $roots || ![string match sg13g2_buf_* [[$load getMaster] getName]]} break
    lappend repair_buffers [$load getName]
    set net [[$load findITerm X] getNet]
}
if {[llength $repair_buffers] > 0} { remove_buffers $repair_buffers }
set net [$port getNet]
foreach root $roots {
    if {[[$root findITerm A1] getNet] ne $net} { error "clk_scan does not reach [$root getName] by buffers alone" }
}

# buffer chain
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set from [list [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set to [[lindex $roots 0] getLocation]
set length [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
set count [expr {int($length / $scan_feed_spacing) + 1}]
set chain {}
for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set x [expr {([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) / double($dbu)}]
    set y [expr {([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $scan_feed_cell -net [$net getName] -location [list $x $y] \
        -buffer_name clk_scan_feed -net_name clk_scan_feed]
    set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    lappend chain $buffer
}
set_dont_touch $chain
detailed_placement
puts [format "clk_scan feed: %d repair buffers removed, %d buffers over %.0f um" [llength $repair_buffers] $count $length]
