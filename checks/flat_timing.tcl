# Setup and hold of the flat design, and the share of the period used on each side of every partition pin

source checks/flat_load.tcl
set out [open $::env(CHECK_RESULT) w]

# slack
foreach {name command} {
    setup_wns {report_worst_slack -max -digits 4}
    setup_tns {report_tns -max -digits 4}
    hold_wns {report_worst_slack -min -digits 4}
    hold_tns {report_tns -min -digits 4}
} {
    with_output_to_variable text $command
    puts $out "$name\t[lindex $text end]"
}
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(CHECK_RESULT).max
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(CHECK_RESULT).min

# failing endpoints
foreach {side flag} {setup max hold min} {
    set paths [find_timing_paths -path_delay $flag -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        puts $out "failing\t$side\t$slack\t[get_full_name [get_property $path endpoint]]"
    }
}

# mean clock arrival of each partition's registers
# RAMs are left out, as they are in the port budgets of the constraints.
set clock [expr {$mode eq "func" ? "clk_dsp" : "clk_scan"}]
set period [get_property [get_clocks $clock] period]
puts $out "period\t$period"
foreach partition $partitions {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![string match $partition/* [get_full_name $pin]]} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        incr count
    }
    puts $out "mean\t$partition\t$count\t[expr {$count ? $sum / $count : "none"}]"
}

# partition pins
# The clock, the reset and the static test inputs carry no budget.
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[regexp {^(clk_dsp|rst_dsp_n|test_mode|scan_en)$} $port]} continue
        puts $out "pin\t$partition\t$port\t[get_property $pin direction]\t[get_property $pin arrival_max]\t[get_property $pin arrival_min]"
    }
}
close $out
