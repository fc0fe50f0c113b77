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

## Release 1.3

Release 1.3 has release 1.2's function, pins and outlines, and is built from
RTL: the symmetric output clamp (both output components of every channel within
-8191 to +8191) is now ordinary logic ahead of the output register, where
release 1.2 carried it as a metal-only ECO. Both levels were synthesized,
placed and routed again with the 150 MHz settings. Spare-cell clusters now
stand beside the registers that a functional ECO is most likely to touch, and
every spare pin keeps a clear via position in the routed layout. The testbench
holds at any `clk_dsp` period. The figures come from `signoff run` at both
levels (SIGNOFF PASS at `iqc_channel` and `mwanza_iqc` with `--release`), from the
testbench's workload run, and from the project's own checks on the layout.
Release 1.3 is commit 5b0a0e0. A `make signoff` from a clean checkout of it
passed in 33.4 minutes, and CI passed 13 of 13 steps (`runs/release.rst`). Timing is at the slow corner (1.08 V, 125 C) for setup
and the fast corner for hold, with extracted parasitics, 5% OCV derates and the
clock uncertainty.

| target | limit | measured | from |
|---|---|---|---|
| output range | -8191 to +8191 on every output | -8191 for sums of -8192 and -8193, +8191 for +8191, in every channel | bench, `+test=symmetric` |
| clk_dsp period | 6.667 ns (150 MHz) | setup slack +0.400 ns (partition), +0.067 ns (top) | sign-off, both levels |
| hold | no negative slack | +0.050 ns (partition), +0.071 ns func and +0.107 ns shift (top) | sign-off, both levels |
| throughput | one sample per cycle per channel | 1.000 | bench, `+test=workload` |
| ADC to beamformer latency | at most 24 cycles, equal in every channel | 20 cycles, spread 0 | bench, `+test=workload` |
| band change | at most 8 cycles | 7 cycles in every run that places a BAND write | bench, FIGURE `band_change_cycles` |
| trunk insertion delay | at most 5.1 ns, every mode and corner | 2.54 ns func, 3.52 ns shift (slow); 4.42 ns on the `clk_ring` tree in shift | trunk report |
| skew within a partition | at most 0.6 ns | 0.168 ns | trunk report |
| skew across the block | at most 0.8 ns | 0.571 ns | trunk report |
| idle standard-cell power | at most 15% of full load | 1.4% (typical corner) | trunk report |
| static IR drop | 1.5% per level | 0.081% (partition), 0.275% (top), at full load | sign-off `ir` |
| outline | fixed at RTL freeze | 646.56 x 1217.16 um and 2702.88 x 1659.42 um, unchanged (1.63:1) | sign-off `goals` |
| cells as placed | about 126,000 | 4 x 28,263 + 20,313 = 133,365, of which 1,540 are spares | sign-off `placement` |
| spares | within reach of the ECO-prone registers, every pin reachable | within 100 um of every output, coefficient control, gate controller and ring port register; every spare pin has a clear via position | floorplan check, `make check-spares` |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off `drc`, `lvs` |
| antennas at partition pins | ratio at most 220 by the stricter deck | no marker on the top's GDS | `make checks-antenna` |
| mutants | 85% of 30, 70% of 20 in control | 29/30 and 17/20 (top), 26/30 and 19/20 (partition) | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.6% and 99.1% (top), 100% and 100% (partition) | sign-off `coverage` |

## Earlier releases

Each earlier release is built and signed off from its own commit, with `make
signoff` in a checkout of that commit (`runs/release.rst` has their figures,
clean-checkout runs and CI).

| release | commit | what it is | hand-off |
|---|---|---|---|
| 1.2 | 8c752ac | release 1.1's layout with the symmetric output clamp as a metal-only ECO on 27 spare cells of the partition; its `make signoff` signs off 1.1 and 1.2 | `make views handoff RELEASE=1.2` (its hand-off needs release 1.1's views built first) |
| 1.1 | 5148cf5 | outputs from -8192 to +8191; global routing without overflow | `make handoff` |
| 1.0 | 344c04e | the first hand-off; its global routes still overflowed | `make handoff` |

Release 1.2 signed off with setup slack of +0.369 ns (partition) and +0.159 ns
(top), and release 1.1 with +0.376 ns and +0.159 ns. The top of release 1.3
reads less (+0.067 ns), because its layout is a new one: the worst path runs
from the LMS's step count (`u_lms.product_step`) through the operand select
into `u_lms.operand_desired_held`.

## Status

Closed: both levels pass `signoff run`, and the project's own checks pass on the
layout (scan shift through all 24 chains, known control outputs after reset,
the trunk report in both modes at both corners, TopMetal2 spacing, flat timing
across the hierarchy, the spares' pin access and the stricter antenna deck).
Global routing ends without overflow at both levels. The hand-off views build
with `make handoff` and pass their own check, and their manifest compares every
file with release 1.2's. Each routed netlist is proved equal to the RTL
(`make equivalence`, EQUIVALENT at both levels).

The testbench passes every run at `clk_dsp` periods of 6.667, 6.06 and 5.0 ns
(`tb/README.rst`). A trial layout at the faster grade's 6.06 ns
(`runs/grade_165.rst`, `make grade`) misses at the top by 0.015 to 1.198 ns
across three placements, and the record classes every failing endpoint and
names the change at its cause. Nothing of it is in the release.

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
  each partition at channel 0's activity, so its full load (143.8 mW) is above
  the trunk report's 117.1 mW (`runs/trunk.rst`). The block's slow model
  gives `clk_dsp` a minimum period of 6.548 ns, from the flow's own extraction,
  while sign-off's reads the top's slack 0.05 ns lower
  ([doc/integration.rst](doc/integration.rst), Release 1.3).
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
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, trunk report) under `build/handoff`, with a manifest that compares every file with release 1.2's |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at both levels, the project's own checks, the stricter antenna deck, the spares' pin access and the proof of each routed netlist |
| `make sim`, `make sim RUN=band` | the testbench in Verilator, all runs or one; `TB_PERIOD_NS=6.06` runs it at another `clk_dsp` period |
| `make model-test`, `make cases` | the reference model's tests, and the test vectors it generates |
| `make arith-check`, `make arith-prove` | the shared Booth multiply and prefix adder against the integer product and sum, in simulation and by proof |
| `make checks` | the project's own checks: scan shift, reset outputs, trunk and idle power, TopMetal2 spacing, flat timing |
| `make check-spares` | the pin access of every spare cell in both routed layouts |
| `make eco ECO_NAME=... ECO_PATCH=... ECO_CHANGE=...` | a metal-only ECO on the routed partition: a patch to a copy of the sources and a spare list, with its route check and proof (`eco/README.rst`) |
| `make grade` | the trial layout at 6.06 ns in `build/grade`, and its failing endpoints by class |
| `bash .ci/run` | what CI runs on every landing |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers and sizing, `channel/` the partition, `top/` the top units |
| `eco/` | the make targets of a metal-only ECO on spare cells, and the scratch change that CI runs |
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
| `tests/arith/` | the self-check and the proofs of the shared arithmetic |
