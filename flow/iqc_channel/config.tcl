# iqc_channel settings by stage

# floorplan
# The outline is sized for 62% utilization once scan, the clock tree and repair are in. Those
# last two add about 15% to the area of the scan netlist.
set target_utilization 0.62
set layout_growth 0.15
set core_margin_x 3.84
set core_margin_y 3.78

# coefficient RAMs
# Both RAMs stand in the north-east corner with their pins down. A band of rows above the upper
# RAM lets the north pins over it reach the logic, and the rows between the two RAMs hold the
# registers at the upper RAM's pins.
set ram_top_band 18.9
set ram_gap 56.7
set ram_halo_x 4.8
set ram_halo_y 3.78

# pins
# adc_* enter on the south edge under the ingress logic. The north edge carries the samples out
# to the west of the clock pin and the control, scan and coefficient ports over the RAMs to the east.
set pin_layer Metal4
set south_pins {adc_i* adc_q*}
set north_west_pins {out_i* out_q* out_valid raw_i* raw_q* raw_valid cfg_* band_*}
set north_east_pins {rst_dsp_n test_mode scan_en scan_in* scan_out* coef_req coef_write coef_addr* coef_wdata* coef_ack coef_rdata*}
set clock_pin clk_dsp
set pin_edge_clearance 9.6
set clock_pin_clearance 4.8
set south_pin_pitch 4.8

# power grid
set tm1_strap_width 4.0
set tm1_strap_pitch 50.0
set ram_strap_width 2.0
set ram_strap_pitch 20.0

# placement
set place_density 0.66

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# scan
# Chains by the clock root of their flops
set scan_chains_of {clk_dsp {0 1 2 3}}
