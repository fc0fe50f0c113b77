name,figure,value
iqc_channel,bench_idle_end_ns,160812
iqc_channel,bench_idle_start_ns,147478
iqc_channel,bench_latency_cycles,20
iqc_channel,bench_latency_spread_cycles,0
iqc_channel,bench_load_end_ns,145018
iqc_channel,bench_load_start_ns,129017
iqc_channel,bench_samples_per_cycle,1
iqc_channel,cell_area_um2,389252
iqc_channel,core_area_um2,772789
iqc_channel,die_area_um2,786967
iqc_channel,excepted_endpoints,4
iqc_channel,exceptions,7
iqc_channel,hold_slack_ns,0.046417
iqc_channel,max_delays_ns,3.3335
iqc_channel,period_ns,6.667
iqc_channel,power_mw,4.78264
iqc_channel,setup_slack_ns,0.409641
iqc_channel,synth_cells,24960
iqc_channel,timed_endpoints,9683
iqc_channel,wire_length_um,1.18866e+06
