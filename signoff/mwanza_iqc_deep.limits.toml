# Deep-capture block top (mwanza_iqc_deep): four iqc_channel partitions under a strip with 512x32 capture RAMs.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "bf*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline of the block, four partitions under a strip of 129 rows that the stacked 512x32 capture
# RAMs set (2702.88 x 1803.06 um)
[[goal]]
figure = "die_area_um2"
max = 4873500

# Band change: the most clk_dsp edges, over every BAND register write of the bench, from the write
# to the edge that takes the first sample with the new set
[[goal]]
figure = "bench_band_change_cycles"
max = 8

# Full-load power at the typical corner on the workload's activity: the base top's goal at the same
# clock, since calibration is off at full load and the capture RAMs add no switching power
[[goal]]
figure = "power_mw"
max = 143.8
