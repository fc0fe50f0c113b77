# clk_ring tree balance
# In shift clk_scan drives both trees from their root muxes, which stand side by side, and the scan
# chains and ports are timed against one mean arrival. The clk_ring tree is therefore delayed at its
# root until it meets the insertion delay of the clk_dsp tree at the slow corner. Its own clock is
# asynchronous to clk_dsp in func, so the extra latency costs nothing there.

set block [ord::get_db_block]
set root_net [[[$block findInst u_root_mux_ring.u_cell] findITerm X] getNet]

proc ring_gap {} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival clk_dsp slow] - [mean_clock_arrival clk_ring slow]}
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
