# What the block's slow timing model takes as the minimum period of each clock, and why
#
# The block is read as flow/block_views.tcl reads it for the slow func model. We then list the
# worst setup path, the minimum period that the timer finds with and without port paths, and the
# model's minimum_period as written, again with no setup uncertainty and again with no derates.

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
source flow/block.tcl
set out $::env(MODEL_OUT)
file mkdir $out

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${ram_master}_slow_1p08V_125C.lib
read_verilog $::env(MODEL_TOP_NETLIST)
read_verilog $::env(MODEL_PARTITION_NETLIST)
link_design -hier mwanza_iqc
read_spef $::env(MODEL_TOP_SPEF)
foreach partition [get_cells -filter "ref_name == iqc_channel" *] {
    read_spef -path [get_full_name $partition] $::env(MODEL_PARTITION_SPEF)
}

# constraints without driving cells, as for the model
set file [open $::env(MODEL_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$} $constraints {} constraints
set file [open $out/func.sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $out/func.sdc
set_propagated_clock [all_clocks]

set report [open $out/min_period.txt w]

proc model_periods {name} {
    write_timing_model -library_name $name $::out/$name.lib
    set file [open $::out/$name.lib]
    set text [read $file]
    close $file
    return [regexp -all -inline {related_pin : "\w+";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("[0-9.]+"\)} $text]
}

proc worst_setup {} {
    with_output_to_variable text { report_worst_slack -max -digits 4 }
    return [lindex $text end]
}

proc note {line} {
    puts $::report $line
    puts $line
}

# worst path
report_checks -path_delay max -group_path_count 1 -format full -digits 4 > $out/worst_setup.txt
note "worst setup slack [worst_setup]"
foreach clock {clk_dsp clk_ring} {
    set period [get_property [get_clocks $clock] period]
    set registers [sta::find_clk_min_period [get_clocks $clock] 0]
    set with_ports [sta::find_clk_min_period [get_clocks $clock] 1]
    note "$clock period $period, minimum [format %.5f [expr {$registers * 1e9}]], with port paths [format %.5f [expr {$with_ports * 1e9}]]"
}

# the model as written, and without the setup uncertainty or the derates
foreach line [model_periods as_written] { note "as written: [regsub -all {\s+} $line { }]" }
set_clock_uncertainty -setup 0 [get_clocks clk_dsp]
foreach line [model_periods no_uncertainty] { note "clk_dsp setup uncertainty 0: [regsub -all {\s+} $line { }]" }
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]
foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late 1.0 -$type
}
note "worst setup slack without derates [worst_setup]"
foreach line [model_periods no_derates] { note "without derates: [regsub -all {\s+} $line { }]" }
close $report
