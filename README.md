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
[doc/integration.rst](doc/integration.rst) (placing, connecting and timing the
block) and [doc/design_review.rst](doc/design_review.rst). The release note is
[doc/release.rst](doc/release.rst).

## Release 1.2

Release 1.2 keeps both output components of every channel within -8191 to
+8191, so that the beamformer can negate Q to form the conjugate. It is
release 1.1's layout with a metal-only ECO on 27 spare cells of the partition
([eco/README.rst](eco/README.rst), `runs/eco.rst`): the cells, their places,
the fill, the base layers, the clock tree and the Metal5 and TopMetal1 wiring
are release 1.1's, and so are the pins, outlines, supply straps and abstracts
of both levels and the top's own database. The figures come from `signoff run`
with `--release` at both levels of release 1.2 (SIGNOFF PASS at
`iqc_channel_eco` and `mwanza_iqc_eco`), from the testbench's workload run, and
from the project's own checks on its layout. Release 1.2 is commit 8c752ac. A
`make signoff` from a clean checkout of it, which rebuilds and signs off both
releases, passed in 69.6 minutes, and CI passed 14 of 14 steps
(`runs/release.rst`).
Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner for
hold, with extracted parasitics, 5% OCV derates and the clock uncertainty.

| target | limit | measured | from |
|---|---|---|---|
| output range | -8191 to +8191 on every output | -8191 for sums of -8192 and -8193, +8191 for +8191, in every channel | bench, `+test=symmetric` |
| clk_dsp period | 6.667 ns (150 MHz) | setup slack +0.369 ns (partition), +0.159 ns (top) | sign-off, both levels |
| hold | no negative slack | +0.054 ns (partition), +0.073 ns func and +0.098 ns shift (top) | sign-off, both levels |
| throughput | one sample per cycle per channel | 1.000 | bench, `+test=workload` |
| ADC to beamformer latency | at most 24 cycles, equal in every channel | 20 cycles, spread 0 | bench, `+test=workload` |
| band change | at most 8 cycles | 7 cycles in every run that places a BAND write | bench, FIGURE `band_change_cycles` |
| trunk insertion delay | at most 5.1 ns, every mode and corner | 2.49 ns func, 3.45 ns shift (slow); 4.39 ns on the `clk_ring` tree in shift | trunk report on the ECO layout |
| skew within a partition | at most 0.6 ns | 0.135 ns | trunk report on the ECO layout |
| skew across the block | at most 0.8 ns | 0.430 ns | trunk report on the ECO layout |
| idle standard-cell power | at most 15% of full load | 1.4% (typical corner) | trunk report on the ECO layout |
| static IR drop | 1.5% per level | 0.101% (partition), 0.270% (top), at full load | sign-off `ir` |
| outline | fixed at RTL freeze | 646.56 x 1217.16 um and 2702.88 x 1659.42 um, unchanged (1.63:1) | sign-off `goals` |
| cells as placed | about 126,000 | 4 x 27,956 + 19,933 = 131,757, of which 1,230 are spares (27 now in use) | sign-off `placement` |
| metal-only ECO | no cell added, removed or moved | 0, 0 and 0; 69 nets routed again; no change on Metal5 to TopMetal1 | sign-off `frozen` |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off `drc`, `lvs` |
| antennas at partition pins | ratio at most 220 by the stricter deck | no marker on the ECO top's GDS | `eco-checks-antenna` |
| mutants | 85% of 30, 70% of 20 in control | 29/30 and 17/20 (top), 26/30 and 19/20 (partition) | sign-off `mutants` |
| coverage | 90% of lines and branches | passes at both levels | sign-off `coverage` |

## Release 1.1

Release 1.1 is commit 5148cf5 and the layout that `make flow` still builds,
byte for byte, from this repository. Its outputs range from -8192 to +8191.
It replaces release 1.0 (344c04e), whose global routes still overflowed. Its
figures, its clean-checkout run (33.4 minutes at 75972cd) and its CI are in
`runs/release.rst` and [doc/release.rst](doc/release.rst); it differs from
release 1.2 in setup slack (+0.376 ns in the partition), skew within a
partition (0.141 ns) and full-load power (140.9 mW). `make signoff` signs off
both releases.

## Status

Closed: both levels of both releases pass `signoff run`, and the project's own
checks pass on both layouts (scan shift through all 24 chains, known control
outputs after reset, the trunk report in both modes at both corners, TopMetal2
spacing, flat timing across the hierarchy, and the stricter antenna deck).
Global routing of release 1.1 ends without overflow at both levels. The
hand-off views of either release build with `make handoff` and pass their own
check. The ECO netlist of release 1.2 is proved equal to its RTL.

Open:

- Two of the partition's surviving mutants (its reset asserted one edge late)
  are caught only by the project's own runs, since the assertions read inside
  the design, which sign-off's bench rules refuse (`make sim-late-reset`). The
  top's mutant 14, the ring port's abandoned flag, needs an access longer than
  the ring allows at 150 MHz and survives (`tb/README.rst`).

What rests on estimates or is not checked:

- The top is timed through the partition's abstract and Liberty views; the
  flat timing check covers the hierarchy with both levels' netlists and
  parasitics.
- Power and static drop come from a simulation without cell delays, so glitch
  power is left out. Sign-off counts each scan flop's clock-pin energy twice and
  each partition at channel 0's activity, so its full load (141.3 mW) is above
  the trunk report's 114.2 mW (`runs/trunk.rst`).
- Sign-off's frozen check cannot compare the top of release 1.2 with release
  1.1's, since the top's DEF is release 1.1's own file; it compares the top's
  netlist, ports and clock tree.
- The kit's SRAM views are used as given; the RAMs' insides are black boxes to
  LVS.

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
| `make eco-partition eco-block` | release 1.2: the ECO on release 1.1's routed partition, its timing, GDS and views, and the top on them |
| `make handoff`, `make handoff RELEASE=1.2` | the hand-off views of both levels of a release (GDS, LEF, Liberty, netlists, SPEF, SDC, trunk report, manifest) under `build/handoff` or `build/handoff-1.2` |
| `make signoff` | both releases from a clean checkout to GDS, then `signoff run` at both levels of each, the project's own checks and the stricter antenna deck on each layout, and the ECO's proof |
| `make sim`, `make sim RUN=band` | the testbench in Verilator, all runs or one (`make eco-sim` for release 1.2's) |
| `make model-test`, `make cases` | the reference model's tests, and the test vectors it generates |
| `make checks` | the project's own checks: scan shift, reset outputs, trunk and idle power, TopMetal2 spacing, flat timing |
| `make eco-spare-channel ECO_GATE=... ECO_SPARE=...` | a metal-only ECO onto a spare cell, with its equivalence proof |
| `bash .ci/run` | what CI runs on every landing |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1: `lib/` wrappers and sizing, `channel/` the partition, `top/` the top units |
| `eco/` | release 1.2: the patches to the RTL, model, cases and bench, the spares that take the change, and its make targets |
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
