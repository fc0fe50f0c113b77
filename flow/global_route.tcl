# Global routing, repair on routed estimates, and antenna diodes

source flow/load.tcl
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
set repair_stage 1
source flow/constraints.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Diodes at the partitions' pins go in before the first route.
if {$block_top} { source flow/block_diodes.tcl }

# capacity by layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report $results/reports/5_1_grt
file mkdir [file dirname $report]
# The router writes a congestion report only for a route with overflow, so none may stand from an
# earlier run.
file delete -force $report.first.congestion.rpt $report.congestion.rpt
# The first route only gives repair its estimates, so it may end with overflow. At 6.06 ns some
# placements stopped here on 50 to 60 tracks.
route_on_tracks $report.first.congestion.rpt 1

# repair on routed estimates
estimate_parasitics -global_routing
budget_partition_inputs
global_route -start_incremental
source flow/tree_budgets.tcl
if {[llength $tree_root_delay_cells]} {
    hold_mean_arrival [dict get $mean_arrival_reference 5_1_grt] $tree_root_delay_cells $tree_root_delay_tolerance
}
# Slew and load are repaired again on the routed lengths, without the wire length limit, which on
# the routes' detours asked for a thousand repeaters more and crowded the global route.
repair_limits $slew_margin $cap_margin 0
repair_timing -setup -skip_pin_swap -setup_margin $global_route_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
# Diodes go in on the global routes, where the placer can still make room for them.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# spare outputs
# One via position on every spare cell's free output keeps its Metal2 until the final stage, so
# that a functional ECO can still reach the pin through the routed wiring. Without it a third of a
# level's spare outputs had other nets' Metal2 over every via position. The position is the one
# farthest from the cell's other pins, which their own ties must still reach, and the keep-out
# covers the Metal2 of the smallest single-cut Via1 there. The keep-outs go in once the cells have
# their last places, ahead of the route that detailed routing follows.
source flow/spare_access.tcl
set spare_layer [$access_tech findLayer Metal2]
set pad {}
foreach via $access_vias {
    foreach shape $via {
        lassign $shape layer a0 b0 a1 b1
        if {$layer ne "Metal2"} continue
        if {$pad eq {} || ($a1 - $a0) * ($b1 - $b0) < [lindex $pad 0]} { set pad [list [expr {($a1 - $a0) * ($b1 - $b0)}] $a0 $b0 $a1 $b1] }
    }
}
lassign $pad area a0 b0 a1 b1
puts [format "spare outputs: Metal2 keep-out %.3f x %.3f um" [expr {($a1 - $a0) / 1000.0}] [expr {($b1 - $b0) / 1000.0}]]
set spare_keepouts 0
foreach inst [spare_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} continue
        set centre [$iterm getBBox]
        set middle_x [expr {([$centre xMin] + [$centre xMax]) / 2}]
        set middle_y [expr {([$centre yMin] + [$centre yMax]) / 2}]
        set others {}
        foreach other [$inst getITerms] {
            if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} continue
            lappend others {*}[access_metal1 $other]
        }
        set best ""
        foreach position [access_positions $iterm] {
            lassign $position px py
            set clearance 1e9
            foreach box $others {
                lassign $box e0 f0 e1 f1
                set dx [expr {max(0, $e0 - ($px + $a1), ($px + $a0) - $e1)}]
                set dy [expr {max(0, $f0 - ($py + $b1), ($py + $b0) - $f1)}]
                set clearance [expr {min($clearance, hypot($dx, $dy))}]
            }
            set score [list [expr {-$clearance}] [expr {hypot($px - $middle_x, $py - $middle_y)}]]
            if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
                ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                set best [list {*}$score $px $py]
            }
        }
        if {$best eq ""} { error "spares: no via position on [$inst getName]/[[$iterm getMTerm] getName]" }
        lassign $best clearance distance x y
        odb::dbObstruction_create $access_block $spare_layer [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]
        incr spare_keepouts
    }

    # Later legalization once slid a spare 1.92 um off its keep-out, which left its output shut
    # in, so each spare holds its place from the moment its keep-outs are in.
    $inst setPlacementStatus FIRM
}
puts "spare outputs with a via position kept clear: $spare_keepouts"

# final route
# Repair and the diodes were routed incrementally. The guides come from a full route of the final
# netlist on the layers' own tracks, whose overflow is then the one that detailed routing meets.
file delete -force $report.congestion.rpt
route_on_tracks $report.congestion.rpt
check_placement
check_antennas -report_file $report.antenna.rpt

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report.summary
report_tns -max -digits 3 >> $report.summary
report_worst_slack -min -digits 3 >> $report.summary
report_tns -min -digits 3 >> $report.summary
report_design_area >> $report.summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $report.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report.min
puts [exec cat $report.summary]
check_tree_budgets 5_1_grt

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_guides $results/5_1_grt.guide
