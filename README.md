# Mwanza-IQC

Mwanza-IQC is the four-channel quadrature skew and imbalance corrector of a
phased-array receiver, in IHP SG13G2 at 150 MHz. Each channel takes 12-bit I
and Q samples from its ADCs, removes the DC offset, shifts Q against I with a
cubic Farrow interpolator and applies a widely-linear FIR, and sends 14-bit I
and Q to the beamformer, one complex sample per cycle. A calibration engine
captures raw and corrected samples during a calibration tone, correlates them
against a tone NCO and writes an updated image tap back into the coefficient
memories. The block is built as a channel partition (`iqc_channel`, placed four
times) under a top strip (`mwanza_iqc`), with 16 SRAM macros in all.

![Routed top: four partitions under the strip with its eight capture RAMs](runs/mwanza_iqc_routed.png)

The design is described in [doc/spec.rst](doc/spec.rst) (the specification,
with the floorplan and clocking), [doc/interface.rst](doc/interface.rst)
(ports, registers and what happens where requests meet),
[doc/integration.rst](doc/integration.rst) and
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the sign-off run of `make signoff` from a clean checkout
(`runs/signoff_clean.rst`, figures in `runs/signoff.csv`), from the
testbench's workload run, and from the project's own checks (`make checks`)
on the same layout. Timing is at the slow corner (1.08 V, 125 C) for setup and
the fast corner for hold, with extracted parasitics, 5% OCV derates and the
clock uncertainty.

| target | limit | measured | from |
|---|---|---|---|
| clk_dsp period | 6.667 ns (150 MHz) | setup slack +0.410 ns (partition), +0.152 ns (top) | sign-off, both levels |
| hold | no negative slack | +0.046 ns (partition), +0.052 ns func and +0.078 ns shift (top) | sign-off, both levels |
| throughput | one sample per cycle per channel | 1.000 | bench, `+test=workload` |
| ADC to beamformer latency | at most 24 cycles, equal in every channel | 20 cycles, spread 0 | bench, `+test=workload` |
| band change | new set within 8 cycles | swap at the 7th edge after the band write | bench, `+test=band` (bounded from the ring) |
| trunk insertion delay | at most 5.1 ns | largest 2.25 ns (1.99 to 2.25 ns by region) | `runs/trunk_report.txt` |
| skew within a partition | at most 0.6 ns | 0.136 ns in each partition | `runs/trunk_report.txt` |
| skew across the block | at most 0.8 ns | 0.384 ns | `runs/trunk_report.txt` |
| idle standard-cell power | at most 15% of full load | 0.6% (1.46 mW idle against 262.6 mW at full load) | `runs/trunk_report.txt` |
| static IR drop | 1.5% per level | 0.05% (partition), 0.27% (top), at full load | sign-off `ir` |
| partition utilization | 62% | outline sized for 62%; 63.2% by sign-off's count (cells and RAMs over the core), 57.9% of the core less RAMs and halos | `runs/signoff_channel.rst` |
| channels between partitions | at most 30 um | 25.44 um | floorplan |
| outline | about 1.7:1, about 5 mm2 | 2702.88 x 1659.42 um, 1.63:1, 4.49 mm2 | floorplan |
| cells as placed | about 126,000 | 4 x 27,768 + 19,130 = 130,202 | sign-off `placement` |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off `drc`, `lvs` |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines | no TopMetal2 line wider than 5 um | `checks/` TopMetal2 check |
| mutants | 85% of 30, 70% of 20 in control | 29/30 and 17/20 (top), 26/30 and 19/20 (partition) | sign-off `mutants` |
| coverage | 90% of lines and branches | passes at both levels | sign-off `coverage` |

## Status

Both levels pass a whole `signoff run` (SIGNOFF PASS at `iqc_channel` and at
`mwanza_iqc`, records in `runs/`), and the project's own checks pass on the
same layout: scan shift through all 24 chains, known control outputs after
reset, the trunk report, TopMetal2 spacing, and flat timing across the
hierarchy in both modes at both corners. `signoff/pending` is empty. The RTL is
frozen at 074f104 with `IMAGE_TAPS` of 2, and the outlines are stated in the
specification. `make signoff` rebuilds both levels from a clean checkout and
runs all of this; the last such run, from a clean clone of 1b42c8e, passed
everything in 22.5 minutes (`runs/signoff_clean.rst`).

What rests on estimates or is not checked:

- The top is timed through the partition's abstract and Liberty views, so its
  figures at the partition pins are estimates; the flat timing check covers
  the hierarchy with both levels' netlists and parasitics.
- Power and static drop come from a simulation without cell delays, so glitch
  power is left out, and the top's drop adds each partition's own full-load
  power (33.9 mW) as a macro figure.
- The kit's SRAM views are used as given; the RAMs' insides are black boxes to
  LVS.
- The stricter antenna deck for hardened-block pins was not run.
- Flat timing's shift hold at the fast corner is +0.050 ns, exactly the
  flow's hold margin there.
- The ECO stage (`flow/eco.tcl`) exists and has run only as a no-op, since no
  violation was left after routing.
- Four mutants survive at the top and five in the partition, each listed in
  `tb/README.rst` with the reason it does not show at the ports; both levels
  are above the bars.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the
installed `signoff` command, which is the project's sign-off and is not part
of this repository. `build/` is a scratch folder; every result is rebuilt from
the committed files.

| command | what it does |
|---|---|
| `make flow` | both levels from RTL through detailed routing |
| `make gds-channel views gds-top` | GDS of both levels and the partition's abstract and timing views |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's own checks |
| `make sim`, `make sim RUN=band` | the testbench in Verilator, all runs or one |
| `make model-test`, `make cases` | the reference model's tests, and the test vectors it generates |
| `make checks` | the project's own checks: scan shift, reset outputs, trunk and idle power, TopMetal2 spacing, flat timing |
| `bash .ci/run` | what CI runs on every landing |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers and sizing, `channel/` the partition, `top/` the top units |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and view scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `designs/` | design descriptions for sign-off |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `tests/cases/` | test vectors from the model and bad inputs for the project's checks |
