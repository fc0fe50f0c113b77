# Layout steps written with the layout tool's own commands and options. Every flow stage sources
# this file through flow/load.tcl, and calls these procedures by name.

# clock tree
# The tree builder spends skew on timing unless -max_skew bounds it. Sinks take the fanout limit
# of the cells' Liberty, so clusters stay at cluster_size or less. A clock latency set on a sink
# beforehand is built into the tree as skew and then taken off the sink (-latency_as_skew). Where
# given, the leaves aim at aim_slew at the register pins (-max_slew) and are driven by leaf_cells
# (-sink_clustering_buffer); the builder's own choice aims at a much sharper edge.
proc build_clock_tree {cluster_size max_skew sink_slew aim_slew leaf_cells} {
    set leaves {}
    if {$aim_slew ne ""} { lappend leaves -max_slew $aim_slew }
    if {[llength $leaf_cells]} { lappend leaves -sink_clustering_buffer $leaf_cells }
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew \
        -max_sink_slew $sink_slew -apply_ndr none -latency_as_skew {*}$leaves
}

# global placement from a seed
# The placer's own seed draws another placement of the same netlist. Its default is 1.
proc place_from_seed {density seed} {
    global_placement -timing_driven -routability_driven -density $density -random_seed $seed
}

# design repair on nets under case analysis
# scan_en and test_mode are held by case analysis in func, and get a buffer tree only with
# -case_ports. A slew limit that is already tighter than the margin leaves, such as the RAM pins',
# keeps its own value with -spare_tight_limits.
proc repair_limits {slew_margin cap_margin wire_length} {
    repair_design -case_ports -spare_tight_limits -slew_margin $slew_margin -cap_margin $cap_margin \
        -max_wire_length $wire_length
}

# failing paths, by register, for the run records
proc write_failing_paths {file} {
    report_failing_paths -format tsv -slack_max 0 -file $file
}

# repair after detailed routing
# Rounds of repair on extracted parasitics, each routed again and undone if it loses.
proc repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap}
}

# global routing on the layers' own tracks
# Without -keep_to_tracks the router takes closer tracks on the upper layers as a last resort once
# it finds the die full, which changes the capacity that its overflow is counted against.
proc route_on_tracks {report {allow_congestion 0}} {
    global_route -congestion_report_file $report -keep_to_tracks -verbose {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
}

# antenna repair in metal alone
# A metal-only ECO may add no diode, so the router bridges a violating wire up a layer instead.
proc repair_antennas_in_metal {diode_cell} {
    repair_antennas $diode_cell -jumper_only
}
