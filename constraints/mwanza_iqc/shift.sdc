# mwanza_iqc, scan shift mode

set period 40.0
set half_period [expr {$period / 2}]

# clk_scan
# In shift both root muxes select clk_scan, so it drives the clk_dsp and the clk_ring trees.
create_clock -name clk_scan -period $period [get_ports clk_scan]
set_clock_uncertainty -setup 0.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Shift runs with test mode and scan enable both at 1, which turns the root muxes to clk_scan,
# opens every regional and leaf clock gate and holds the RAM enables low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# resets
# Both reset pins are held inactive while shifting. The reset muxes pass the pins themselves in
# test mode, so recovery and removal are timed in func only.
set_case_analysis 1 [get_ports rst_dsp_n]
set_case_analysis 1 [get_ports rst_ring_n]

# boundary
set data_inputs [get_ports {adc* tone_ack tone_sync ring_in* scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 $data_outputs

# port budgets
# The tester owns every pin in shift, so each gets half the scan period.
source /opt/signoff/sdc.tcl
set scan_ports [at_mean_arrival clk_scan]
set_input_delay {*}$scan_ports -max $half_period $data_inputs
set_input_delay {*}$scan_ports -min 0.0 $data_inputs
set_output_delay {*}$scan_ports -max $half_period $data_outputs
set_output_delay {*}$scan_ports -min 0.0 $data_outputs

# pass-through ports
# The ADC and scan pins run straight between a port and a partition pin, and the partition takes
# half the scan period at its pin, so the outside gets 15 ns and the top's wires the rest.
set through_budget 15.0
set_input_delay {*}$scan_ports -max $through_budget [get_ports {adc* scan_in*}]
set_output_delay {*}$scan_ports -max $through_budget [get_ports scan_out*]

# tree crossing
# In shift both trees run on clk_scan with different insertion delays. The only paths between them
# are the ring crossing's functional paths into D pins, and every flop on them is a scan flop whose
# SCE follows scan_en, held at 1 here (flow/check_floorplan.py holds every flop to that), so none of
# those D pins is ever loaded and their hold checks are cut. No scan chain crosses between the trees.
set ring_tree [get_cells {u_reset_sync_ring.* u_ring_if.u_node.* u_ring_if.u_acknowledge_sync.* u_ring_if.u_ready_sync.*}]
set ring_names [lmap cell $ring_tree { get_full_name $cell }]
set dsp_tree {}
foreach cell [all_registers] {
    if {[get_full_name $cell] ni $ring_names} { lappend dsp_tree $cell }
}
set_false_path -hold -from $ring_tree -to $dsp_tree
set_false_path -hold -from $dsp_tree -to $ring_tree
