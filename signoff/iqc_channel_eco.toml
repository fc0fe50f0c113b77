# Channel partition at release 1.2: release 1.1's routed partition with the symmetric output clamp
# on its spare cells (eco/README.rst). Files and settings that follow the implementation.
include = ["signoff/iqc_channel.limits.toml", "signoff/iqc_channel.power.toml"]
design = "designs/iqc_channel_eco.json"

[files]
synth = "build/iqc_channel_eco/1_synth.v"
def = "build/iqc_channel_eco/final.def"
gds = "build/iqc_channel_eco/final.gds"

# Metal-only: the cells, their places and the fill stay release 1.1's, and so do the clock tree and
# every layer that the new wires do not need.
[frozen]
start = "build/iqc_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the symmetric clamp is a metal-only ECO on release 1.1's routed partition"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# recorded, with no bound
[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/iqc_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_channel/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
# Port budgets: half the period on each side of every partition pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["adc_*", "band_*", "cfg_*", "coef_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = ["out_*", "raw_*", "coef_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.333]

[[timing.port]]
name = ["adc_*", "band_*", "cfg_*", "coef_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["out_*", "raw_*", "coef_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
modes = ["func"]
reason = "the reset pin is asserted asynchronously and released through the two-flop synchronizer u_reset_sync"

# Power and drop at full load: the workload's window with all four channels running
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
