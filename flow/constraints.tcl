# Constraints of one mode, the corners' extraction rules, and the margins that repair adds

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }

# Repair on the top times shift beside func (below), so func gets a mode of its own.
set repair_modes [expr {[info exists repair_stage] && $level eq "mwanza_iqc" && $mode eq "func"}]
if {$repair_modes} { set_mode func }
read_sdc constraints/$level/$mode.sdc
source $platform/setRC.tcl
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The kit's extraction rules are nominal. The slow corner takes 1.12 times their capacitance and the
# fast corner 0.88 times, as sign-off does, from copies beside the results.
set rc_rules_slow $results/rc_slow.rules
set rc_rules_fast $results/rc_fast.rules
exec python3 flow/scale_rules.py $rc_rules 1.12 $rc_rules_slow
exec python3 flow/scale_rules.py $rc_rules 0.88 $rc_rules_fast

# Everything below holds only in stages that repair. Reports read the SDC as sign-off does.
if {![info exists repair_stage]} return

# scan paths
# Repair leaves scan_en free, so the scan paths are timed and get hold repair for shift as well.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

# RAM hold
# Repair works on hold into the RAMs against a larger uncertainty than the SDC's. The RAM's hold
# tables at the slow corner are steep in the clock's slew, and extraction moves its clock pin
# more than a flop's.
set ram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter "ref_name == $ram_master"] -filter "name == A_CLK"]
if {[llength $ram_clock_pins] > 0} {
    set_clock_uncertainty -hold $ram_hold_uncertainty $ram_clock_pins
}

# partition pins
# A partition counts its input pins from the mean clock arrival of its own registers and takes
# half the period after it, so the top's side of a path from a port to a partition pin gets the
# other half. The partition's timing view checks only against the whole period, so the flow holds
# those paths to their half, and pads hold into the partitions' pins by the RAMs' margin.
if {$level eq "mwanza_iqc"} {
    set partition_inputs [get_pins -quiet -of_objects [get_cells -quiet u_channel*] -filter "direction == input"]
    set_clock_uncertainty -hold $partition_hold_uncertainty [get_pins -quiet u_channel*/clk_dsp]
}

# A stage sets the budget behind the tree once its wires have parasitics. Without them the mean
# arrival at the top read 1.45 ns against 1.86 ns on placed wires and 2.02 ns extracted, while the
# port's own delay counts from a register's arrival with its wires, so every port path to a
# partition pin missed by that much.
proc budget_partition_inputs {} {
    global level mode corners partition_inputs
    if {$level ne "mwanza_iqc" || $mode ne "func"} return
    set budget [expr {[mean_clock_arrival clk_dsp [lindex $corners 0]] + [get_property [get_clocks clk_dsp] period] / 2}]
    set_max_delay $budget -ignore_clock_latency -from [all_inputs] -to $partition_inputs
    puts [format "partition inputs: %.3f ns from the clock edge" $budget]
}

# shift as a second mode
# Hold at the top's ports and the partitions' pins also depends on how clk_scan reaches the trees,
# so repair times shift at both corners too, with the same margin at the partitions' pins. Func
# stays the mode of commands.
if {$repair_modes} {
    if {![info exists shift_scenes]} {
        set_mode shift
        foreach name $corners {
            lappend shift_scenes [define_scene ${name}_shift -mode shift -liberty [list \
                $platform/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib \
                $sram_dir/lib/${ram_master}_[dict get $ram_corners $name].lib \
                $::env(PARTITION_RESULTS)/iqc_channel_$name.lib]]
        }
        set_mode func
    }
    read_sdc -mode shift constraints/$level/shift.sdc
    set_mode shift
    set_clock_uncertainty -hold $partition_hold_uncertainty [get_pins -quiet u_channel*/clk_dsp]
    set_mode func
}
