# Scan chains stitched by location after global placement

source flow/load.tcl
read_db $results/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_names [dict values $scan_masters]

# clock root of a pin
# Walks back through buffers, inverters and clock gates to a port. At a clock mux, the root is the
# input other than clk_scan, so flops that share a tree in shift share a root here.
proc clock_root {iterm} {
    global root_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[info exists root_of_net($name)]} { return $root_of_net($name) }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            foreach pin {A0 A1} {
                set candidate [clock_root [$inst findITerm $pin]]
                if {$candidate ne "clk_scan"} { set root $candidate }
            }
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set root [clock_root [$inst findITerm CLK]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set root [clock_root [$inst findITerm A]]
        } else {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    set root_of_net($name) $root
    return $root
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# What drove a scan output before the stitch, a tie or buffers from one, reads nothing now. It goes,
# because a leftover net under the port's name would drive the port a second time in the netlist.
proc remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_unread $input }
}

# scan flops by clock root
set flops_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_names} continue
    set root [clock_root [$inst findITerm CLK]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops_of $root [list $inst $x $y]
}
dict for {root flops} $flops_of {
    if {![dict exists $scan_chains_of $root]} { error "[llength $flops] scan flops on clock root $root, which has no chains" }
}

# chain order
# Each clock root's flops are cut into as many upright stripes as it has chains. A chain runs down
# the west half of its stripe and back up the east half in bands of a few rows, so it starts and
# ends near the north edge.
proc serpentine {flops band descending} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {$descending} { set order [lreverse $order] }
    set result {}
    set eastward 1
    foreach key $order {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend result {*}$row
        set eastward [expr {!$eastward}]
    }
    return $result
}

set band [expr {4 * $row_height}]
dict for {root chains} $scan_chains_of {
    if {![dict exists $flops_of $root]} { error "no scan flops on clock root $root" }
    set flops [lsort -real -index 1 [dict get $flops_of $root]]
    set count [llength $chains]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set stripe [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set middle [expr {([lindex $stripe 0 1] + [lindex $stripe end 1]) / 2}]
        set west {}
        set east {}
        foreach flop $stripe {
            if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
        }
        set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]

        # A chain must not end on a synchronizer's first stage, so such a flop moves up the chain.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [regexp $sync_first_stage [[lindex $order $last 0] getName]]} { incr last -1 }
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

        # scan in, flop to flop, scan out
        set port_in [$block findBTerm "scan_in\[$chain\]"]
        set port_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$port_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $port_in connect $previous
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q]]
        }
        set tied [$port_out getNet]
        $port_out disconnect
        $port_out connect $previous
        if {$tied ne "NULL"} { remove_unread $tied }
        puts "scan chain $chain: [llength $order] flops on $root"
    }
}

write_db $results/3_2_scan.odb
write_def $results/3_2_scan.def
