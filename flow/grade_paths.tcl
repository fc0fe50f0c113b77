# Endpoints within a margin of failing, one line each, for the grade's classing (flow/grade_classes.py)

# A level is read as its final timing reads it. The flat block is read by the flat check's own
# loader, one corner a session.
if {$::env(GRADE_VIEW) eq "flat"} {
    source checks/flat_load.tcl
    set checks [list setup $corner hold $corner]
    set scene_option {}
} else {
    source flow/load.tcl
    read_db $results/final.odb
    set ::clock_tree_built 1
    source flow/constraints.tcl
    foreach name $corners { read_spef -corner $name $results/final_$name.spef }
    set checks {setup slow hold fast}
}
set margin $::env(GRADE_MARGIN)
set out [open $::env(GRADE_OUT) w]
puts $out "# view\t$::env(GRADE_VIEW_NAME)\tperiod\t[get_property [get_clocks clk_dsp] period]"

proc pin_owner {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 0 || [get_full_name [lindex $cells 0]] eq ""} { return "port" }
    return [get_property [lindex $cells 0] ref_name]
}

# clock arrival at the register or RAM that launches a path, late for setup and early for hold
proc launch_clock_arrival {pin side} {
    if {[pin_owner $pin] eq "port"} { return "" }
    set cells [get_cells -quiet -of_objects $pin]
    foreach clock_pin [get_pins -of_objects [lindex $cells 0]] {
        if {[get_property $clock_pin is_register_clock]} {
            return [get_property $clock_pin [expr {$side eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
        }
    }
    return ""
}

foreach {side name} $checks {
    set flag [expr {$side eq "setup" ? "max" : "min"}]
    if {$::env(GRADE_VIEW) ne "flat"} { set scene_option [list -scenes $name] }
    set paths [find_timing_paths -path_delay $flag {*}$scene_option -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]

    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]

        # cell stages
        # Each stage is the instance, its master and the delay from the previous point to its
        # output, so a stage's delay holds the wire into it.
        set stages {}
        set previous ""
        set clock_arrival [launch_clock_arrival $start $side]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous eq "" && $clock_arrival ne ""} {
                set cell [lindex [get_cells -of_objects $pin] 0]
                lappend stages "[get_full_name $cell]|[get_property $cell ref_name]|[format %.3f [expr {$arrival - $clock_arrival}]]"
                set previous $arrival
                continue
            }
            # A partition pin of the flat block is no stage, and the wire through it stays with the next one.
            set cells [get_cells -quiet -of_objects $pin]
            if {[llength $cells] && [get_property [lindex $cells 0] is_hierarchical]} continue
            if {$previous ne "" && [get_property $pin direction] eq "output" && [llength $cells]} {
                lappend stages "[get_full_name [lindex $cells 0]]|[get_property [lindex $cells 0] ref_name]|[format %.3f [expr {$arrival - $previous}]]"
            }
            if {[get_property $pin direction] eq "output" || $previous eq ""} { set previous $arrival }
        }
        puts $out [join [list $side $name [format %.4f [get_property $path slack]] \
            [get_full_name $start] [pin_owner $start] [get_full_name $end] [pin_owner $end] \
            [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [join $stages ";"]] "\t"]
    }
}
close $out
