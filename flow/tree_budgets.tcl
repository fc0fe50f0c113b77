# Budgets that ride on the clock tree, held after the tree and after every later stage that changes cells

# Clock pins of the registers that take a RAM's read data
proc ram_register_clocks {ram} {
    set pins [register_clocks_behind [get_pins -of_objects $ram -filter "direction == output"]]
    if {![llength $pins]} { error "[get_full_name $ram] drives no register" }
    return $pins
}

# Clock pins of the registers that output pins drive, also through buffers, inverters and delay cells.
# Where a read takes two cycles, the output registers need not stand at the RAM's pins, and repair
# may buffer the wires to them.
proc register_clocks_behind {outputs} {
    set pins {}
    foreach output $outputs {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_sequential]} {
                lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
                lappend pins {*}[register_clocks_behind [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $pins
}

# RAM clocks against their output registers
# Each RAM's clock pin and the mean late arrival at the registers that take its read data, in one scene.
proc ram_clock_leads {scene} {
    global ram_master
    set leads {}
    foreach ram [get_cells -quiet -hierarchical * -filter "ref_name == $ram_master"] {
        set clock_pin [get_pins -of_objects $ram -filter "name == A_CLK"]
        set register_pins [ram_register_clocks $ram]
        set total 0.0
        foreach pin $register_pins { set total [expr {$total + [lindex [clock_arrival $pin $scene clk_dsp] 1]}] }
        set ram_clock [lindex [clock_arrival $clock_pin $scene clk_dsp] 1]
        lappend leads [list [get_full_name $ram] $ram_clock [expr {$total / [llength $register_pins]}]]
    }
    return $leads
}

# The last of the pattern and lead pairs that matches a RAM, else 0
proc ram_lead {ram pairs} {
    set lead 0.0
    foreach {pattern value} $pairs {
        if {[string match $pattern $ram]} { set lead $value }
    }
    return $lead
}

# block mean
# The mean clock arrival of every register of a block top from the clk_dsp port: the top's own at
# their clock pins, and each partition's at its clock pin plus the partition's own mean, by count.
# It gives the top's registers' mean, the partitions' and the block's.
proc partition_register_count {} {
    global partition_registers
    if {![info exists partition_registers]} {
        set file [open $::env(PARTITION_RESULTS)/final.v]
        set text [read $file]
        close $file
        # Spare flops have their clock tied and no place on the tree.
        set partition_registers [expr {[regexp -all -line {^\s*sg13g2_sdfrbp\w* \\?(?!spare_)} $text]}]
        if {$partition_registers == 0} { error "no registers in $::env(PARTITION_RESULTS)/final.v" }
    }
    return $partition_registers
}

proc block_mean_arrival {scene} {
    set top_total 0.0
    set top_count 0
    foreach pin [all_registers -clock clk_dsp -rise_clock clk_dsp -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        if {[catch {clock_arrival $pin $scene clk_dsp} arrival]} continue
        set top_total [expr {$top_total + ([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        incr top_count
    }
    set times [partition_clock_times $scene clk_dsp $scene]
    set partitions [partitions_mean $times]
    set count [expr {[dict size $times] * [partition_register_count]}]
    set top [expr {$top_total / $top_count}]
    set block [expr {($top_total + $partitions * $count) / ($top_count + $count)}]
    return [list $block $top $partitions $times]
}

# The stage fails when a RAM's clock leads its output registers by less than its planned lead, or
# when the mean clock arrival leaves the window around the stage's reference. Both are taken at the
# slow corner, where the RAM reads and the port budgets bind. The mean is the level's registers',
# or a block top's whole block's (mean_arrival_of).
proc check_tree_budgets {stage {reference_stage ""}} {
    global results corners ram_clock_lead mean_arrival_reference mean_arrival_window mean_arrival_of
    set scene [lindex $corners 0]
    set report [open $results/reports/$stage.budgets w]
    set broken {}

    foreach item [ram_clock_leads $scene] {
        lassign $item ram ram_clock register_clock
        set planned [ram_lead $ram $ram_clock_lead]
        set lead [expr {$register_clock - $ram_clock}]
        puts $report [format "ram %s clock %.3f registers %.3f lead %.3f planned %.3f" $ram $ram_clock $register_clock $lead $planned]
        if {$lead < $planned} { lappend broken [format "%s leads its output registers by %.3f ns, planned %.3f" $ram $lead $planned] }
    }

    # A level without a reference is budgeted from its own mean, which is only reported.
    if {$mean_arrival_of eq "block"} {
        lassign [block_mean_arrival $scene] mean top partitions
        puts $report [format "block mean clk_dsp %.3f top registers %.3f partitions %.3f gap %+.3f" $mean $top $partitions [expr {$top - $partitions}]]
    } else {
        set mean [mean_clock_arrival clk_dsp $scene]
    }
    if {[llength $mean_arrival_reference]} {
        set reference [dict get $mean_arrival_reference [expr {$reference_stage eq "" ? $stage : $reference_stage}]]
        puts $report [format "mean clk_dsp %.3f reference %.3f window %.3f" $mean $reference $mean_arrival_window]
        if {abs($mean - $reference) > $mean_arrival_window} {
            lappend broken [format "the mean clock arrival %.3f ns is %+.3f ns off its reference %.3f" $mean [expr {$mean - $reference}] $reference]
        }
    } else {
        puts $report [format "mean clk_dsp %.3f" $mean]
    }
    close $report
    puts [exec cat $results/reports/$stage.budgets]
    if {[llength $broken]} { error "tree budgets at $stage: [join $broken {; }]" }
}

# RAM output registers
# The tree builder makes a RAM early by delaying every other sink, which put 0.3 to 0.5 ns on the
# whole tree. Instead the tree is built plain, and the output registers of a RAM whose clock leads
# them by less than the target each get one cell ahead of their clock pins, on every leaf net that
# they share, which delays them alone.
proc delay_ram_registers {targets cell} {
    global corners
    set scene [lindex $corners 0]
    foreach item [ram_clock_leads $scene] {
        lassign $item ram ram_clock register_clock
        set target [ram_lead $ram $targets]
        if {$register_clock - $ram_clock >= $target} continue
        set leaves {}
        foreach pin [ram_register_clocks [get_cells $ram]] {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $leaves {
            set inst [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clk_ram_register]
            set_dont_touch $inst
        }
        puts [format "RAM output registers: %s led by %.3f ns, %d leaf nets delayed" $ram [expr {$register_clock - $ram_clock}] [dict size $leaves]]
    }
}

# A buffer right behind the port counts as the port's own to the repair commands, which won't remove
# it, so its loads go back to its input net by hand.
proc take_out_root_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
    }
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# The mean that a level's budgets count from: its registers', or a block top's whole block's
proc budget_mean_arrival {scene} {
    global mean_arrival_of
    if {$mean_arrival_of eq "block"} {
        return [lindex [block_mean_arrival $scene] 0]
    }
    return [mean_clock_arrival clk_dsp $scene]
}

# root delay
# A tree of smaller cells arrives earlier than the one that the level's budgets were set on. Cells go
# in at the root, one at a time and the longest first, while they bring the mean clock arrival nearer
# to the reference without passing it by more than the tolerance. The tree and the global routes
# each choose them, since the mean moved by up to 0.045 ns from the tree to the global routes in
# one placement and not at all in another, against a window of 0.05 ns.
proc hold_mean_arrival {reference cells tolerance} {
    global corners
    set scene [lindex $corners 0]
    set mean [budget_mean_arrival $scene]
    if {abs($reference - $mean) <= $tolerance} {
        puts [format "root delay: kept, mean clock arrival %.3f against %.3f" $mean $reference]
        return
    }
    # A later stage takes out the cells that an earlier one put in, and chooses again.
    foreach inst [get_cells -quiet clk_root_delay*] {
        unset_dont_touch $inst
        take_out_root_cell [get_full_name $inst]
    }
    set root_net [get_nets -of_objects [get_ports clk_dsp]]
    set mean [budget_mean_arrival $scene]
    if {$mean <= 0} { error "root delay: clk_dsp has no propagated arrival at its registers" }
    set added {}
    set kept {}
    foreach cell $cells {
        while {$reference - $mean > $tolerance} {
            if {[llength $added] >= 8} { error "root delay: eight cells leave the mean clock arrival at $mean against $reference" }
            set inst [insert_buffer -net $root_net -buffer_cell $cell -buffer_name clk_root_delay]
            set before $mean
            set mean [budget_mean_arrival $scene]
            if {$mean <= $before} { error "root delay: a $cell at the root left the mean clock arrival at $mean" }
            if {$reference - $mean < -$tolerance} {
                take_out_root_cell [get_full_name $inst]
                set mean [budget_mean_arrival $scene]
                break
            }
            lappend added $cell
            lappend kept $inst
        }
    }
    # Repair keeps its hands off them from here on.
    foreach inst $kept { set_dont_touch $inst }
    puts [format "root delay: %s, mean clock arrival %.3f against %.3f" [expr {[llength $added] ? $added : "none"}] $mean $reference]
}

# strip against the partitions' mean
# The tree builder takes a partition's time behind its clock pin from the clock tree paths of its
# timing view, not from its mean, so the top's registers can come before or after the partitions'.
# While the gap between the two means lies further than the tolerance from the aim, the partitions'
# clock pins take the difference as a latency, which the builder builds in as skew, and the tree is
# built again. Each partition's own mean then lies within the tree's skew of the top's.
proc balance_partition_means {aim tolerance rounds build} {
    global corners
    set scene [lindex $corners 0]
    set latency 0.0
    for {set round 1} {1} {incr round} {
        estimate_parasitics -placement
        lassign [block_mean_arrival $scene] block top partitions
        set gap [expr {$top - $partitions}]
        puts [format "partition balance, tree %d: top registers %.3f, partitions %.3f, gap %+.3f, block %.3f" $round $top $partitions $gap $block]
        if {abs($gap - $aim) <= $tolerance} return
        if {$round == $rounds} { error [format "partition balance: the top's mean is still %+.3f ns off the partitions', aiming at %+.3f, after %d trees" $gap $aim $rounds] }
        set latency [expr {$latency + $gap - $aim}]
        set_clock_latency $latency [get_pins u_channel*/clk_dsp]
        uplevel #0 $build
    }
}
