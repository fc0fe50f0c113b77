# iqc_channel settings by stage

# floorplan
# The outline is sized for 62% utilization once scan, the clock tree and repair are in. Those
# last two add about 15% to the area of the scan netlist.
set target_utilization 0.62
set layout_growth 0.15
set core_margin_x 3.84
set core_margin_y 3.78

# The outline was fixed at RTL freeze, from the first full pass, at 646.56 x 1217.16 um. The
# floorplan still derives it from the synthesized area and prints both, but builds the fixed one, so
# that a later change of the logic keeps the outline and the pins where the top expects them.
set frozen_core_width 638.88
set frozen_core_height 1209.60

# coefficient RAMs
# Both RAMs stand in the north-east corner with their pins down, a band of rows under the north
# edge. The rows between the two RAMs hold the registers and tie cells at the upper RAM's pins.
# Every wire to those pins enters the gap from the west, so the column of rows beside the RAMs is
# kept at a quarter density, which took the global route's overflow there from 1,853 tracks to 123.
# The gap is 75.6 um, taken from the logic area under the lower RAM: at 56.7 um its west end still
# overflowed.
set ram_top_band 18.9
set ram_gap 75.6
set ram_halo_x 4.8
# A channel of 24 um free of cells stands between the RAMs and the east edge. Wires between the rows
# in the gap and the logic under the lower RAM can pass the RAMs only at their west end or their
# east end, and the east end had only the die's 3.84 um margin: global routing sent a dozen wires
# there and overflowed at the lower RAM's south-east corner.
set ram_east_channel 24.0
set ram_halo_y 3.78
set ram_side_band 24.0
set ram_side_density 25

# The upper RAM's pin registers crowd into the west end of the gap, where every wire to them also
# enters, so the first 100 um of the gap are kept at 40% density.
set ram_gap_mouth 100.0
set ram_gap_mouth_density 40

# pins
# adc_* enter on the south edge under the ingress logic. The RAMs block Metal1 to Metal4, so no
# wire can drop across them, and every other signal pin stands on the north edge west of the
# RAMs: the sample outputs first, then the control, scan and coefficient ports next to the RAMs.
# The clock pin takes the middle of the north edge.
set pin_layer Metal4
set south_pins {adc_i* adc_q*}
set north_west_pins {out_i* out_q* out_valid raw_i* raw_q* raw_valid cfg_* band_*}
set north_east_pins {rst_dsp_n test_mode scan_en scan_in* scan_out* coef_req coef_write coef_addr* coef_wdata* coef_ack coef_rdata*}
set clock_pin clk_dsp
set pin_edge_clearance 9.6
set south_pin_pitch 4.8

# power grid
set tm1_strap_width 4.0
set tm1_strap_pitch 50.0
set ram_strap_width 2.0
set ram_strap_pitch 20.0

# placement
# The partition's paths run through short wires, and its worst stages had slews under 0.35 ns at
# 6.06 ns, so design repair keeps only 10% of the kit's limits in hand. Margins like the top's cost
# the partition 0.1 ns at placement for 700 buffers.
set max_wire_length 0
set slew_margin 10
set cap_margin 10

# setup margins
# Sign-off read the partition 0.085 ns above the flow in releases 1.1 and 1.2, so the flow's own
# 0.05 ns, with 0.1 ns on the tree, leaves room enough.
set place_setup_margin 0.05

# spare clusters beside the output registers and the coefficient control
# The write buffer's words and the RAM read registers belong to the data path, and are left out.
set spare_groups {
    output_registers u_wl_fir.out_*
    coefficient_control {u_coef_control.* !u_coef_control.u_write_buffer.* !u_coef_control.rdata_*}
}
set place_density 0.66

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
# Chains by the clock root of their flops
set scan_chains_of {clk_dsp {0 1 2 3}}

# clock tree
# The kit's fanout limit of 8 holds on clock nets too. The tree's own skew is kept well inside the
# 0.6 ns that the partition may have, because the port registers must lie within 300 ps of their
# mean arrival. A slow-corner slew of 0.25 ns at the clock pins keeps the typical one under 150 ps.
set tree_cluster_size 8
set tree_max_skew 0.1
set tree_sink_slew 0.25
set tree_setup_margin 0.1

# The builder's own leaves aimed at 84 ps at the registers, with a buf_8 or buf_16 in front of every
# cluster, and the tree drew 6.4 mW of the partition's 36.5 mW. A buf_2 drives eight clock pins and
# their wire at about 0.16 ns at the slow corner, and 0.2 ns is the aim, which leaves about 0.13 ns
# at the typical corner against its limit of 150 ps. In trial trees on the same placement the
# toggling branches then drew half as much, the flops' clock pins the same (their internal power is
# flat in slew up to 0.3 ns), and setup before repair came out 0.05 ns better.
set tree_aim_slew 0.2
set tree_leaf_cells sg13g2_buf_2

# The top counts every path into and out of a partition from the partition's mean clock arrival, so
# that mean stays within 0.05 ns of release 2.0's at the slow corner, taken at each stage on that
# stage's own wires: placed after the tree, global routes, extraction. The smaller tree arrives about
# 0.23 ns earlier, so the root takes cells until the mean is back within 0.02 ns of the reference.
set mean_arrival_reference {4_1_cts 1.433 5_1_grt 1.427 6_1_final 1.388}
set mean_arrival_window 0.05
set tree_root_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set tree_root_delay_tolerance 0.02

# RAM clocks
# A coefficient RAM's clock-to-output takes 5.46 ns of the 6.06, so its read into the register at
# its pins had +0.066 ns in release 2.0 with the RAM's clock 0.04 ns ahead of that register's. The
# tree builder makes a RAM early by delaying every other sink, which put 0.3 to 0.5 ns on the whole
# tree of buf_2 leaves and moved it by as much from one placement to the next. The tree is therefore
# built plain, and the output registers of each RAM then take a buf_2 ahead of their clock pins on
# each leaf net, which puts them 0.08 to 0.10 ns behind the RAM's clock. The path from band_load into
# the lower RAM's address, which had +0.14 ns, gains what the RAM no longer leads by.
set ram_clock_early {}
set ram_register_lead {u_coef_ram_* 0.08}
set ram_register_delay_cell sg13g2_buf_2

# The tree's skew target of 0.1 ns is larger than that lead, and release 2.0's tree gave the lower
# RAM only 0.026 ns on placed wires. Every stage from the tree on therefore fails when a RAM's clock
# leads its output registers by less than the planned 0.05 ns at the slow corner.
set ram_clock_lead {u_coef_ram_* 0.05}

# hold
# Every hold check gets 0.05 ns of margin in layout, and the RAMs 0.1 ns more than the SDC's
# 0.05 ns uncertainty.
set hold_margin 0.05
set ram_hold_uncertainty 0.15

# global routing
# Each layer keeps back the share of its tracks that detailed routing never fills (flow/track_use.py
# on the routed DEF). Metal3 to Metal5 have 15 or 17 tracks in a gcell, of which a share of 0.1
# leaves 13 or 15 once rounded down (87 to 88%), while detailed routing filled 78 to 93% of them in
# the busiest 1% of gcells and up to 100% without a violation: 0.05 leaves 14 or 16 (93 to 94%).
# Metal2 also carries the cells' pin access, and its busiest 1% of gcells were filled to under 50%:
# 0.2.
set layer_adjustments {Metal2 0.2 Metal3 0.05 Metal4 0.05 Metal5 0.05}
set global_route_setup_margin 0.05

# routed repair
set routed_setup_margin 0.05

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# decoupling
# Decap cells fill the free sites within 40 um of the clock root and in the three rows under each
# RAM's pins, where the clock and the RAMs draw their largest currents.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_root_cell clk_dsp
set decap_root_radius 40.0
set decap_pin_band 11.34

# fill
# Decap cells placed after routing break Metal1 spacing, so the gaps left then take plain fill.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
