# clk_ring tree balance
# In shift clk_scan drives both trees from their root muxes, which stand side by side, and the scan
# chains and ports are timed against one mean arrival. The clk_ring tree is therefore delayed at its
# root until its registers meet the mean arrival of clk_scan in shift at the slow corner. Its own
# clock is asynchronous to clk_dsp in func, so the extra latency costs nothing there. Balanced in
# func instead, as in release 2.0, the ring registers came 1.07 ns after the mean in shift, and
# 1.67 ns once the block's tree arrived later and took a third delay cell, against a limit of 1.2.

set block [ord::get_db_block]
set root_net [[[$block findInst u_root_mux_ring.u_cell] findITerm X] getNet]
set ring_pins [all_registers -clock_pins -clock clk_ring]

proc ring_gap {} {
    global ring_pins
    estimate_parasitics -placement
    set_mode shift
    set total 0.0
    foreach pin $ring_pins {
        lassign [clock_arrival $pin slow_shift clk_scan] early late
        set total [expr {$total + ($early + $late) / 2}]
    }
    set gap [expr {[mean_clock_arrival clk_scan slow_shift] - $total / [llength $ring_pins]}]
    set_mode func
    return $gap
}

set before [ring_gap]
set gap $before
set delays {}
while {$gap > $ring_delay_step / 2 && [llength $delays] < 20} {
    lappend delays [insert_buffer -buffer_cell $ring_delay_cell -net [$root_net getName] -buffer_name clk_ring_delay -net_name clk_ring_delay]
    set gap [ring_gap]
}
set count [llength $delays]
if {$count > 0} { set_dont_touch $delays }
detailed_placement
puts [format "clk_ring balance: %.3f ns short of clk_dsp, %d delay cells, %.3f ns left" $before $count [ring_gap]]
