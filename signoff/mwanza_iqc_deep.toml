# Deep-capture block top: files and settings that follow the implementation
include = ["signoff/mwanza_iqc_deep.limits.toml", "signoff/mwanza_iqc_deep.power.toml"]
design = "designs/mwanza_iqc_deep.json"

[files]
synth = "build/mwanza_iqc_deep/1_synth.v"
def = "build/mwanza_iqc_deep/final.def"
gds = "build/mwanza_iqc_deep/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mwanza_iqc_deep/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwanza_iqc_deep/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition's coefficient RAMs, which its RTL and model hold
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
name = ["tone_*", "ring_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["bf*", "tone_req", "ring_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# The ADC and scan pins pass straight between a top port and a partition pin, and the partition
# takes half the scan period at its pin, so the outside gets 15 ns and the top's wires the rest.
[[timing.port]]
name = ["adc*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 15.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_dsp_n"]
to = ["u_ram_reset_sync.stage1"]
modes = ["func"]
reason = "the reset of the RAM control registers is asserted and released through this two-flop synchronizer, so every bit of them clears on one edge"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_reset_sync_dsp.stage1", "u_reset_sync_dsp.stage2"]
modes = ["func"]
reason = "the clk_dsp reset pin is asserted asynchronously and released through the two-flop synchronizer u_reset_sync_dsp"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_sync_ring.stage1", "u_reset_sync_ring.stage2"]
modes = ["func"]
reason = "the clk_ring reset pin is asserted asynchronously and released through the two-flop synchronizer u_reset_sync_ring"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n"]
to = ["u_channel*.rst_dsp_n"]
modes = ["func"]
reason = "each partition synchronizes its own reset (u_reset_sync inside iqc_channel), which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_dsp_port.acknowledge", "u_ring_if.u_node.request"]
reason = "request and acknowledge of the ring crossing's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_if.u_dsp_port.ready"]
reason = "the clk_dsp side's reset state, which the ring side synchronizes to answer NOT_READY while that side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_node.request_write", "u_ring_if.u_node.request_wdata", "u_ring_if.u_node.request_address"]
reason = "request fields held stable from before the request rises until the acknowledge returns; the clk_dsp side takes them on the edge where its synchronized request first reads 1"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_dsp_port.response_rdata", "u_ring_if.u_dsp_port.response_status"]
reason = "response fields held stable while the acknowledge is high; the ring side takes them on the edge where its synchronized acknowledge first reads 1"

# Power and drop at full load: the workload's window with all four channels running
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Each partition's own power at full load, from its sign-off run over the same window, rounded up:
# 32.882 mW by signoff run signoff/iqc_channel.toml on the partition layout of release 2.1
macro_mw.iqc_channel = 32.9
