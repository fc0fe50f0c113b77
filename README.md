# Mwanza-IQC

Mwanza-IQC is the four-channel quadrature skew and imbalance corrector of a
phased-array receiver, in IHP SG13G2 at 150 MHz and, as a faster grade, at
165 MHz. Each channel takes 12-bit I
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

## Release 3.1

Release 3.1 (commit 663a0b1) is the released design. It is release 3.0's
function, pins, outlines and ports, with every level laid out again from the
same synthesized netlists. Every stage of every level now times and extracts
with the technology LEF's cut resistances (20 ohm a cut on Via1 to Via4), where
the platform's settings had left a tenth of them in the partition's and the
base top's extraction, and so in the partition's timing views, the hand-off's
SPEFs and models, the trunk report and flat timing. A stage stops if its
database holds any other value (`runs/kit_cuts.rst`). `signoff run --release`
gave SIGNOFF PASS at all six configurations (`iqc_channel`, `mwanza_iqc` and
`mwanza_iqc_deep`, each at 150 and 165 MHz) with `signoff/pending` empty, and
`make signoff` from a clean checkout of 663a0b1 passed, both tops' own checks
and proofs included (`runs/release.rst`).

Release 3.0 added the deep-capture top `mwanza_iqc_deep` beside the base top
`mwanza_iqc`, on the same partition, for arrays whose calibration tone reaches
the ADCs weaker. Its eight capture RAMs are the kit's 512 x 32 RAMs instead of
256 x 32, so each correlation averages 512 samples per channel and its noise
falls by 3 dB. A read of these RAMs takes two cycles, the correlator streams a
word every second cycle, and the capture address gains bit 8 in the register
CAP_ADDR_HI. Ports, clocks, modes, scan chains, port budgets and the channel
path are the base top's. Both tops are built from one RTL source: the define
`MWANZA_IQC_DEEP` names the top `mwanza_iqc_deep` and its file list takes the
512-word capture RAM wrapper (`doc/spec.rst`, section "Deep-capture top").

The figures below were measured on release 3.1's layouts by `signoff run
--record` at commit 31e4050 and read again by `signoff run --release`
(`runs/signoff.csv`, `runs/kit_cuts.rst`), and by the project's own checks on the
same layouts (`make checks`, `make checks CHECK_TOP=mwanza_iqc_deep`, the
stricter antenna deck, spare access and the equivalence proofs). Timing is at
the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with
extracted parasitics, 5% OCV derates and the clock uncertainty.

| target | limit | `iqc_channel` 150 / 165 MHz | `mwanza_iqc` 150 / 165 MHz | from |
|---|---|---|---|---|
| power at full load | at most 34.3 and 143.8 mW (150 MHz), 37.8 and 158.4 mW (165 MHz) | 33.0 / 36.4 mW | 139.2 / 153.2 mW | sign-off `power`, `goals` |
| clk_dsp period | 6.667 ns and 6.06 ns | setup slack +0.719 / +0.127 ns | +0.820 / +0.213 ns | sign-off |
| hold | no negative slack | +0.084 ns | +0.074 ns func, +0.100 ns shift | sign-off |
| flat timing across the hierarchy | no negative slack, both ends of the split | | +0.665 / +0.058 ns setup, +0.078 ns hold (func), +0.099 ns (shift); partition pins 0.082 ns inside their half period at 6.06 ns | `make checks`, flat |
| block model | minimum period at most the grade's | | 6.002 ns (written at 6.06 ns; the same at 6.667 ns) | hand-off views |
| throughput, latency, band change | 1 sample per cycle; at most 24 cycles, equal in every channel; at most 8 cycles | | 1.000, 20 cycles with spread 0, 7 cycles | bench, `+test=workload`, `band_change_cycles` |
| trunk insertion delay | at most 5.1 ns, every mode and corner | | 3.910 ns (`clk_scan` in shift), 2.935 ns `clk_dsp` in func | trunk report |
| skew within a partition, across the block | at most 0.6 and 0.8 ns | | 0.261 and 0.621 ns | trunk report |
| idle standard-cell power | at most 15% of full load | | 2.1% (typical corner) at both grades | trunk report |
| static IR drop | 1.5% per level | 0.086 / 0.095% | 0.264 / 0.291% | sign-off `ir` |
| data slew | the kit's limit | largest edge 2.284 ns, against 2.507 ns | largest edge 2.061 ns, against 2.507 ns | sign-off `electrical`, `make slew-report` |
| outline | fixed at RTL freeze | 646.56 x 1217.16 um | 2702.88 x 1659.42 um | sign-off `goals` |
| cells as placed | about 126,000 | 29,339 | 21,114, block 138,470, fill, decap and diodes aside | routed netlists |
| DRC and LVS | clean, no waiver | clean | clean | sign-off `drc`, `lvs` |
| antennas at partition pins | ratio at most 220 by the stricter deck | | no marker on the top's GDS | `make checks-antenna` |
| mutants | 85% of 30, 70% of 20 in control | 27/30 and 19/20 | 30/30, and 17/20 at 150 MHz, 16/20 at 165 MHz | sign-off `mutants` |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.8% | sign-off `coverage` |
| output range | -8191 to +8191 on every output | | as release 1.3, in every channel | bench, `+test=symmetric` |

![Routed deep-capture top: the strip of 129 rows with stacked pairs of 512 x 32 RAMs](runs/mwanza_iqc_deep_routed.png)

The deep top's own figures, from the same runs and checks:

| target | limit | 150 MHz | 165 MHz | from |
|---|---|---|---|---|
| power at full load | at most 143.8 mW (150 MHz), 158.4 mW (165 MHz) | 139.3 mW | 153.3 mW | sign-off `power`, `goals` |
| clk_dsp period | 6.667 ns and 6.06 ns | setup slack +0.884 ns | +0.277 ns | sign-off |
| hold | no negative slack | +0.078 ns func, +0.112 ns shift | the same layout | sign-off |
| flat timing across the hierarchy | no negative slack, both ends of the split | +0.665 ns setup, +0.085 ns hold (fast); ADC pins 0.354 ns inside their half period | +0.058 ns setup; ADC pins 0.051 ns inside their half period | `make checks`, flat |
| throughput, latency, band change | as the base | 1 sample per cycle, 20 cycles with spread 0, 7 cycles | the same | bench, `+test=workload`, `band_change_cycles` |
| trunk insertion delay | at most 5.1 ns | 3.676 ns (`clk_scan` in shift) | the same tree | trunk report |
| skew within a partition, across the block | at most 0.6 and 0.8 ns | 0.261 and 0.424 ns | the same | trunk report |
| block mean clock arrival | within 0.05 ns of 2.370 ns | 2.384 ns in the flow, 2.410 ns in the trunk report | the same | flow stages, trunk report |
| idle standard-cell power | at most 15% of full load | 1.9% (typical corner) | 1.9% | trunk report |
| static IR drop | 1.5% | 0.263% | 0.290% | sign-off `ir` |
| data slew | 0.75 ns (`set_max_transition`) | worst pin 0.564 ns | the same layout | sign-off `electrical` |
| outline | at most 4,873,500 um2 | 2702.88 x 1803.06 um, 4,873,455 um2, 1.50:1 | the same | sign-off `goals` |
| cells | 36,000 at the top | 15,126 synthesized, 23,204 in the final netlist | the same | synthesis, routed netlist |
| DRC and LVS | clean, no waiver | clean | clean | sign-off `drc`, `lvs` |
| antennas at partition pins | ratio at most 220 by the stricter deck | no marker | the same GDS | `make checks-antenna CHECK_TOP=mwanza_iqc_deep` |
| mutants | 26 of 30, 14 of 20 in control | 29/30 and 17/20 | the same bench | sign-off `mutants` |
| coverage | 90% of lines and branches | 100% and 99.8% | the same bench | sign-off `coverage` |

## Release 3.0

Release 3.0 (commit 6352dea) added the deep-capture top on release 2.1's
partition and base top, whose files it kept byte for byte, and extracted the
deep top alone with the kit's cut resistances. `signoff run --release` passed at
all six configurations and `make signoff` from a clean checkout of 6352dea
passed (`runs/release.rst`, `runs/deep_layout_2.rst`). Release 3.1 replaces its
layouts.

## Release 2.2

Release 2.2 (commit 5170292) is a maintenance release of release 2.1 and changes no layout: every
routed DEF, netlist, SPEF, abstract and timing model of both levels is release
2.1's byte for byte, so release 2.1's layout and every figure below stand. What
changed is the testbench, the flow's code and the documents
([doc/release.rst](doc/release.rst)):

- The testbench is no longer locked. Two new phases catch the top's mutants 0
  and 17, so the top's mutant count rises from 28 to 30 of 30, and four other
  survivors are proved invisible at their unit's ports (`make mutant-proofs`,
  `runs/bench_2_2.rst`). The specification now says what happens when the front
  end's divider slows or stops `clk_dsp`.
- The flow reads a pin's clock arrival and extracts for timing in one procedure
  each, the top's ECO reads its extraction before it sets budgets, and the top's
  layout stages run 120 s faster, with every routed file unchanged
  (`runs/flow_code_2_2.rst`).
- The data slews of both routed levels are measured (`make slew-report`,
  `runs/slew_2_1.rst`), and the design review gains rows W1 to W8.

Release 2.2 is signed off on the layout that release 2.1 built, at commit
ad032c3: `signoff run --record` and then `signoff run --release` gave SIGNOFF
PASS at `iqc_channel`, `iqc_channel_165`, `mwanza_iqc` and `mwanza_iqc_165`,
with every recorded figure equal to release 2.1's, and `make signoff` from a
clean checkout of the release commit 5170292 passed in 57 minutes with routed
DEFs equal to the signed-off ones (`runs/release.rst`). CI passed 20 of 20 in
22 minutes. The
figures below were measured by release 2.1's sign-off runs at commit 8cb4a8e
and read again by those of release 2.2, from the testbench's workload run, and
from the project's own checks on the same layout (`runs/power_2_1.rst`).
Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner for
hold, with extracted parasitics, 5% OCV derates and the clock uncertainty.

| target | limit | 150 MHz | 165 MHz | from |
|---|---|---|---|---|
| power at full load | at most 34.3 and 143.8 mW (150 MHz), 37.8 and 158.4 mW (165 MHz) | 32.9 mW (partition), 139.2 mW (block); release 2.0: 36.5, 153.6 | 36.2 mW, 153.1 mW; release 2.0: 40.2, 169.1 | sign-off `power`, `goals` |
| clk_dsp period | 6.667 ns and 6.06 ns | setup slack +0.469 ns (partition), +0.721 ns (top) | +0.097 ns (partition), +0.114 ns (top) | sign-off, both levels |
| hold | no negative slack | +0.073 ns (partition), +0.071 ns func and +0.089 ns shift (top) | the same | sign-off, both levels |
| flat timing across the hierarchy | no negative slack, both ends of the split | +0.680 ns setup, +0.044 ns hold (func), +0.007 ns hold (shift) | +0.073 ns setup | `make checks`, flat |
| block model | minimum period at most the grade's | 5.987 ns (written at 6.06 ns; the same at 6.667 ns) | 5.987 ns | hand-off views check |
| throughput | one sample per cycle per channel | 1.000 | 1.000 | bench, `+test=workload` |
| ADC to beamformer latency | at most 24 cycles, equal in every channel | 20 cycles, spread 0 | 20 cycles, spread 0 | bench, `+test=workload` |
| band change | at most 8 cycles | 7 cycles | 7 cycles | bench, FIGURE `band_change_cycles` |
| trunk insertion delay | at most 5.1 ns, every mode and corner | 3.993 ns (`clk_scan` in shift), 3.053 ns `clk_dsp` in func | the same tree | trunk report |
| skew within a partition | at most 0.6 ns | 0.283 ns | the same | trunk report |
| skew across the block | at most 0.8 ns | 0.618 ns | the same | trunk report |
| idle standard-cell power | at most 15% of full load | 2.0% (typical corner) | 2.0% (typical corner) | trunk report |
| static IR drop | 1.5% per level | 0.079% (partition), 0.264% (top) | 0.087%, 0.291% | sign-off `ir` |
| outline | fixed at RTL freeze | 646.56 x 1217.16 um and 2702.88 x 1659.42 um, unchanged | the same | sign-off `goals` |
| utilization | 62% partition (cells over the core less the RAMs), about 60% strip | 58.4% (partition) and 61.3% (strip) as placed by that count; the layout tool's count, cells and RAMs over the whole core, reads 64.5% on the routed partition | the same | floorplan check; `runs/slew_2_1.rst` |
| cells as placed | about 126,000 | 4 x 29,352 + 20,901 = 138,309, fill, decap and diodes aside | the same | routed DEFs |
| DRC and LVS | clean, no waiver | clean at both levels | clean | sign-off `drc`, `lvs` |
| antennas at partition pins | ratio at most 220 by the stricter deck | no marker on the top's GDS | the same GDS | `make checks-antenna` |
| mutants | 85% of 30, 70% of 20 in control | 30/30 and 17/20 (top), 27/30 and 19/20 (partition); release 2.1: 28/30 at the top | the same | sign-off `mutants`, release 2.2's bench |
| coverage | 90% of lines and branches | 99.6% and 99.0% (top), 100% and 100% (partition) | the same | sign-off `coverage`, release 2.2's bench |
| output range | -8191 to +8191 on every output | as release 1.3, in every channel | the same | bench, `+test=symmetric` |

## Release 2.1

Release 2.1 (commit da1dda1) gave back at 150 MHz the power that the 165 MHz
grade had cost, as a drop-in for release 2.0. The partition's clock tree drives
its clusters from buf_2 cells instead of the builder's buf_8 and buf_16, the
coefficient RAMs keep their lead over their output registers without delaying
the whole tree, and the flow fails a stage when a RAM's lead or a partition's
mean clock arrival leaves its budget (`runs/power_2_0.rst`,
`runs/power_2_1.rst`). It drew 32.9 and 139.2 mW at 150 MHz against 36.5 and
153.6 mW in release 2.0. `signoff run --release` passed at all four
configurations on commit 8cb4a8e, and `make signoff` from a clean checkout of it
passed in 59 minutes (`runs/release.rst`). Its layout is release 2.2's.

## Release 2.0

Release 2.0 (commit 50d6dea) added the 165 MHz grade as a drop-in for release
1.3. The RTL decodes the ring port's requests, the calibration channel and the
LMS state into registered one-hot selects beside their loads, and the
correlator, LMS, NCO and FIR take Booth products, carry-save sums and prefix
adders, with no port-visible unit gaining a cycle (`runs/grade_rtl.rst`). It
signed off with setup slack of +0.673 and +0.066 ns (partition) and +0.844 and
+0.237 ns (top) at 150 and 165 MHz, and drew 36.5 and 153.6 mW at 150 MHz
(`runs/release_2_0.rst`). `signoff run --release` passed at all four
configurations, and `make signoff` from a clean checkout of it passed in
55 minutes (`runs/release.rst`).

## Earlier releases

Each earlier release is built and signed off from its own commit, with `make
signoff` in a checkout of that commit (`runs/release.rst` has their figures,
clean-checkout runs and CI).

| release | commit | what it is | hand-off |
|---|---|---|---|
| 3.0 | 6352dea | the deep-capture top beside release 2.1's partition and base top, signed off at 150 and 165 MHz | `make handoff` |
| 2.1 | da1dda1 | release 2.0's function with a low-power clock tree, signed off at 150 and 165 MHz; release 2.2 keeps its layout | `make handoff` |
| 2.0 | 50d6dea | the 165 MHz grade on one layout per level, signed off at 150 and 165 MHz | `make handoff` |
| 1.3 | 5b0a0e0 | release 1.2's function built from RTL at 150 MHz, with spare clusters beside the ECO-prone registers | `make handoff` |
| 1.2 | 8c752ac | release 1.1's layout with the symmetric output clamp as a metal-only ECO on 27 spare cells of the partition; its `make signoff` signs off 1.1 and 1.2 | `make views handoff RELEASE=1.2` (its hand-off needs release 1.1's views built first) |
| 1.1 | 5148cf5 | outputs from -8192 to +8191; global routing without overflow | `make handoff` |
| 1.0 | 344c04e | the first hand-off; its global routes still overflowed | `make handoff` |

Release 1.3 signed off at 150 MHz with setup slack of +0.400 ns (partition) and
+0.067 ns (top), and release 1.2 with +0.369 ns and +0.159 ns.

## Status

Closed for release 3.1: `signoff run --release` gives SIGNOFF PASS at all six
configurations, and every power goal is met; `make signoff` from a clean
checkout of 663a0b1 passed in 92 minutes (`runs/release.rst`). On both tops
the project's own checks pass on release 3.1's layouts: scan shift through all
24 chains, known control outputs after reset, the trunk report in both modes at
both corners and both periods, TopMetal2 spacing, flat timing at 6.667 and
6.06 ns on each corner's extraction with both ends of the split, the spares'
pin access, the stricter antenna deck, the equivalence proofs and the proofs of
the mutant survivors. Global routing ends without overflow at every level. The
testbench passed every run on both tops at `clk_dsp` periods of 6.667, 6.06 and
5.0 ns in release 3.0's runs, and the RTL and the bench are unchanged since.
The hand-off builds the partition and both tops with `make handoff`, and
both views checks pass. Its manifest, against release 3.0's hand-off, finds
every abstract's pins, directions, shapes, outline and obstructions equal, and
46 of 54 files new in content, the SDCs being the same (`runs/release.rst`).
CI passed 27 of 27 steps in 18 minutes from a fresh clone of 663a0b1 with an
empty HOME, on a machine shared with the release runs.

Open:

- With this bench the base top's control mutant 101 survives at 165 MHz
  (16 of 20 control mutants caught, 17 at 150 MHz), where release 2.2's bench
  caught it at both periods. A better test is not written yet
  (`tb/README.rst`).
- The deep top's ADC pins keep 0.051 ns before their half period at 6.06 ns
  in flat timing. The flow ends their budget 0.2 ns early, a margin taken from
  two layouts' readings, and does not read the ports as the flat check does
  (`runs/kit_cuts.rst`).
- The deep top's NCO mutant `phase[7]` survives: the deep top advances the NCO
  every second edge and the bit never reaches the table index, which was
  argued and tried in simulation but not proved (`tb/README.rst`).
- The reference model's DC removal differs from the specification and the
  RTL in one case, which `model/README.rst` states. The model has not been
  changed.
- No committed test places a BAND write within 14 edges of an enable, which
  needs a `clk_dsp` period over 31 ns. The specification's bounds for that
  case ("Reload") rest on random trials of a probe that is not kept, and no
  proof covers them.
- In the floorplan trial the rotated RAM pairs missed hold by 0.024 ns at
  global route and stood 0.2% under the strip's utilization ceiling, so the
  stacked pairs were kept; taken through routing, the rotated pairs also
  closed (`runs/deep_floorplan_trial.rst`).
- The base top's strip tree balances its registers against the partitions'
  latest clock tree path, so a change inside a partition moves the block's
  clock latency and the origin of every port budget (design review W1). The
  deep top balances against the partitions' mean and holds the block mean
  within 0.05 ns of 2.370 ns. Release 3.1's base layout keeps the base's tree
  settings.
- Design repair keeps 10% of the kit's slew limit in hand in the partition,
  and 48 partition nets and 87 top nets have data edges over 1.0 ns at the
  slow corner (`make slew-report`). The deep top holds 0.75 ns. Release 3.1's
  partition layout keeps the partition's repair settings (design review W7).
- With `clk_dsp` stopped through a whole ring reset, the next request can get
  a dropped access's answer. The specification asks the chip for a `clk_dsp`
  edge during a ring reset (design review W8). An RTL fix waits for the next
  RTL change.
- Mutant survivors: partition 95 is neither caught nor proved, because the
  specification states no spacing of reloads at the partition's ports, and
  partition 8 and 13 (the reset one edge late) are caught only by the
  project's own assertions, which sign-off's bench rules refuse. Partition 12
  is proved in func mode only (`tb/README.rst`).
- Power recovery by sizing and leaf gates in the RTL were not tried, since the
  clock tree alone met every goal. The strip keeps the tree builder's own
  leaves, because smaller ones moved the block's mean clock arrival
  (`runs/power_2_1.rst`).
- `make handoff` builds its reference, release 3.0's hand-off, from its
  commit, and that build each earlier release's in turn. The chain stops at
  release 1.3, whose manifest needs release 1.2's hand-off, which no make
  builds, so a machine without a built reference needs `HANDOFF_REFERENCE`
  (`runs/release.rst`).
- On release 2.1's layout flow, placement variant 2 ended the top's global
  route one track over capacity, which the route check refuses, though its
  flat timing passed. It has not been tried on release 3.1's flow.

What rests on estimates or is not checked:

- The top is timed through the partition's abstract and Liberty views; the
  flat timing check covers the hierarchy with both levels' netlists and
  parasitics at each corner's extraction.
- Power and static drop come from a simulation without cell delays, so glitch
  power is left out. Sign-off counts each partition at channel 0's activity,
  so its full load (139.2 mW at 150 MHz) is above the trunk report's
  112.9 mW.
- The Booth multiply is proved at 8 x 5 and 10 x 8; at the design's widths it
  rests on simulation of every input pair.
- The kit's SRAM views are used as given; the RAMs' insides are black boxes to
  LVS.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, OpenROAD and KLayout for pictures and the GDS merge, Verilator,
SymbiYosys with Z3 for the proofs, and the installed `signoff` command, which is the project's sign-off and is not part
of this repository. `build/` is a scratch folder; every result is rebuilt from
the committed files.

| command | what it does |
|---|---|
| `make flow` | both levels from RTL through detailed routing |
| `make gds-channel views gds-top` | GDS of both levels and the partition's abstract and timing views |
| `make handoff` | the hand-off views of the partition and both tops (GDS, LEF, Liberty, netlists, SPEF, SDC at each grade, trunk report) under `build/handoff`, with a manifest that compares every file with release 3.0's hand-off, named by `HANDOFF_REFERENCE` or built from its commit |
| `make route-deep gds-deep` | the deep-capture top from RTL through detailed routing and GDS, in `build/mwanza_iqc_deep` |
| `make checks CHECK_TOP=mwanza_iqc_deep` | the project's own checks on the deep-capture top (also `checks-antenna`, `checks-views`); `make check-spares-deep`, `make equivalence-deep` and `make slew-report-deep` likewise |
| `make check-base-digests` | the partition's and base top's netlists, DEFs, SPEFs and views against release 3.1's digests |
| `make sim TB_DESIGN=mwanza_iqc_deep` | the testbench on the deep-capture top; `make sim-reset-gate` shows its read rule's assertion stop a capture whose gates open in reset |
| `make power-groups` | each level's sign-off power by group (clock tree, flops, logic, RAMs) and by unit |
| `make slew-report` | each routed level's data slews at the slow corner in func: pins over 0.5 and 1.0 ns and the worst ten with their drivers, in `build/slew_report.txt` |
| `make trunk-record` | the trunk report of record, `runs/trunk_report.txt`, with its commit and layout digests |
| `make signoff` | the partition and both tops from a clean checkout to GDS, then `signoff run` at all six configurations, the project's own checks of both tops, the stricter antenna deck, the spares' pin access, the proof of each routed netlist and the mutant proofs |
| `make sim`, `make sim RUN=band` | the testbench in Verilator, all runs or one; `TB_PERIOD_NS=6.06` runs it at another `clk_dsp` period |
| `make model-test`, `make cases` | the reference model's tests, and the test vectors it generates |
| `make arith-check`, `make arith-prove` | the shared Booth multiply and prefix adder against the integer product and sum, in simulation and by proof |
| `make mutant-proofs`, `make mutant-proofs-bad` | proofs that survivors of the mutant check cannot show at the partition's ports, and the same proof failing on a visible mutant (`tests/proofs/README.rst`) |
| `make checks` | the project's own checks: scan shift, reset outputs, trunk and idle power, TopMetal2 spacing, flat timing |
| `make check-spares` | the pin access of every spare cell in both routed layouts |
| `make eco ECO_NAME=... ECO_PATCH=... ECO_CHANGE=...` | a metal-only ECO on the routed partition: a patch to a copy of the sources and a spare list, with its route check and proof (`eco/README.rst`) |
| `make flow PLACE_VARIANT=2 BUILD=build/p2` | another placement of the same netlist, in a folder of its own |
| `make grade` | a trial layout at another period in `build/grade`, and its failing endpoints by class |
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
| `tests/proofs/` | the proofs on the mutant check's survivors |
