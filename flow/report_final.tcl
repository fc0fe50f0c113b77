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

# RAM clocks
# Each RAM's clock arrival against the mean arrival at the registers that take its read data, both
# late, at each corner, and the worst setup and hold slack into the RAM's pins and out of it.
source flow/tree_budgets.tcl
proc worst_slack_of {side scene args} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return none }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

if {$mode eq "func"} {
    set rams [open $report.rams w]
    puts $rams "ram\tcorner\tram_clock\tregister_clock\tearly\tsetup_in\thold_in\tsetup_out\thold_out"
    foreach name $corners {
        foreach item [ram_clock_leads $name] {
            lassign $item ram ram_clock register_clock
            set inputs [get_pins -of_objects [get_cells $ram] -filter "direction == input && name != A_CLK"]
            puts $rams [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $ram $name $ram_clock $register_clock \
                [expr {$register_clock - $ram_clock}] [worst_slack_of max $name -to $inputs] [worst_slack_of min $name -to $inputs] \
                [worst_slack_of max $name -from [get_cells $ram]] [worst_slack_of min $name -from [get_cells $ram]]]
        }
    }
    close $rams
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $report.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report.min
puts $limits
puts $setup_text
puts [exec cat $report.summary]
