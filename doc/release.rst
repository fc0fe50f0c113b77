Release notes
=============

Release 3.1
-----------

Release 3.1 (commit 663a0b1) lays out the partition and both tops again on release 3.0's
synthesized netlists, with the kit's cut resistances at every stage of every level. Its function,
pins, outlines, supply straps, abstract pins and shapes, and the cycles at every port are release
3.0's. ``signoff run --release`` passed at all six configurations, and ``make signoff`` from a
clean checkout of the release commit passed (``runs/release.rst``).

* Every stage times and extracts with the technology LEF's cut resistances, 20 ohm a cut on Via1
  to Via4, 4.0 ohm on TopVia1 and 2.2 ohm on TopVia2, and stops where the database holds others.
  In release 3.0 the partition and the base top extracted with a tenth of them, and so did the
  partition's timing views, the hand-off's SPEFs and models of both levels, the trunk report and
  flat timing (``runs/kit_cuts.rst``).
* Every routed DEF, netlist, SPEF, abstract and timing model is new. ``make check-base-digests``
  holds the partition's and the base top's files to release 3.1's digests.
* The deep top's root takes delay cells to hold its block mean within 0.05 ns of 2.370 ns, and its
  budget at the partitions' pins ends 0.2 ns before their half period.
* ``make handoff`` compares every file with release 3.0's hand-off, named by ``HANDOFF_REFERENCE``
  or built from its own commit. The reference builds run git on this repository, but the chain of
  earlier releases stops at release 1.3, whose manifest needs release 1.2's hand-off.
* The specification and the interface page state what the block does at its ports where they were
  wrong or silent: the enable times (three cycles from a CH_CTRL write with the gate closed), the
  DC accumulator's update, when a reload restarts or waits for a free set, the calibration
  status and capture RAMs after an abort, and requests that a ``clk_dsp`` reset meets. The RTL is
  unchanged.

Known in this release:

* With this release's testbench the base top's control mutant 101 survives in the 165 MHz sign-off
  (16 of 20 caught, the bar is 14).
* The deep top's ADC pins are reached 0.051 ns before the end of their half period at 6.06 ns in
  flat timing, the smallest margin of the split in either top.
* The partition keeps its design repair's slew setting and the base top its strip tree's balance,
  which design review rows W7 and W1 would change.

Release 3.0
-----------

Release 3.0 (commit 6352dea) adds the deep-capture top ``mwanza_iqc_deep`` beside the base top,
with eight 512 x 32 capture RAMs on the unchanged partition. ``signoff run --release`` passed at
all six configurations, and ``make signoff`` from a clean checkout of the release commit passed
(``runs/release.rst``).

* The capture depth is a parameter of the shared RTL. The define ``MWANZA_IQC_DEEP`` names the
  deep top, and each top's file list picks its capture RAM wrapper ``iqc_capture_ram``. The base
  top's netlist and routed DEF, and every file of the partition, are release 2.1's byte for byte,
  which ``make check-base-digests`` holds in CI.
* On the deep top a capture RAM read takes two cycles, with assertions of the rule in the RTL, the
  correlator streams a word every second cycle with 35-bit sums rounded by 19 bits, and
  CAP_ADDR_HI at 0x00E2 holds the capture address's bit 8.
* The testbench runs both tops from one source, with the deep top's calibration, capture reads
  above word 255, aimed band writes across the longer run and resets one cycle after capture reads.
* The deep top's own flow config and constraints: stacked RAM pairs in a strip of 129 rows, its
  strip balanced against the partitions' mean clock arrival, design repair held to 0.75 ns of
  data slew, and extraction with the kit's via resistance. Its budget at the partitions' pins ends
  0.1 ns before their half period, which holds the ADC feeds' hold padding inside the half-period
  split that flat timing checks.
* ``make signoff`` and ``make handoff`` cover both tops, and the hand-off's manifest compares with
  release 2.2's.

Known in this release:

* With this release's testbench the base top's control mutant 101 survives in the 165 MHz sign-off
  (16 of 20 caught, the bar is 14), where release 2.2's bench caught it at both grades.
* The deep top's ADC pins are reached 0.031 ns before the end of their half period at 6.06 ns in
  flat timing, the smallest margin of the split in either top.

Release 2.2
-----------

Release 2.2 is a maintenance release of release 2.1. It changes no layout: every routed DEF,
netlist, SPEF, abstract and timing model is release 2.1's byte for byte, and so every figure of
release 2.1 stands.

Changes from 2.1
~~~~~~~~~~~~~~~~

* The testbench is no longer locked, and two new phases catch the top's mutants 0 and 17. The
  ``calib`` run ends with calibration runs whose channel-3 pass a ring read moves by an odd and an
  even count of cycles, so the latched band is read at both parities. The ``resets`` run ends with
  a ring reset while ``clk_dsp`` is held in a coefficient write, which the specification now
  allows. The top's mutants rise from 28 to 30 of 30.
* ``make mutant-proofs`` proves survivors equivalent at their unit's ports under the
  specification's port rules (``tests/proofs/README.rst``).
* The specification says what the block does when the front end's divider slows or stops
  ``clk_dsp``. The bench found one case it cannot handle, a ring reset with ``clk_dsp`` stopped
  throughout, and the specification now asks the chip for a clock edge during a ring reset
  (design review W8).
* The flow's clock-arrival parse and its extraction for timing each stand once. The top's ECO now
  reads its extraction before it sets budgets and reports, and the top's tree, global route and
  final stages run 120 s faster (``runs/flow_code_2_2.rst``).
* Data slews of both routed levels are measured by ``make slew-report`` (``runs/slew_2_1.rst``),
  and the specification sets the slew limit for the next layout change.
* The design review holds rows W1 to W8 from a review of release 2.1, and the integration notes
  give the chip its clock origin and each scan input's hold at the fast corner.
* Open items are listed in ``signoff/pending``, which replaces ``tb/pending``.

``make handoff`` builds the release under ``build/handoff`` and compares every file with release
2.1's hand-off, built from its own commit (da1dda1).

Release 2.1
-----------

Release 2.1 is the sixth hand-off of Mwanza-IQC, a drop-in for release 2.0 that gives back at
150 MHz the power that the 165 MHz grade had cost. Its function, pins, outlines, supply straps,
abstract shapes and the cycles at every port are release 2.0's, and one layout per level still
signs off at both grades.

Changes from 2.0
~~~~~~~~~~~~~~~~

* The partition's clock tree drives its clusters from buf_2 cells aiming at 0.2 ns of slew at the
  slow corner, where the tree builder had put a buf_8 or buf_16 in front of every cluster. Its
  toggling branches drew 6.4 mW of the partition's 36.5 mW (``runs/power_2_0.rst``), and the
  partition now draws 32.9 mW (``runs/power_2_1.rst``).
* The coefficient RAMs' output registers take a cell ahead of their clock pins after the tree is
  built, in place of an early RAM clock, and cells at the partition's clock root hold its mean
  clock arrival within 0.05 ns of release 2.0's. Every stage from the tree on fails when a RAM
  leads its output registers by less than planned or the mean leaves its window.
* The top's repair holds both ends of the split at every partition pin, in both modes and at both
  corners, from each partition's own mean, and the release takes the flow's default placement.
  Flat timing passes on it and on two other placements.
* The ``clk_ring`` tree is balanced in shift, where ``clk_scan`` drives both trees, and needs no
  delay cell. The trunk's largest insertion falls from 4.702 to 3.993 ns.
* ``make power-groups`` splits each level's sign-off power by group and unit, and ``make
  trunk-record`` writes the trunk report of record under ``runs/``.

``make handoff`` builds the release under ``build/handoff``, and builds release 2.0's hand-off from
its own commit (50d6dea) to compare with.

Figures
~~~~~~~

=============================  ============  ============  ============  ============
figure                         partition,    partition,    top,          top,
                               150 MHz       165 MHz       150 MHz       165 MHz
=============================  ============  ============  ============  ============
power at full load (mW)        32.9          36.2          139.2         153.1
goal (mW)                      34.3          37.8          143.8         158.4
setup slack, slow corner (ns)  +0.469        +0.097        +0.721        +0.114
hold slack, fast corner (ns)   +0.073        +0.073        +0.071        +0.071
static drop (%)                0.079         0.087         0.264         0.291
=============================  ============  ============  ============  ============

Release 2.0
-----------

Release 2.0 is the fifth hand-off of Mwanza-IQC as a hard macro, and the first
with two grades. Each level has one layout, built with ``clk_dsp`` at 6.06 ns,
and sign-off times it at 6.667 ns (150 MHz) and at 6.06 ns (165 MHz). Its
function, pins, outlines and supply straps and the cycles at every port are
release 1.3's, so it drops into release 1.3's place at either grade.

Changes from 1.3
~~~~~~~~~~~~~~~~

* The RTL removes the decodes and long sums behind the paths that missed
  6.06 ns in release 1.3's trial (``runs/grade_165.rst``). The ring port's
  ``clk_dsp`` side holds each request decoded into one-hot register selects
  and a command class. The calibration sequencer keeps a one-hot copy of the
  channel for each group of selects, the correlator's sums clear from
  registers of their own, the LMS runs on a one-hot state with registered
  requests to the arbiters, and each capture RAM has enables of its own. The
  correlator and the LMS multiply with radix-4 Booth products in carry-save
  form, and the NCO's phase, their sums and the FIR's tap sum resolve through
  a prefix adder. No unit whose cycles reach a port gains a cycle
  (``runs/grade_rtl.rst``).
* The flow builds every stage at 6.06 ns. Repair sets the partitions' port
  budgets once the stage's wires have parasitics, takes no x1 buffer and keeps
  slew and load in hand at the top. Each stage has a setup margin of its own,
  and the RAM clocks are built into the tree ahead of their output registers
  (``runs/flow_165.rst``). ``PLACE_VARIANT`` draws another placement.
* The flat check times each corner on its own extraction, at 6.667 and
  6.06 ns. The views check fails if the slow model's minimum period for
  ``clk_dsp`` exceeds 6.06 ns. The trunk report gives the slack of every gate
  enable at both periods and the idle ratio at 165 MHz, and ``make
  arith-check`` and ``make arith-prove`` check the shared multiply and adder.
* The hand-off adds ``func_165_resolved.sdc``, and one set of timing models
  serves both grades (:doc:`integration`, Release 2.0). Its manifest compares
  every file with release 1.3's hand-off and fails unless both abstracts keep
  release 1.3's pins, outlines, straps and obstructions.

``make handoff`` builds the release under ``build/handoff``, and builds release
1.3's hand-off from its own commit (5b0a0e0) to compare with.

Figures
~~~~~~~

Sign-off runs at each level and grade on the one layout, with
``signoff/iqc_channel.toml`` and ``signoff/mwanza_iqc.toml`` at 150 MHz and
their ``_165`` copies at 165 MHz. Each top run counts every partition at the
partition's own power at the same clock.

=============================  ============  ============  ============  ============
figure                         partition,    partition,    top,          top,
                               150 MHz       165 MHz       150 MHz       165 MHz
=============================  ============  ============  ============  ============
setup slack, slow corner (ns)  +0.673        +0.066        +0.844        +0.237
hold slack, fast corner (ns)   +0.044        +0.044        +0.073        +0.073
power at full load (mW)        36.5          40.2          153.6         169.1
static drop (%)                0.090         0.099         0.293         0.323
=============================  ============  ============  ============  ============

The partition's worst setup path is the coefficient RAM read and the top's the
NCO's sine into the correlator. Flat timing across both levels reads +0.679
and +0.072 ns of setup at the two periods and +0.077 ns of hold. The trunk's
largest insertion is 4.702 ns (the ``clk_ring`` tree in shift), its skew
0.109 ns in each partition and 0.553 ns across the block, and the idle
standard cells draw 2.0% of full load at both grades (``runs/release_2_0.rst``).

Throughput (one sample per cycle), latency (20 cycles in every channel) and
band change (7 cycles) are those of every release, at both grades. The bench
catches 28 of 30 mutants and 17 of 20 in control at the top, and 27 of 30 and
19 of 20 in the partition, and covers 99.6% of the top's lines and 99.0% of
its branches and all of the partition's (``tb/README.rst``).

Known limits
~~~~~~~~~~~~

Those of release 1.3 stand, but for its top's setup slack. In addition:

* The top's slack at 6.06 ns still moves with placement. Three placements of
  the released netlist read +0.250, +0.164 and +0.005 ns at the top and
  +0.051, +0.072 and +0.011 ns in the partition in the flow's timing. The
  release takes the second, since the first brings partition 2's ADC inputs
  9 ps ahead of the partition's mean clock arrival in shift and the third
  leaves one track of overflow (``runs/release_2_0.rst``). The flow does not
  hold that early end of the split, so another placement can miss it again.
* The slow model's minimum period for ``clk_dsp`` is 5.988 ns, 0.072 ns under
  the grade's period, set by the partition's path from the Farrow's last
  Horner step into the FIR's direct term (``u_wl_fir.u_direct_im.high_sum``).
* The capture RAMs' early clocks set most of the trunk's skew across the
  block, 0.553 ns against the limit of 0.8 ns.
* The top's mutant 0, a latched band bit that toggles through its own hold,
  survives, because the LMS samples the band once and the locked bench sees
  the right value in every run. Its mutant 17, the ring port's abandoned
  flag, still needs a ``clk_dsp`` slower than 150 MHz to show.
* The correlator's result leaf gates are 5 to 8 gates deep from the
  sequencer's state, as in release 1.3. They met in every layout recorded.
* The Booth multiply is proved at 8 x 5 and 10 x 8 only. At the design's
  widths it rests on simulation of every input pair, which ``make
  arith-check`` runs up to 17 x 8 and which ran outside it at 16 x 16 and
  18 x 16.

Release 1.3
-----------

Release 1.3 is the fourth hand-off of Mwanza-IQC as a hard macro. Its function,
pins, outlines and port cycles are release 1.2's, and it is built from RTL:
release 1.2 carried the symmetric output clamp as a metal-only ECO, and the
clamp is now part of the RTL, the reference model and the testbench
(:doc:`spec`, Widely-linear FIR). Both levels were synthesized, placed and
routed again with the 150 MHz settings. The commit that it is built from is
named in ``runs/release.rst``.

Changes from 1.2
~~~~~~~~~~~~~~~~

* The clamp is a compare on the result register ahead of the output register,
  in ``rtl/channel/iqc_wl_fir.sv``. ``make flow`` builds it from RTL, and the
  proof compares each routed netlist with that RTL.
* Spare-cell clusters stand beside the output registers and the coefficient
  control in each partition, and beside the gate controller and the ring port
  at the top, on top of the 1% grid, so that every such register has a spare
  within 100 um. Global routing keeps one via position clear on every free
  spare output, and ``make check-spares`` fails on any spare pin that the
  routed wiring shuts in. In release 1.1's layout, 20 spare pins had no
  access left.
* The partition's outline is built as fixed at RTL freeze rather than derived
  from the synthesized area, which the clamp's cells would have widened by one
  site.
* The testbench holds at any ``clk_dsp`` period. It takes ``tone_req``'s fall
  with a monitor and checks it on the exact edge that the specification gives,
  and every run passes at 6.667, 6.06 and 5.0 ns (``tb/README.rst``).
* The pins, their shapes, the outlines, the supply straps and the obstructions
  of both abstracts are release 1.2's. The antenna figures of the abstracts'
  pins, the GDS, databases, netlists, SPEF and Liberty of both levels differ
  (:doc:`integration`, Release 1.3). The functional SDCs take ``clk_dsp``'s
  period from ``CLK_DSP_PERIOD`` when a trial layout sets it, and are
  otherwise release 1.2's.

``make handoff`` builds the release under ``build/handoff``, and its manifest
compares every file with release 1.2's hand-off, which it builds from release
1.2's own commit.

Figures
~~~~~~~

The figures come from ``signoff run`` at both levels and from the project's own
checks on the layout (``runs/release.rst``).

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.400              +0.067
hold slack, fast (ns)          +0.050              +0.071
power at full load, typ (mW)   34.3                143.8
static drop (% of supply)      0.081               0.275
cells as placed                28,263              20,313
spare cells                    330                 220
=============================  ==================  ==================

Throughput (one sample per cycle), latency (20 cycles in every channel) and
band change (7 cycles) are those of every release. The clock trunk's insertion
is 2.54 ns in func and 3.52 ns in shift at the slow corner, with 0.168 ns of
skew within a partition and 0.571 ns across the block, and idle power is 1.4%
of full load.

Known limits
~~~~~~~~~~~~

Those of release 1.1 below stand. Release 1.2's own two limits concerned its
ECO and no longer apply. In addition, the top's setup slack is +0.067 ns,
against +0.159 ns in releases 1.1 and 1.2. Its worst path runs from the LMS's
step count through the operand select into ``u_lms.operand_desired_held``, and
it is met at every corner.

Release 1.2
-----------

Release 1.2 is the third hand-off of Mwanza-IQC as a hard macro. It keeps both
output components of every channel within -8191 to +8191 (``sat14s``), so that
the beamformer can negate Q for the conjugate, and changes nothing else that
the chip sees (:doc:`spec`, Widely-linear FIR). It is release 1.1's layout with
a metal-only ECO in the partition, on 27 of its spare cells (``eco/README.rst``,
``runs/eco.rst``). The commit that it is built from is named in
``runs/release.rst``.

Changes from 1.1
~~~~~~~~~~~~~~~~

* Bit 0 of each output register now takes ``r[0] | (r[13] & ~|r[12:1])`` of
  its result register, which turns -8192 into -8191. The RTL, model, cases and
  bench of release 1.2 are release 1.1's with the patches in ``eco/patches``.
* The partition's cells, their places, the fill, the base layers, the clock
  tree and its Metal5 and TopMetal1 wiring are release 1.1's. 69 nets were
  routed again on Metal1 to Metal4.
* The pins, outline, supply straps and abstracts of both levels, and the top's
  own database, DEF, netlist and SPEF, are release 1.1's. The partition's GDS,
  netlists, SPEF and Liberty and the block's GDS and Liberty differ
  (:doc:`integration`, Release 1.2).

``make handoff RELEASE=1.2`` builds the release under ``build/handoff-1.2``,
with the same files as release 1.1 and a manifest that marks each file that
differs from release 1.1's.

Figures
~~~~~~~

The figures come from ``signoff run`` at both levels of release 1.2
(``signoff/iqc_channel_eco.toml``, ``signoff/mwanza_iqc_eco.toml``) and from
the project's own checks on its layout (``runs/eco.rst``, ``runs/release.rst``).

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.369              +0.159
hold slack, fast (ns)          +0.054              +0.073
power at full load, typ (mW)   33.7                141.3
static drop (% of supply)      0.101               0.270
cells added, removed, moved    0, 0, 0             none (same DEF)
nets routed again              69                  none (same DEF)
=============================  ==================  ==================

Throughput (one sample per cycle), latency (20 cycles in every channel) and
band change (7 cycles) are release 1.1's. The clock trunk's insertion moved by
7 ps at most, and its skew is 0.135 ns within a partition and 0.430 ns across
the block. The worst path through the new gates has 1.463 ns of setup slack.

Known limits
~~~~~~~~~~~~

Those of release 1.1 below stand. In addition:

* Sign-off's frozen check cannot compare the top with release 1.1, because the
  top's DEF is release 1.1's own file. It compares the top's netlist, ports and
  clock tree, and the DEFs are shown equal by their checksums.
* The Q output's clamp stands 130 to 370 um from the registers it joins, and
  one of its gates drives a 1.44 ns slew. The path still has 1.46 ns of slack.

Release 1.1
-----------

Release 1.1 is the second hand-off of Mwanza-IQC as a hard macro, and
replaces release 1.0 (344c04e). It is the layout that ``make`` builds from the
commit named in ``runs/release.rst``, with the RTL frozen at 074f104
(``IMAGE_TAPS`` of 2) and the outlines fixed with it.

Changes from 1.0
~~~~~~~~~~~~~~~~

The RTL, the outlines, the pins of the block and its supply straps are
unchanged. The layout inside changed so that global routing ends without
overflow at both levels (``runs/route_overflow.rst``):

* in each partition the two RAMs stand 24 um from the east edge, with a
  routing channel free of cells beside them;
* at the top, the TopMetal1 straps stand at 56 um rather than 48 um, and the
  band over each capture RAM pair gave a row each to the bands under and
  between the RAMs;
* at both levels the vias from the rails to the TopMetal1 straps are four cuts
  wide, and the global router's layer capacities follow detailed routing's
  track use;
* every buffer on a port net is kept from repair, after repair had removed the
  partition's reset port buffer once.

The top's spare-cell ECO has now run as well (``runs/spares_decap.rst``).

Contents
~~~~~~~~

``make handoff`` builds the release under ``build/handoff``, one folder for
each level, with a manifest that gives every file's checksum and what it is:

* GDS, the routed database and DEF;
* the LEF abstract of the partition and of the block, whose supply pins are
  its TopMetal2 straps;
* Liberty models at the slow, typical and fast corners, each written in a
  session of its own, with the block's arcs on ``clk_dsp``, ``clk_ring`` and
  ``clk_scan``;
* the gate netlist, and a second one with the supply connections and the
  physical cells (fill, decap, diodes and spares) for LVS at the chip;
* SPEF at the maximum (slow), nominal (typical) and minimum (fast) extraction;
* the constraints of each mode, and for the block the same constraints as the
  timer resolved them at the slow corner;
* the trunk report and the views check's output.

How to place, connect and time the block is in :doc:`integration`.

Figures
~~~~~~~

The figures come from ``signoff run --release`` at both levels on the release
layout, from the testbench's workload run, and from the project's own checks
(``runs/release.rst``, ``runs/trunk_report.txt``).

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.376              +0.159
hold slack, fast (ns)          +0.054              +0.073
power at full load, typ (mW)   33.6                140.9
static drop (% of supply)      0.101               0.269
placed cells                   27,956              19,933
die (um)                       646.56 x 1217.16    2702.88 x 1659.42
=============================  ==================  ==================

The block takes one complex sample per cycle in every channel at 150 MHz, with
a latency of 20 cycles in every channel and a band change of 7 cycles. The
clock trunk's insertion is at most 2.49 ns in func and 3.45 ns in shift at the
slow corner, its skew 0.141 ns within a partition and 0.437 ns across the
block, and idle power is 1.4% of full load.

Known limits
~~~~~~~~~~~~

* The top is timed at sign-off through the partition's timing views. The flat
  timing check times the whole hierarchy, and the block's own Liberty models
  are written flat.
* Power and drop rest on a simulation without cell delays, so glitch power is
  left out. Sign-off's full load counts each scan flop's clock-pin energy twice
  and every partition at channel 0's activity, so it reads above the trunk
  report's 114.3 mW (``runs/trunk.rst``).
* The kit's SRAM models are used as given, and LVS treats the RAMs as black
  boxes.
* The block's Liberty models leave out the maximum-delay bound on the reset
  inputs, which the model writer drops, and their hold arcs are not compared
  with flat timing.
* Two surviving mutants are shown only by the project's own simulations
  (``tb/README.rst``).
