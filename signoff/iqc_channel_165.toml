# Channel partition at the 165 MHz grade: the same layout as iqc_channel.toml, timed at 6.06 ns
include = ["signoff/iqc_channel_165.limits.toml", "signoff/iqc_channel.power.toml"]
design = "designs/iqc_channel_165.json"

[files]
synth = "build/iqc_channel/1_synth.v"
def = "build/iqc_channel/final.def"
gds = "build/iqc_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_channel/func.sdc"]
vars = { CLK_DSP_PERIOD = "6.06" }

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
input_ns = [0.0, 3.03]

[[timing.port]]
name = ["out_*", "raw_*", "coef_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.03]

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
