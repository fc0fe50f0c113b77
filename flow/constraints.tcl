# Constraints of one mode, the corners' extraction rules, and the margins that repair adds

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }

# Repair on the top times shift beside func (below), so func gets a mode of its own.
set repair_modes [expr {[info exists repair_stage] && $block_top && $mode eq "func"}]
if {$repair_modes} { set_mode func }
read_sdc constraints/$level/$mode.sdc
set_wire_values
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The kit's extraction rules are nominal. The slow corner takes 1.12 times their capacitance and the
# fast corner 0.88 times, as sign-off does, from copies beside the results.
set rc_rules_slow $results/rc_slow.rules
set rc_rules_fast $results/rc_fast.rules
exec python3 flow/scale_rules.py $rc_rules 1.12 $rc_rules_slow
exec python3 flow/scale_rules.py $rc_rules 0.88 $rc_rules_fast

# extraction for timing
# The timer takes an extraction only from a SPEF, so every extraction that a stage times on is
# written out and read back before any budget or report rests on it. Without that the top's mean
# clock arrival read 1.79 ns against 2.39 ns extracted.
proc extract_for_timing {rules spef args} {
    check_cut_resistances
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef {*}$args $spef
}

# A pin's early and late arrival of one clock in one scene
proc clock_arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

# Everything below holds only in stages that repair. Reports read the SDC as sign-off does.
if {![info exists repair_stage]} return

# slew in repair
# Where a level sets repair_max_slew, design repair holds that on every pin, below the SDC's limit,
# so that the limit still holds on sign-off's extraction.
if {[llength $repair_max_slew]} {
    set_max_transition $repair_max_slew [current_design]
}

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
if {$block_top} {
    set_clock_uncertainty -hold $partition_hold_uncertainty [get_pins -quiet u_channel*/clk_dsp]
}

# late end at the partitions' pins
# A stage sets the budget behind the tree once its wires have parasitics. Without them the mean
# arrival at the top read 1.45 ns against 1.86 ns on placed wires and 2.02 ns extracted. Each
# partition's pins may be reached up to half a period after its own mean. The ports count from the
# top's registers, whose mean came 0.15 to 0.25 ns after the partitions' once the strip's tree
# followed their latest clock tree path, while the block counts them from a register near the mean
# of every register, partitions' included. Flat timing put that 0.16 ns before the top's mean with
# the means 0.25 ns apart, so the budget grows by half the gap between the means. A partition's timing view adds its setup time to the
# budget, which is negative where the register behind a pin is clocked late (0.6 ns at the ADC
# pins), so each pin's budget is first read back and then cut by it.
proc budget_partition_inputs {} {
    global block_top mode corners early_scenes partition_input_margin
    if {!$block_top || $mode ne "func"} return
    set scene [lindex $corners 0]
    set half [expr {[get_property [get_clocks clk_dsp] period] / 2}]
    set times [partition_clock_times $scene clk_dsp $scene]
    set gap [expr {max(0.0, [mean_clock_arrival clk_dsp $scene] - [partitions_mean $times]) / 2}]
    set budgets {}
    set pins {}
    dict for {clock_pin time} $times {
        set budget [expr {[lindex $time 2] + $half + $gap - $partition_input_margin}]
        foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
            # The clock, the reset and the static test inputs carry no budget.
            if {[regexp {/(clk_dsp|rst_dsp_n|test_mode|scan_en)$} [get_full_name $pin]]} continue
            set_max_delay $budget -ignore_clock_latency -from [all_inputs] -to $pin
            dict set budgets [get_full_name $pin] [list $budget $pin]
            lappend pins $pin
        }
    }

    # One search gives the worst path into every pin, whose required time shows the setup credit.
    set cut 0
    set paths [find_timing_paths -from [all_inputs] -to $pins -path_delay max -scenes $scene \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach path $paths {
        lassign [dict get $budgets [get_full_name [get_property $path endpoint]]] budget pin
        set credit [expr {[get_property $path required] - $budget}]
        if {$credit > 0.0005} {
            set_max_delay [expr {$budget - $credit}] -ignore_clock_latency -from [all_inputs] -to $pin
            incr cut
        }
    }
    puts [format "partition inputs: half a period after each partition's mean and %.3f ns, %d pins cut by their setup time" [expr {$gap - $partition_input_margin}] $cut]
    if {[info exists early_scenes]} { time_early_scenes [dict create $scene $times] }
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

# early end at the partitions' pins
# A partition's own hold repair took every input to change no earlier than the mean clock arrival
# of its registers, which its timing view cannot show: a hold arc asks a pin to hold only past the
# clock at the register behind it, less the delay in between, which comes well before the mean.
# The mean is a time at one corner, which no constraint of a mode that holds both corners can
# give, so each mode and corner gets a scene of its own that times hold at the partitions' pins
# alone. There each partition's clock pin stands ideal at its registers' mean, and its hold arcs
# count nothing.
if {$repair_modes && [info exists ::clock_tree_built] && $::clock_tree_built && ![info exists early_scenes]} {
    set top_cells [get_cells -quiet -hierarchical * -filter "is_memory == 1 || is_clock_gate == 1"]
    foreach cell [all_registers] {
        if {[get_property $cell ref_name] ne "iqc_channel"} { lappend top_cells $cell }
    }
    foreach base {func shift} {
        foreach name $corners {
            set early_mode ${base}_early_$name
            set_mode $early_mode
            define_scene ${name}_${base}_early -mode $early_mode -liberty [list \
                $platform/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib \
                $sram_dir/lib/${ram_master}_[dict get $ram_corners $name].lib \
                $::env(PARTITION_RESULTS)/iqc_channel_$name.lib]
            read_sdc -mode $early_mode constraints/$level/$base.sdc
            set_mode $early_mode
            set_false_path -setup -to [get_cells u_channel*]
            set_false_path -to $top_cells
            set_false_path -to [all_outputs]
            set_timing_derate -early -cell_check 0.0 [get_cells u_channel*]
            # Repair holds the mean with its own hold margin alone. The ADC paths had about 0.1 ns
            # between their early end at the fast corner and their late end at the slow corner at
            # 6.06 ns, which the partitions' larger margin would overrun.
            set_clock_uncertainty -hold 0.0 [get_pins u_channel*/clk_dsp]
            lappend early_scenes $name $base
        }
    }
    set_mode func
}

# A partition's mean clock arrival behind its clock pin at one corner, which its views stage writes.
# The midpoint of the shortest and longest clock tree path of its timing view came 0.05 to 0.08 ns
# after it, which padded the ADC paths for hold until they missed the late end.
proc partition_latency {name} {
    global partition_latencies
    if {![info exists partition_latencies] || ![dict exists $partition_latencies $name]} {
        set file [open $::env(PARTITION_RESULTS)/iqc_channel_$name.mean]
        set value [string trim [read $file]]
        close $file
        if {![string is double -strict $value]} { error "iqc_channel_$name.mean holds no time: $value" }
        dict set partition_latencies $name $value
    }
    dict get $partition_latencies $name
}

# Each partition's clock pin in one scene: its early and middle arrival, and its registers' mean.
proc partition_clock_times {scene clock corner} {
    set times {}
    foreach pin [get_pins u_channel*/clk_dsp] {
        lassign [clock_arrival $pin $scene $clock] early late
        set middle [expr {($early + $late) / 2}]
        dict set times $pin [list $early $middle [expr {$middle + [partition_latency $corner]}]]
    }
    return $times
}

proc partitions_mean {times} {
    expr {[tcl::mathop::+ {*}[lmap {pin time} $times { lindex $time 2 }]] / [dict size $times]}
}

# At the top the partitions are macros, which mean_clock_arrival leaves out, so the ports count
# from the top's registers alone, 0.17 ns after the block's mean in func at the slow corner. In
# the scenes above they start from the block's mean instead, taken as the partitions' or the top's,
# whichever is earlier, at the early arrival of a register there, which falls short of its mean
# by the same share as at the partitions' clock pins.
proc time_early_scenes {known_times} {
    global early_scenes
    foreach {name base} $early_scenes {
        set clock [expr {$base eq "func" ? "clk_dsp" : "clk_scan"}]
        set scene [expr {$base eq "func" ? $name : "${name}_shift"}]
        set_mode $base
        if {[dict exists $known_times $scene]} {
            set times [dict get $known_times $scene]
        } else {
            set times [partition_clock_times $scene $clock $name]
        }
        set early_sum 0.0
        set middle_sum 0.0
        dict for {pin time} $times {
            lassign $time early middle
            set early_sum [expr {$early_sum + $early}]
            set middle_sum [expr {$middle_sum + $middle}]
        }
        set block_mean [expr {min([partitions_mean $times], [mean_clock_arrival $clock $scene])}]
        set launch [expr {$block_mean * $early_sum / $middle_sum}]

        set_mode ${base}_early_$name
        dict for {pin time} $times {
            set_clock_latency [lindex $time 2] $pin
        }
        set_input_delay -min $launch -clock $clock -add_delay [all_inputs -no_clocks]
        puts [format "partition inputs, %s %s: ports from %.3f ns, partitions' mean %s" $base $name $launch \
            [join [lmap time [dict values $times] { format %.3f [lindex $time 2] }] " "]]
    }
    set_mode func
}
