# Slack of the paths that an ECO changes, at the slow and fast corners, on extracted parasitics
# The same script reads the level before and after the change, so the two reports compare line by
# line.

source flow/load.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
foreach name $corners { read_spef -corner $name $results/final_$name.spef }

set out [open $::env(ECO_PATHS_REPORT) w]
puts $out "# $results, mode $mode"

# endpoints that the change feeds
foreach pin $::env(ECO_ENDPOINTS) {
    foreach name $corners {
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -scenes $name]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            set start [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] startpoint]] : "-"}]
            puts $out "endpoint $pin $side $name $slack from $start"
        }
    }
}

# the new nets, where the level has them
set nets [get_nets -quiet eco_*]
if {[llength $nets]} {
    foreach name $corners {
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths -through $nets -path_delay $delay -scenes $name -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $out "through eco_* $side $name $slack"
        }
    }
    report_checks -through $nets -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} \
        -digits 3 > $::env(ECO_PATHS_REPORT).max
}
close $out
puts [exec cat $::env(ECO_PATHS_REPORT)]
