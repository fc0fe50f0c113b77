# mwanza_iqc settings by stage

# floorplan
# The strip above the partitions is sized for 60% utilization of the top's own cells after scan,
# clock tree and repair, but never lower than the stacked capture RAMs with bands of rows under and
# between them and a narrow one over them.
set strip_utilization 0.60
set layout_growth 0.15
# The bands under and between the RAMs are 48.66 um or more; with the band over them, the stack of
# 342.44 um is unchanged since RTL freeze, and so is the outline.
set strip_band_min 48.66

# The strip was fixed at RTL freeze at 343.98 um, which gives the outline of 2702.88 x 1659.42 um.
# The floorplan still derives it and prints both, but builds the fixed one, so that more logic in
# the strip keeps the outline and every north and west pin where the chip expects them.
set frozen_strip 343.98

# The west pins spread over the frozen strip's height, and keep their places in a taller strip.
set west_pin_span 343.98

# Each channel's RAMs stand stacked, one over the other.
set pair_arrangement stacked

# The channel between the partitions and the strip is 15.12 um wider than the others: the partitions'
# north pins rise there, and its east end over each partition's coefficient ports was the tightest
# place of the global route.
set strip_gap_extra 15.12

# A band of rows under the partitions takes the ADC ports' buffers, so each stands between its
# pin on the die edge and the partition's pin.
set port_band 11.34
set port_window_margin 10.0
set rail_clearance 1.26

# capture RAMs
# Each channel's pair stands over the east part of its partition, so the partition's north pins,
# which lie west of its own RAMs, face a free column of the strip rather than a RAM. The column over
# partition 0 holds the ring node and register file by their pins, and the one between the inner
# pairs the root, gate_ctrl and calibration. Both RAMs have their pins down. Alternate sides put the
# first two pairs over partition 1's pins and overflowed global routing by 6,611 tracks, against
# 2,614 this way.
set pair_side {east east east east}
set ram_halo_x 4.8
set ram_halo_y 3.78

# No RAM pins face the band over a pair, so it is kept to 6 um, the RAM's halo and a routing band
# without rows, and the rest of the strip's height goes to the band under the pair and the gap
# between its RAMs, where the pins are. Every wire between a pair's pins and the column west of it
# enters those two bands at their west end. Routed, the band over the pairs used 11% of its
# horizontal tracks on average, those under and between them 49 to 67%, so a row went from the
# first to each of the others.
set over_band 7.56

# clock root
# The root mux stands two rows under the north edge, each regional gate 6 um to one side of it. The
# gate controller's fence is twice as wide as tall, at 50% utilization.
set root_rows_down 2
set gate_offset_x 6.0
set regional_gates {u_gate_ch0 u_gate_ch1 u_gate_ch2 u_gate_ch3 u_gate_calib u_gate_capture u_gate_egress u_gate_control}
set fence_utilization 0.5

# pins
# ADC pins stand under their partition's own ADC pins, beamformer pins over its sample outputs.
# Everything else enters on the west edge next to the ring node.
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal5
set clock_pin clk_dsp
set west_pins {clk_ring rst_ring_n ring_in* ring_in_valid ring_out* ring_out_valid tone_* rst_dsp_n clk_scan test_mode scan_en scan_in* scan_out*}

# power grid
# TopMetal2 straps stay at most 5 um wide and 5 um or more apart, so the kit's TM2.bR spacing for
# wide parallel lines never applies.
# The TopMetal1 pitch divides the partitions' repeat of 672 um. At 48 um a strap pair stood on the
# west edge of every capture RAM pair, and its vias down to the rails cut tracks on every layer in
# each row, just where every wire into the gap between the RAMs enters it. At 56 um the pair stands
# 9 um clear of the RAM's halo.
set tm1_strap_width 4.0
set tm1_strap_pitch 56.0
set tm1_pair_spacing 2.0
set tm2_strap_width 4.0
set tm2_strap_pitch 30.0
set tm2_pair_spacing 2.0
set ram_strap_width 2.0
set ram_strap_pitch 20.0

# placement
# Nets longer than 400 um get repeaters before timing repair, which otherwise leaves a long net on a
# single small buffer wherever it has slack.
set max_wire_length 400
set place_density 0.62

# Control paths failed at 6.06 ns through x1 gates driving 45 to 230 fF at 0.7 to 1.8 ns a stage,
# well inside the kit's limits of 2.5 ns and 0.3 pF. By the slow Liberty an x1 gate stays within
# 0.5 ns up to 17 to 53 fF, about 50 to 230 um of wire. Design repair, at placement and on the
# global routes, keeps 60% of the slew limit and 70% of the load limit in hand (1.0 ns, and 90 fF
# on an x1 cell). At 76% and 85% it added 1,000 to 1,600 cells and the global route overflowed.
# With power in view the margins stay. The paths they serve are control and calibration paths,
# which are still at full load: in release 2.0 the strip's data cells drew 0.97 mW there, of
# which 0.37 mW on the ADC feeds and 0.24 mW in egress, and all its other logic 0.001 mW.
set slew_margin 60
set cap_margin 70

# setup margins
# Sign-off read the top's worst path 0.05 ns below the flow in release 1.3 (+0.067 against
# +0.119 ns) and 0.07 ns above it in release 1.2, so repair aims at 0.1 ns on routed wires and on
# the global routes, and 0.05 ns further ahead on the tree's and the placement's estimates.
set place_setup_margin 0.15

# spare clusters beside the gate controller and the ring port
set spare_groups {
    gate_controller u_gate_ctrl.*
    ring_port u_ring_if.*
}

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# scan
# Chains 0 to 15 run through the partitions. The top's own flops make chains 16 to 18 on clk_dsp
# and chain 19 on clk_ring.
set scan_chains_of {clk_dsp {16 17 18} clk_ring {19}}

# clock tree
# clk_scan runs to the root muxes through a buf_8 every 250 um. Each delay cell at the clk_ring root
# adds about 0.5 ns at the slow corner.
set scan_feed_cell sg13g2_buf_8
set scan_feed_spacing 250.0
set ring_delay_cell sg13g2_dlygate4sd3_1
set ring_delay_step 0.5

# The kit's fanout limit of 8 holds on clock nets too. The top's own registers are balanced against
# the partitions' internal latency, which their timing views give.
set tree_cluster_size 8
set tree_max_skew 0.15
set tree_sink_slew 0.25
set tree_setup_margin 0.15

# The strip keeps the builder's own leaves. With buf_2 or buf_4 leaves aiming at 0.2 ns, trial trees
# on release 2.0's placement drew 0.4 to 0.5 mW less, but the strip's registers, balanced against
# the partitions' fixed latency, then arrived 0.12 to 0.16 ns later on the mean. That mean is the
# origin of every port budget of the block, so the strip's tree stays as it was.
set tree_aim_slew {}
set tree_leaf_cells {}

# The strip's registers are balanced against the latest clock tree path of the partitions' views,
# which the delayed RAM output registers took 0.22 ns later than in release 2.0 while the
# partitions' mean stayed. On release 2.0's placement the block's mean then came 0.15 ns later,
# and 0.26 ns on the default placement, so the block is budgeted again from its own mean rather
# than held to release 2.0's: its SDC counts every port from that mean, sign-off checks the ports
# at both corners, and the flat check both ends of the split. The mean is reported at each stage.
set mean_arrival_reference {}
set mean_arrival_window 0.05
set tree_root_delay_cells {}
set tree_root_delay_tolerance 0.02

# early RAM clocks
# A capture RAM's clock-to-output takes 5.13 to 5.44 ns at the slow corner, so its read failed by
# 0.017 ns at 6.06 ns with no wire in the path, its clock arriving 0.133 ns after its register's.
# Every capture RAM's clock arrives 0.4 ns ahead of its output registers', which leaves the read
# about 0.3 ns. The paths into the RAMs then need that much in hand, which their enables have once
# each comes from a register copy beside its RAM.
set ram_clock_early {u_capture.u_ram_* 0.4}

# Every stage from the tree on fails when a capture RAM's clock leads its output registers by less
# than 0.3 ns at the slow corner, which still leaves the read 0.15 ns.
set ram_clock_lead {u_capture.u_ram_* 0.3}
set ram_register_lead {}

# hold
# Every hold check gets 0.05 ns of margin in layout, and the capture RAMs and the partitions' pins
# 0.1 ns more than the SDC's 0.05 ns uncertainty.
set hold_margin 0.05
set ram_hold_uncertainty 0.15
set partition_hold_uncertainty 0.15

# global routing
# Each layer keeps back the share of its tracks that detailed routing never fills (flow/track_use.py
# on the routed DEF). Metal3 and Metal4 have 15 or 17 tracks in a gcell, of which a share of 0.1
# leaves 13 or 15 once rounded down (87 to 88%), while detailed routing filled 91 to 96% of them in
# the busiest 1% of gcells and up to 100% without a violation: 0.05 leaves 14 or 16 (93 to 94%).
# In the bands under the RAM pairs it filled 99% of Metal5 in the busiest 1% of gcells: 0. Metal2
# also carries pin access, and was filled up to 87%: 0.2. TopMetal1 keeps nothing back either: a
# gcell holds two or three of its tracks between the straps, 0.1 rounded that down to one or two,
# and detailed routing filled every track left between the straps.
set layer_adjustments {Metal2 0.2 Metal3 0.05 Metal4 0.05 Metal5 0.0 TopMetal1 0.0}
set global_route_setup_margin 0.1

# routed repair
set routed_setup_margin 0.1

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# decoupling
# Decap cells fill the free sites within 40 um of the clock root and in the three rows under each
# RAM's pins, where the clock and the RAMs draw their largest currents.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_root_cell u_root_mux_dsp.u_cell
set decap_root_radius 40.0
set decap_pin_band 11.34

# fill
# Decap cells placed after routing break Metal1 spacing, so the gaps left then take plain fill.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
