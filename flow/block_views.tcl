# Hand-off views of a routed level: physical netlist and abstract, or one corner's timing model in one mode

if {$::env(VIEW) eq "layout"} {
    source flow/load.tcl
    read_db $results/final.odb
    file mkdir $results/views

    # Fill, decap, diodes and spares stay in, with their supply pins, for LVS at the chip. The timing
    # models are written from the same cells without the supply pins, which would become ports.
    write_verilog -include_pwr_gnd $results/final_physical.v
    write_verilog $results/views/timing.v

    if {$block_top} {
        write_abstract_lef -bloat_occupied_layers $results/views/${level}_abstract.lef

        # Layers over the signal routing hold only the supply straps, which are the supply pins.
        set tech [ord::get_db_tech]
        set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
        set supply_layers {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend supply_layers [$layer getName]
            }
        }
        puts [exec python3 flow/handoff_lef.py $results/views/${level}_abstract.lef $results/$level.lef {*}$supply_layers]
    }
} else {
    set level $::env(LEVEL)
    set results $::env(RESULTS)
    set partition_results $::env(PARTITION_RESULTS)
    set platform $::env(PLATFORM_DIR)
    set sram_dir $::env(SRAM_DIR)
    set corner $::env(CORNER)
    set mode $::env(MODE)
    source flow/block.tcl

    # The layout's clk_dsp period enters every stage. A session at the other grade's period gives it
    # in SDC_PERIOD, which the SDC then reads in its place, and its files carry the period's name.
    set suffix ""
    if {[info exists ::env(SDC_PERIOD)]} {
        set ::env(CLK_DSP_PERIOD) $::env(SDC_PERIOD)
        set suffix _$::env(SDC_PERIOD)
    }

    # libraries of the corner
    # The deep-capture top's capture RAMs are not the partitions' coefficient RAMs, and the flat
    # block needs both.
    set rams [list $ram_master]
    source flow/$level/config.tcl
    lappend rams $ram_master
    set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set ram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach ram [lsort -unique $rams] {
        read_liberty $sram_dir/lib/${ram}_[dict get $ram_corners $corner].lib
    }

    # flat block
    # The partitions come in by their own netlist and parasitics rather than their timing views, so
    # the arcs through a partition pin carry the partition's real paths.
    read_verilog $results/views/timing.v
    read_verilog $partition_results/views/timing.v
    link_design -hier $level
    set spef [expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
    read_spef $results/$spef
    set partitions [get_cells -filter "ref_name == iqc_channel" *]
    if {[llength $partitions] == 0} { error "no iqc_channel partition in the netlist of $level" }
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $partition_results/$spef
    }

    # constraints without driving cells
    # A driving cell on the clock port would enter every arc of the model, and the chip adds its own.
    # The deep-capture top's SDC sources the base top's, which is read in its place so that its
    # driving cells go too.
    proc constraints_without_driving_cells {path} {
        set file [open $path]
        set text [read $file]
        close $file
        regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$} $text {} text
        set lines {}
        foreach line [split $text \n] {
            if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
                set line [string trimright [constraints_without_driving_cells $sourced] \n]
            }
            lappend lines $line
        }
        return [join $lines \n]
    }
    set constraints [constraints_without_driving_cells constraints/$level/$mode.sdc]
    file mkdir $results/views
    set file [open $results/views/${corner}_$mode.sdc w]
    puts -nonewline $file $constraints
    close $file

    set ::clock_tree_built 1
    read_sdc $results/views/${corner}_$mode.sdc
    set_propagated_clock [all_clocks]

    # The project's constraints place port delays at the mean clock arrival by a helper of the
    # sign-off tool, so the chip gets them as the timer resolved them at the slow corner.
    if {$corner eq "slow"} { write_sdc -no_timestamp $results/views/${level}_$mode$suffix.sdc }
    write_timing_model -library_name ${level}_$corner $results/views/${level}_${corner}_$mode$suffix.lib

    # path behind clk_dsp's minimum period
    # The model takes the period less the worst slack between clk_dsp registers, port paths left out.
    if {$corner eq "slow" && $mode eq "func"} {
        set report $results/views/${level}_min_period$suffix.txt
        set clock [get_clocks clk_dsp]
        set file [open $report w]
        puts $file "clk_dsp period [get_property $clock period] ns, minimum period\
            [format %.5f [expr {[sta::find_clk_min_period $clock 0] * 1e9}]] ns without port paths"
        close $file
        set registers [all_registers -clock clk_dsp]
        report_checks -path_delay max -from $registers -to $registers -path_group clk_dsp -format full_clock_expanded \
            -digits 4 >> $report
    }
}
