# Small hierarchy for the check scripts' failure cases, functional mode

set dsp_period 6.667
if {[info exists ::env(CLK_DSP_PERIOD)]} {
    set dsp_period $::env(CLK_DSP_PERIOD)
}
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk_dsp 0.5 [get_ports tone_ack]
set_output_delay -clock clk_dsp 0.5 [get_ports tone_req]
