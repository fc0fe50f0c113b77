# Abstract and timing view of the routed partition, one corner a session

source flow/load.tcl
read_db $results/final.odb
set ::timing_views 1
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
# The typical view takes the nominal extraction, the others their own corner's.
read_spef [expr {$corner eq "typ" ? "$results/final.spef" : "$results/final_$corner.spef"}]

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# The mean clock arrival at the registers behind the clock pin, from which the partition counts its
# port budgets. The top takes it for the split at the partition's pins, since the view's clock tree
# paths give only the shortest and longest.
set mean [open $results/${level}_$corner.mean w]
puts $mean [mean_clock_arrival clk_dsp]
close $mean
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
