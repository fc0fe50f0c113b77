# Abstract and timing view of the placed partition, one corner a session

source flow/load.tcl
read_db $results/3_3_place.odb
set ::timing_views 1
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
