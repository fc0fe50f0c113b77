# Data slews of a routed level at the slow corner in func, with the worst pins and their drivers

source flow/load.tcl
set report $results/reports/slew.txt
file mkdir [file dirname $report]
file delete $report

if {$corners ne "slow"} { error "slew report: the slow corner alone is timed, not $corners" }
set database $results/final.odb
set parasitics $results/final_slow.spef
set layout $results/final.def
foreach file [list $database $parasitics $layout] {
    if {![file isfile $file]} { error "slew report: $file is missing" }
}

read_db $database
set ::clock_tree_built 1
source flow/constraints.tcl
if {$mode ne "func"} { error "slew report: func mode only, not $mode" }
read_spef $parasitics

# scene and libraries
# One corner makes one scene, which must hold the slow libraries (and the partition's slow view at
# the top) and nothing else.
set scenes [sta::scenes]
if {[llength $scenes] != 1} { error "slew report: [llength $scenes] scenes, one expected" }
set scene [lindex $scenes 0]
set wanted [list sg13g2_stdcell_[dict get $cell_corners slow] ${ram_master}_[dict get $ram_corners slow]]
if {$block_top} { lappend wanted iqc_channel }
set libraries [lsort [lmap library [get_libs *] { get_name $library }]]
foreach name $wanted {
    if {[lsearch -glob $libraries $name*] < 0} { error "slew report: no library $name* in the scene ($libraries)" }
}
foreach name $libraries {
    if {[regexp {typ|fast} $name]} { error "slew report: library $name is not the slow corner's" }
}

# extraction
# Every driver with a load must have its parasitics. Open outputs, such as the spare cells' and
# the capture RAMs' unused data bits, have none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "slew report: parasitic annotation not understood:\n$text"
}
if {$partial > 0} { error "slew report: $partial drivers partly annotated from $parasitics" }
set loaded_open 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr loaded_open }
}
if {$loaded_open > 0} { error "slew report: $loaded_open drivers with loads have no parasitics in $parasitics" }

# data pins
set thresholds {0.5 1.0}
set data_pins {}
set clock_pins 0
set open_pins 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[$pin net] eq "NULL"} { incr open_pins; continue }
    if {[sta::is_clock $pin]} { incr clock_pins; continue }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "slew report: no slew at [get_full_name $pin] ($slew)" }
    lappend data_pins [list $pin $slew]
}
if {[llength $data_pins] == 0} { error "slew report: no data pins found" }
set data_pins [lsort -real -decreasing -index 1 $data_pins]

# the net of a pin, with its driver, load in fF and fanout
proc net_of {pin} {
    global scene
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    set load [expr {[sta::Net_capacitance $net $scene max] * 1e15}]
    if {[llength $drivers] == 1} {
        set driver [lindex $drivers 0]
        set inst [get_cells -of_objects $driver]
        set input_slew 0.0
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {[llength [get_timing_edges -from $input -to $driver]] == 0} continue
            set input_slew [expr {max($input_slew, [get_property $input slew_max])}]
        }
        return [list [get_full_name $net] [get_full_name $inst] [get_property $inst ref_name] \
            [get_property $driver lib_pin_name] $load $loads [format %.3f $input_slew]]
    }
    if {[llength $ports] == 1} {
        return [list [get_full_name $net] [get_full_name $ports] port - $load $loads -]
    }
    error "slew report: net [get_full_name $net] of [get_full_name $pin] has no single driver"
}

# counts
set out [open $report w]
puts $out "level $level"
puts $out [format "corner slow, mode func, clk_dsp %.3f ns" [get_property [get_clocks clk_dsp] period]]
puts $out "layout $layout sha256 [lindex [exec sha256sum $layout] 0]"
puts $out "database $database sha256 [lindex [exec sha256sum $database] 0]"
puts $out "parasitics $parasitics"
puts $out "data_pins [llength $data_pins]"
puts $out "clock_pins $clock_pins"
puts $out "open_pins $open_pins"
foreach limit $thresholds {
    set nets {}
    set count 0
    foreach item $data_pins {
        if {[lindex $item 1] <= $limit} break
        incr count
        dict set nets [get_full_name [get_nets -of_objects [lindex $item 0]]] 1
    }
    puts $out [format "over %.1f ns: %d pins on %d nets" $limit $count [dict size $nets]]
}
lassign [lindex $data_pins 0] pin slew
puts $out [format "largest %.3f ns at %s" $slew [get_full_name $pin]]

# worst ten
puts $out ""
puts $out [join {pin cell slew_ns driver driver_cell driver_pin load_fF fanout driver_input_slew_ns setup_slack_ns net} "\t"]
foreach item [lrange $data_pins 0 9] {
    lassign $item pin slew
    lassign [net_of $pin] net driver driver_cell driver_pin load fanout input_slew
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set slack [format %.3f $slack] }
    puts $out [join [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [format %.3f $slew] \
        $driver $driver_cell $driver_pin [format %.1f $load] $fanout $input_slew $slack $net] "\t"]
}
close $out
puts [exec cat $report]
