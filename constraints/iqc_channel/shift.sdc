# iqc_channel, scan shift mode

set period 40.0
set half_period [expr {$period / 2}]

# clk_scan
# In shift the top's root mux passes the scan clock to this partition's clk_dsp pin.
create_clock -name clk_scan -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Shift runs with test mode and scan enable both at 1, which opens every leaf clock gate and
# holds the RAM enables low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# reset
# The reset pin is held inactive while shifting. The reset mux passes the pin itself in test
# mode, so recovery and removal are timed in func only.
set_case_analysis 1 [get_ports rst_dsp_n]

# boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk_dsp]
set data_inputs [get_ports {adc_* band_* cfg_* coef_addr* coef_req coef_wdata* coef_write scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $data_inputs [get_ports {rst_dsp_n test_mode scan_en}]]
set_load 0.02 $data_outputs

# port budgets
source /opt/signoff/sdc.tcl
set scan_ports [at_mean_arrival clk_scan]
set_input_delay {*}$scan_ports -max $half_period $data_inputs
set_input_delay {*}$scan_ports -min 0.0 $data_inputs
set_output_delay {*}$scan_ports -max $half_period $data_outputs
set_output_delay {*}$scan_ports -min 0.0 $data_outputs
