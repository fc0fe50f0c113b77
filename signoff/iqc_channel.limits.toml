# Channel partition (iqc_channel), placed four times in mwanza_iqc.
kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline that 62% partition utilization gives (646.56 x 1217.16 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 787000

# Band change: the most clk_dsp edges, over every BAND register write of the bench, from the write
# to the edge that takes the first sample with the new set
[[goal]]
figure = "bench_band_change_cycles"
max = 8

# Full-load power at the typical corner on the workload's activity: release 1.3's figure
[[goal]]
figure = "power_mw"
max = 34.3
