# Timing of the routed level at the slow and fast corners in one mode, on extracted parasitics,
# with the supply and wiring checks of the final database

source flow/load.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
foreach name $corners { read_spef -corner $name $results/final_$name.spef }

set report $results/reports/6_final_$mode
file mkdir [file dirname $report]
set summary [open $report.summary w]

# slack by corner
foreach name $corners {
    foreach {side flag} {setup -max hold -min} {
        set paths [find_timing_paths -path_delay [string range $flag 1 end] -scenes $name -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $summary "slack $side $mode $name $slack"
    }
}
puts $summary "tns setup $mode [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "tns hold $mode [sta::format_time [sta::total_negative_slack_cmd min] 3]"

# limits and unconstrained ends
set limits [report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts $summary "limit_violations [regexp -all -line {VIOLATED} $limits]"
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
puts $summary "unconstrained_endpoints [regexp -all -line {^\s+\S+} $setup_text]"

# supplies and wiring
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
puts $summary "unconnected_supply_pins $unconnected"
foreach supply {VDD VSS} {
    puts $summary "grid_faults $supply [catch {check_power_grid -net $supply}]"
}
puts $summary "placement_faults [catch {check_placement -verbose}]"
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts $summary "unrouted_nets [llength $unrouted] [lrange $unrouted 0 4]"
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $report.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report.min
puts $limits
puts $setup_text
puts [exec cat $report.summary]
