# Clock arrival at every clk_dsp register and RAM, and the standard-cell power of each workload window

source checks/flat_load.tcl
set out [open $::env(CHECK_RESULT) w]

# sinks of the trunk
foreach pin [all_registers -clock_pins -clock clk_dsp] {
    set cell [get_cells -of_objects $pin]
    puts $out "sink\t[get_full_name $pin]\t[get_property $cell ref_name]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}

# branch to each partition pin
foreach partition $partitions {
    set pin [get_pins $partition/clk_dsp]
    puts $out "branch\t$partition\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]\t[get_property $pin slew_max_rise]"
}
close $out

# power of each window
# Each activity file gives the toggle density and duty of register outputs, clock gate outputs and
# input ports, which the timer spreads through the logic between them.
foreach window $::env(CHECK_WINDOWS) {
    set activity {}
    set file [open $::env(CHECK_ACTIVITY_DIR)/$window.activity]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] kind name density duty
        dict set activity $kind $name [list $density $duty]
    }
    close $file

    set cells [dict get $activity cell]
    set annotated 0
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        if {![dict exists $cells $name]} continue
        lassign [dict get $cells $name] density duty
        set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -density $density -duty $duty
        incr annotated
    }
    set ports [dict get $activity port]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![dict exists $ports $name]} continue
        lassign [dict get $ports $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    puts "window $window: $annotated of [dict size $cells] cells annotated"
    report_power -format json > $::env(CHECK_ACTIVITY_DIR)/$window.power.json
}
