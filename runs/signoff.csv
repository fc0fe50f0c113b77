name,figure,value
iqc_channel,bench_band_change_cycles,7
iqc_channel,bench_idle_end_ns,160812
iqc_channel,bench_idle_start_ns,147478
iqc_channel,bench_latency_cycles,20
iqc_channel,bench_latency_spread_cycles,0
iqc_channel,bench_load_end_ns,145018
iqc_channel,bench_load_start_ns,129017
iqc_channel,bench_samples_per_cycle,1
iqc_channel,cell_area_um2,400694
iqc_channel,core_area_um2,772789
iqc_channel,die_area_um2,786967
iqc_channel,excepted_endpoints,4
iqc_channel,exceptions,7
iqc_channel,hold_slack_ns,0.083855
iqc_channel,max_delays_ns,3.3335
iqc_channel,period_ns,6.667
iqc_channel,power_mw,33.0494
iqc_channel,setup_slack_ns,0.718552
iqc_channel,synth_cells,25929
iqc_channel,timed_endpoints,9659
iqc_channel,wire_length_um,1.18795e+06
iqc_channel_165,bench_band_change_cycles,7
iqc_channel_165,bench_idle_end_ns,157885
iqc_channel_165,bench_idle_start_ns,145765
iqc_channel_165,bench_latency_cycles,20
iqc_channel_165,bench_latency_spread_cycles,0
iqc_channel_165,bench_load_end_ns,143329
iqc_channel_165,bench_load_start_ns,128785
iqc_channel_165,bench_samples_per_cycle,1
iqc_channel_165,cell_area_um2,400694
iqc_channel_165,core_area_um2,772789
iqc_channel_165,die_area_um2,786967
iqc_channel_165,excepted_endpoints,4
iqc_channel_165,exceptions,7
iqc_channel_165,hold_slack_ns,0.083855
iqc_channel_165,max_delays_ns,3.03
iqc_channel_165,period_ns,6.06
iqc_channel_165,power_mw,36.3576
iqc_channel_165,setup_slack_ns,0.127219
iqc_channel_165,synth_cells,25929
iqc_channel_165,timed_endpoints,9659
iqc_channel_165,wire_length_um,1.18795e+06
iqc_channel_eco,bench_band_change_cycles,7
iqc_channel_eco,bench_idle_end_ns,160812
iqc_channel_eco,bench_idle_start_ns,147478
iqc_channel_eco,bench_latency_cycles,20
iqc_channel_eco,bench_latency_spread_cycles,0
iqc_channel_eco,bench_load_end_ns,145018
iqc_channel_eco,bench_load_start_ns,129017
iqc_channel_eco,bench_samples_per_cycle,1
iqc_channel_eco,cell_area_um2,392293
iqc_channel_eco,core_area_um2,772789
iqc_channel_eco,die_area_um2,786967
iqc_channel_eco,excepted_endpoints,4
iqc_channel_eco,exceptions,7
iqc_channel_eco,hold_slack_ns,0.054449
iqc_channel_eco,max_delays_ns,3.3335
iqc_channel_eco,period_ns,6.667
iqc_channel_eco,power_mw,33.6837
iqc_channel_eco,setup_slack_ns,0.369165
iqc_channel_eco,synth_cells,25044
iqc_channel_eco,timed_endpoints,9683
iqc_channel_eco,wire_length_um,1.18714e+06
mwanza_iqc,bench_band_change_cycles,7
mwanza_iqc,bench_idle_end_ns,160812
mwanza_iqc,bench_idle_start_ns,147478
mwanza_iqc,bench_latency_cycles,20
mwanza_iqc,bench_latency_spread_cycles,0
mwanza_iqc,bench_load_end_ns,145018
mwanza_iqc,bench_load_start_ns,129017
mwanza_iqc,bench_samples_per_cycle,1
mwanza_iqc,cell_area_um2,355641
mwanza_iqc,core_area_um2,4.29753e+06
mwanza_iqc,die_area_um2,4.48521e+06
mwanza_iqc,excepted_endpoints,379
mwanza_iqc,exceptions,16
mwanza_iqc,hold_slack_ns,0.074381
mwanza_iqc,max_delays_ns,50.0005
mwanza_iqc,period_ns,6.667
mwanza_iqc,power_mw,139.208
mwanza_iqc,setup_slack_ns,0.819572
mwanza_iqc,synth_cells,15057
mwanza_iqc,timed_endpoints,12333
mwanza_iqc,wire_length_um,2.00599e+06
mwanza_iqc_165,bench_band_change_cycles,7
mwanza_iqc_165,bench_idle_end_ns,157885
mwanza_iqc_165,bench_idle_start_ns,145765
mwanza_iqc_165,bench_latency_cycles,20
mwanza_iqc_165,bench_latency_spread_cycles,0
mwanza_iqc_165,bench_load_end_ns,143329
mwanza_iqc_165,bench_load_start_ns,128785
mwanza_iqc_165,bench_samples_per_cycle,1
mwanza_iqc_165,cell_area_um2,355641
mwanza_iqc_165,core_area_um2,4.29753e+06
mwanza_iqc_165,die_area_um2,4.48521e+06
mwanza_iqc_165,excepted_endpoints,379
mwanza_iqc_165,exceptions,16
mwanza_iqc_165,hold_slack_ns,0.074381
mwanza_iqc_165,max_delays_ns,49.09
mwanza_iqc_165,period_ns,6.06
mwanza_iqc_165,power_mw,153.163
mwanza_iqc_165,setup_slack_ns,0.212572
mwanza_iqc_165,synth_cells,15057
mwanza_iqc_165,timed_endpoints,12333
mwanza_iqc_165,wire_length_um,2.00599e+06
mwanza_iqc_deep,bench_band_change_cycles,7
mwanza_iqc_deep,bench_idle_end_ns,160812
mwanza_iqc_deep,bench_idle_start_ns,147478
mwanza_iqc_deep,bench_latency_cycles,20
mwanza_iqc_deep,bench_latency_spread_cycles,0
mwanza_iqc_deep,bench_load_end_ns,145018
mwanza_iqc_deep,bench_load_start_ns,129017
mwanza_iqc_deep,bench_samples_per_cycle,1
mwanza_iqc_deep,cell_area_um2,378662
mwanza_iqc_deep,core_area_um2,4.67998e+06
mwanza_iqc_deep,die_area_um2,4.87345e+06
mwanza_iqc_deep,excepted_endpoints,817
mwanza_iqc_deep,exceptions,18
mwanza_iqc_deep,hold_slack_ns,0.077569
mwanza_iqc_deep,max_delays_ns,50.0005
mwanza_iqc_deep,multicycles,3
mwanza_iqc_deep,period_ns,6.667
mwanza_iqc_deep,power_mw,139.289
mwanza_iqc_deep,setup_slack_ns,0.884235
mwanza_iqc_deep,synth_cells,15126
mwanza_iqc_deep,timed_endpoints,12434
mwanza_iqc_deep,wire_length_um,2.09171e+06
mwanza_iqc_deep_165,bench_band_change_cycles,7
mwanza_iqc_deep_165,bench_idle_end_ns,157885
mwanza_iqc_deep_165,bench_idle_start_ns,145765
mwanza_iqc_deep_165,bench_latency_cycles,20
mwanza_iqc_deep_165,bench_latency_spread_cycles,0
mwanza_iqc_deep_165,bench_load_end_ns,143329
mwanza_iqc_deep_165,bench_load_start_ns,128785
mwanza_iqc_deep_165,bench_samples_per_cycle,1
mwanza_iqc_deep_165,cell_area_um2,378662
mwanza_iqc_deep_165,core_area_um2,4.67998e+06
mwanza_iqc_deep_165,die_area_um2,4.87345e+06
mwanza_iqc_deep_165,excepted_endpoints,817
mwanza_iqc_deep_165,exceptions,18
mwanza_iqc_deep_165,hold_slack_ns,0.077569
mwanza_iqc_deep_165,max_delays_ns,49.09
mwanza_iqc_deep_165,multicycles,3
mwanza_iqc_deep_165,period_ns,6.06
mwanza_iqc_deep_165,power_mw,153.251
mwanza_iqc_deep_165,setup_slack_ns,0.277235
mwanza_iqc_deep_165,synth_cells,15126
mwanza_iqc_deep_165,timed_endpoints,12434
mwanza_iqc_deep_165,wire_length_um,2.09171e+06
mwanza_iqc_eco,bench_band_change_cycles,7
mwanza_iqc_eco,bench_idle_end_ns,160812
mwanza_iqc_eco,bench_idle_start_ns,147478
mwanza_iqc_eco,bench_latency_cycles,20
mwanza_iqc_eco,bench_latency_spread_cycles,0
mwanza_iqc_eco,bench_load_end_ns,145018
mwanza_iqc_eco,bench_load_start_ns,129017
mwanza_iqc_eco,bench_samples_per_cycle,1
mwanza_iqc_eco,cell_area_um2,311529
mwanza_iqc_eco,core_area_um2,4.29753e+06
mwanza_iqc_eco,die_area_um2,4.48521e+06
mwanza_iqc_eco,excepted_endpoints,136
mwanza_iqc_eco,exceptions,16
mwanza_iqc_eco,hold_slack_ns,0.073252
mwanza_iqc_eco,max_delays_ns,50.0005
mwanza_iqc_eco,period_ns,6.667
mwanza_iqc_eco,power_mw,141.265
mwanza_iqc_eco,setup_slack_ns,0.15906
mwanza_iqc_eco,synth_cells,12959
mwanza_iqc_eco,timed_endpoints,11702
mwanza_iqc_eco,wire_length_um,1.85167e+06
