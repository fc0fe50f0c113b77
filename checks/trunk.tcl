# Clock arrival at every register and RAM, setup slack of every clock gate enable and the power of each
# workload window, in one mode at one corner

source checks/flat_load.tcl
set_cmd_units -time ns
set out [open $::env(CHECK_RESULT) w]

# sinks of the trunk
if {$::env(CHECK_ARRIVALS)} {
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock_pins -clock $clock] {
            set cell [get_cells -of_objects $pin]
            puts $out [join [list sink [get_name $clock] [get_full_name $pin] [get_property $cell ref_name] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
        }
    }
    foreach partition $partitions {
        set pin [get_pins $partition/clk_dsp]
        puts $out [join [list branch $partition [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
            [get_property $pin slew_max_rise]] \t]
    }
}

# clock periods
foreach clock [all_clocks] {
    puts $out [join [list period [get_name $clock] [get_property $clock period]] \t]
}

# setup slack of every clock gate's enable
if {$::env(CHECK_GATES)} {
    foreach pin [get_pins -hierarchical */GATE] {
        set cell [get_cells -of_objects $pin]
        if {![string match *lgcp* [get_property $cell ref_name]]} continue
        puts $out [join [list gate [get_full_name $cell] [get_property $pin slack_max]] \t]
    }
}

# power of each window
source checks/trunk_power.tcl
foreach window $::env(CHECK_WINDOWS) {
    window_power $window $::env(CHECK_ACTIVITY_DIR)/$window.activity $out $::env(CHECK_RAM_MASTERS)
}
close $out
