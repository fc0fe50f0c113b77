# Block top (mwanza_iqc): four iqc_channel partitions under the top strip.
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

# Outline of the block, four partitions under the strip (2702.88 x 1659.42 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4485300

# Band change: the most clk_dsp edges, over every BAND register write of the bench, from the write
# to the edge that takes the first sample with the new set
[[goal]]
figure = "bench_band_change_cycles"
max = 8

# Full-load power at the typical corner on the workload's activity: release 1.3's figure
[[goal]]
figure = "power_mw"
max = 143.8
