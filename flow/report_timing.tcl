# Timing of the placed design at one corner and mode, on ideal clocks

source flow/load.tcl
read_db $results/3_3_place.odb
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
read_sdc constraints/$level/$mode.sdc
set_wire_values
estimate_parasitics -placement

set report $results/reports/3_place_${mode}_$corner
file mkdir [file dirname $report]

report_worst_slack -max -digits 3 > $report.summary
report_tns -max -digits 3 >> $report.summary
report_worst_slack -min -digits 3 >> $report.summary
report_tns -min -digits 3 >> $report.summary
report_design_area >> $report.summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary
check_setup -verbose >> $report.summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $report.max
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report.min
write_failing_paths $report.failing.tsv
puts [exec cat $report.summary]
