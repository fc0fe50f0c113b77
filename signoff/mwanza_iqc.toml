# Block top: files and settings that follow the implementation
include = "signoff/mwanza_iqc.limits.toml"
design = "designs/mwanza_iqc.json"

[files]
synth = "build/mwanza_iqc/1_synth.v"
def = "build/mwanza_iqc/final.def"
gds = "build/mwanza_iqc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mwanza_iqc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwanza_iqc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "iqc_channel"
lef = "build/iqc_channel/iqc_channel.lef"
gds = "build/iqc_channel/final.gds"
lib = { slow = "build/iqc_channel/iqc_channel_slow.lib", typical = "build/iqc_channel/iqc_channel_typ.lib", fast = "build/iqc_channel/iqc_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports in func mode, and every data port on the scan clock in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["adc*", "tone_*", "ring_in*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["bf*", "tone_req", "ring_out*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
