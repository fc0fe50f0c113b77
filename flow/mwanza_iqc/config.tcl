# mwanza_iqc settings by stage

# floorplan
# The strip above the partitions is sized for 60% utilization of the top's own cells after scan,
# clock tree and repair, but never lower than the stacked capture RAMs with a band of rows under,
# between and over them.
set strip_utilization 0.60
set layout_growth 0.15
set strip_band_min 40.0

# A band of rows under the partitions takes the ADC ports' buffers, so each stands between its
# pin on the die edge and the partition's pin.
set port_band 11.34

# capture RAMs
# Each channel's pair stands over its partition, against the side that leaves the west end free
# for the ring node and the register file, the middle between the inner pairs for the root,
# gate_ctrl and calibration, and the east end for the last egress. Both RAMs have their pins down.
set pair_side {east west east west}
set ram_halo_x 4.8
set ram_halo_y 3.78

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
set tm1_strap_width 4.0
set tm1_strap_pitch 50.0
set tm2_strap_width 4.0
set tm2_strap_pitch 30.0
set ram_strap_width 2.0
set ram_strap_pitch 20.0

# placement
set place_density 0.62

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# scan
# Chains 0 to 15 run through the partitions. The top's own flops make chains 16 to 18 on clk_dsp
# and chain 19 on clk_ring.
set scan_chains_of {clk_dsp {16 17 18} clk_ring {19}}
