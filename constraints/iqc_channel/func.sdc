# iqc_channel, functional mode

# Every stage of the flow and the 165 MHz sign-off set CLK_DSP_PERIOD=6.06. The 150 MHz sign-off
# leaves it unset and takes 6.667 ns.
set period 6.667
if {[info exists ::env(CLK_DSP_PERIOD)]} {
    set period $::env(CLK_DSP_PERIOD)
}
set half_period [expr {$period / 2}]

# clk_dsp
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Scan shift and test mode are off in functional operation, so both pins are held at 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
# The timing views are written without the clock's driving cell, which would otherwise enter every
# arc of the model and hide hold at the top.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk_dsp]
}
set data_inputs [get_ports {adc_* band_* cfg_* coef_addr* coef_req coef_wdata* coef_write scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $data_inputs [get_ports {rst_dsp_n test_mode scan_en}]]
set_load 0.02 $data_outputs

# port budgets
# Every data port is a flop at this level and at the top, so each side gets half the period.
source /opt/signoff/sdc.tcl
set dsp_ports [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_ports -max $half_period $data_inputs
set_input_delay {*}$dsp_ports -min 0.0 $data_inputs
set_output_delay {*}$dsp_ports -max $half_period $data_outputs
set_output_delay {*}$dsp_ports -min 0.0 $data_outputs

# reset
# rst_dsp_n is asynchronous and only reaches the two-flop synchronizer and its bypass mux. Its
# assertion is bounded to this level's half of the period, and hold has no meaning for it.
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_dsp_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_dsp_n]
