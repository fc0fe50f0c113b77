# Channel partition: files and settings that follow the implementation
include = "signoff/iqc_channel.limits.toml"
design = "designs/iqc_channel.json"

[files]
synth = "build/iqc_channel/1_synth.v"
def = "build/iqc_channel/final.def"
gds = "build/iqc_channel/final.gds"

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
