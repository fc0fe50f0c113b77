# mwanza_iqc, functional mode

# Every stage of the flow and the 165 MHz sign-off set CLK_DSP_PERIOD=6.06. The 150 MHz sign-off
# leaves it unset and takes 6.667 ns.
set dsp_period 6.667
if {[info exists ::env(CLK_DSP_PERIOD)]} {
    set dsp_period $::env(CLK_DSP_PERIOD)
}
set ring_period 40.0

# clk_dsp
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 1.0 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Scan shift and test mode are off in functional operation. With test_mode at 0 the root muxes
# pass clk_dsp and clk_ring, and clk_scan reaches no register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_ports [at_mean_arrival clk_dsp]
set ring_ports [at_mean_arrival clk_ring]

# ADC inputs
set_input_delay {*}$dsp_ports -max 2.4 [get_ports adc*]
set_input_delay {*}$dsp_ports -min 0.0 [get_ports adc*]

# beamformer outputs
set_output_delay {*}$dsp_ports -max 3.3 [get_ports bf*]
set_output_delay {*}$dsp_ports -min 0.0 [get_ports bf*]

# tone handshake
set_input_delay {*}$dsp_ports -max 3.0 [get_ports {tone_ack tone_sync}]
set_input_delay {*}$dsp_ports -min 0.0 [get_ports {tone_ack tone_sync}]
set_output_delay {*}$dsp_ports -max 3.0 [get_ports tone_req]
set_output_delay {*}$dsp_ports -min 0.0 [get_ports tone_req]

# register ring
set_input_delay {*}$ring_ports -max 16.0 [get_ports {ring_in*}]
set_input_delay {*}$ring_ports -min 0.0 [get_ports {ring_in*}]
set_output_delay {*}$ring_ports -max 16.0 [get_ports {ring_out*}]
set_output_delay {*}$ring_ports -min 0.0 [get_ports {ring_out*}]

# scan ports
# The scan pins are static in functional operation, but they are timed on the clock of their chain
# all the same. One nanosecond outside leaves the rest of the top's half period to the long wires
# out to the far partitions. Chain 19 holds the clk_ring domain.
set scan_budget 1.0
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend dsp_scan_in [get_ports "scan_in\[$chain\]"]
    lappend dsp_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dsp_ports -max $scan_budget $dsp_scan_in
set_input_delay {*}$dsp_ports -min 0.0 $dsp_scan_in
set_output_delay {*}$dsp_ports -max $scan_budget $dsp_scan_out
set_output_delay {*}$dsp_ports -min 0.0 $dsp_scan_out
set_input_delay {*}$ring_ports -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ring_ports -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_ports -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ring_ports -min 0.0 [get_ports {scan_out[19]}]

# resets
# Both resets are asynchronous and reach only two-flop synchronizers and the bypass muxes, here and
# in every partition. Assertion is bounded to a period of the domain's clock, of which the wire to
# a partition's pin gets half and the partition the other half, and hold has no meaning for them.
# Each reset pin arrives at its clock's edge, so that the bounds below have a start. rst_dsp_n also
# reaches the D pin of the RAM reset's synchronizer.
set_input_delay 0.0 -clock clk_dsp [get_ports rst_dsp_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n] -to [all_registers]
set_max_delay [expr {$dsp_period / 2}] -ignore_clock_latency -to [get_pins u_channel*/rst_dsp_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n] -to [all_registers]
set_false_path -hold -from [get_ports {rst_dsp_n rst_ring_n}]

# ring crossing
# clk_ring and clk_dsp are asynchronous. Every path between them ends on a synchronizer's first
# stage or on a held field that is sampled only after its request or acknowledge has passed the
# synchronizer, so each is bounded to one clk_dsp period and has no hold check.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
