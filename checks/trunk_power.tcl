# Power of one workload window: the top's standard cells, each partition's, and the RAMs of each

proc window_power {window activity_file out ram_masters} {
    set activity {}
    set file [open $activity_file]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name density duty
        dict set activity $name [list $density $duty]
    }
    close $file

    # Every net gets the toggle density and duty of the same net in the workload, on all its leaf
    # pins. A pin on a net that the workload does not name keeps what the timer spreads to it.
    foreach net [get_nets -hierarchical *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $activity $name]} continue
        set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
        if {[llength $pins] == 0} continue
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pins -density $density -duty $duty
    }

    set annotated 0
    set pins 0
    set sums {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        foreach pin [get_pins -quiet -of_objects $cell] {
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
        }
        set region top
        regexp {^(u_channel\d)/} [get_full_name $cell] -> region
        if {[get_property $cell ref_name] in $ram_masters} { set region ram:$region }
        if {![dict exists $sums $region]} { dict set sums $region {0 0 0 0} }
        set power [sta::instance_power $cell [sta::cmd_scene]]
        dict set sums $region [lmap sum [dict get $sums $region] part $power { expr {$sum + $part} }]
    }
    puts $out [join [list annotated $window $annotated $pins] \t]
    dict for {region power} $sums {
        puts $out [join [list power $window $region {*}$power] \t]
    }
}
