# Small hierarchy for the check scripts' failure cases, scan shift mode

create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_dsp_n]
set_input_delay -clock clk_scan 0.5 [get_ports tone_ack]
set_output_delay -clock clk_scan 0.5 [get_ports tone_req]
