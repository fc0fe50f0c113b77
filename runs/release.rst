Releases
========

Release 3.1
-----------

Release 3.1 is commit 663a0b1. It lays out all three levels again with the kit's cut resistances
at every stage (``kit_cuts.rst``), on release 3.0's synthesized netlists.

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --record`` ran at all six configurations on the layouts of 31e4050, whose records
``runs/signoff.csv`` holds (``kit_cuts.rst``). ``signoff run --release`` then ran at all six
configurations, one at a time, partition first, with ``--out build/so-rel/NAME``, in a clean
checkout of 663a0b1, with ``signoff/pending`` empty. Every run passed, with every recorded figure
within its record (23 of 23 at the partition and base top, 24 of 24 at the deep top)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_deep: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_deep_165: 31 passed; not applicable: frozen, rebuilt, faults

=============================  ============  ============  ============  ============  ============  ============
figure                         iqc_channel   iqc_channel   mwanza_iqc    mwanza_iqc    mwanza_iqc    mwanza_iqc
                               6.667 ns      _165, 6.06    6.667 ns      _165, 6.06    _deep, 6.667  _deep_165
=============================  ============  ============  ============  ============  ============  ============
power at full load, typ (mW)   33.049        36.358        139.21        153.16        139.29        153.25
setup slack, slow (ns)         +0.719        +0.127        +0.820        +0.213        +0.884        +0.277
hold slack, fast (ns)          +0.084        +0.084        +0.074        +0.074        +0.078        +0.078
shift hold, fast (ns)          +0.084        +0.084        +0.100        +0.100        +0.112        +0.112
static drop (% of supply)      0.086         0.095         0.264         0.291         0.263         0.290
mutants, all / control         27/30, 19/20  27/30, 19/20  30/30, 17/20  30/30, 16/20  29/30, 17/20  29/30, 17/20
=============================  ============  ============  ============  ============  ============  ============

At ``mwanza_iqc_165`` the base top's control mutant 101 survives, as in release 3.0.

CI (``.ci/run``) in a fresh clone of 663a0b1 with an empty HOME, on 8 threads, passed 27 of 27
steps in 18 minutes, while the release runs above shared the machine. Its flow rebuilt every level
from the sources and its digest step found the partition's and base top's files equal to
``flow/release_3_1.sha256``.

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 663a0b1 with an empty build folder, at 8 threads, passed in
92 minutes, with a hand-off build sharing the machine for part of it. It gave SIGNOFF PASS at all
six configurations, with the same lines as above but without the record check, and the project's
scripts passed on both tops: scan shift, reset outputs, trunk, TopMetal2 spacing, flat timing, the
stricter antenna deck, the spares' pin access and the three equivalence proofs (partition, base
top, deep top) EQUIVALENT, and the mutant proofs with their bad case caught::

    top95        PASS      105 s  abc pdr
    top103       PASS       56 s  abc pdr
    top107       PASS        7 s  abc pdr
    partition12  PASS        0 s  abc pdr
    slot1        FAIL       11 s  abc pdr
    mutant-proofs-bad: caught, buffer_miter.sv:88.7-88.67 step 42

Its routed DEFs equal the signed-off ones (``cebb3d40``, ``d94691b9``, ``c02b4334``), and its
partition and base top files match ``flow/release_3_1.sha256``.

Hand-off
~~~~~~~~

``make handoff HANDOFF_REFERENCE=...`` at 663a0b1 built the hand-off on the layouts above, and
both views checks passed, with a minimum period of 6.002 ns for ``clk_dsp`` in each top's slow
model. The reference is release 3.0's hand-off, built by ``make handoff`` at d2ebc50, whose flow
and constraints are 6352dea's (the commits between change ``.ci/run`` and documents only). That
build takes its own reference chain back to release 1.3. Without a repository inside the archives
the chain stopped at release 2.1 (``fatal: not a git repository``), which f3fdb73 mends by
giving the reference's make ``GIT_DIR``. With ``GIT_DIR`` given by hand the chain reached release
1.3, whose manifest asks for release 1.2's hand-off, which release 1.3's make does not build.
Release 1.3's manifest was therefore written by hand without a reference
(``handoff_manifest.py build/handoff-1.3`` in its folder), and the chain went on from there. So
``make handoff`` on a machine without a built reference still stops at release 1.3, and needs
``HANDOFF_REFERENCE``. The
manifest of release 3.1::

    Files: 54, 8 equal to release 3.0's, 0 new, 46 differ
    Every abstract that release 3.0 has keeps its pins, directions, shapes, outline and obstructions, and every such timing model its pins

The SDCs are the eight equal files. Every abstract's antenna figures differ for some pins (217 of
244 in the partition's), since the routing is new.

Release 3.0
-----------

Release 3.0 is commit 6352dea. It adds the deep-capture top ``mwanza_iqc_deep`` beside the base
top, on the same partition, and keeps the partition's and the base top's files release 2.1's byte
for byte (``signoff_deep.rst``, ``deep_layout_2.rst``).

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --record`` ran at all six configurations at aa442c0 on the deep top's first layout,
and again at ``mwanza_iqc_deep`` and ``mwanza_iqc_deep_165`` at ca2135b on its second, whose
records ``runs/signoff.csv`` holds (``signoff_deep.rst``). ``signoff run --release`` then ran at
all six configurations, one at a time, partition first, with ``--out build/so31-rel/NAME``, at
6352dea, with ``signoff/pending`` empty. Every run passed, with every recorded figure within its
record (23 of 23 at the partition and base top, 24 of 24 at the deep top)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_deep: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_deep_165: 31 passed; not applicable: frozen, rebuilt, faults

=============================  ============  ============  ============  ============  ============  ============
figure                         iqc_channel   iqc_channel   mwanza_iqc    mwanza_iqc    mwanza_iqc    mwanza_iqc
                               6.667 ns      _165, 6.06    6.667 ns      _165, 6.06    _deep, 6.667  _deep_165
=============================  ============  ============  ============  ============  ============  ============
power at full load, typ (mW)   32.882        36.174        139.18        153.13        139.65        153.65
setup slack, slow (ns)         +0.469        +0.097        +0.721        +0.114        +0.919        +0.312
hold slack, fast (ns)          +0.073        +0.073        +0.071        +0.071        +0.072        +0.072
shift hold, fast (ns)          +0.073        +0.073        +0.089        +0.089        +0.107        +0.107
static drop (% of supply)      0.079         0.087         0.264         0.291         0.263         0.290
mutants, all / control         27/30, 19/20  27/30, 19/20  30/30, 17/20  30/30, 16/20  29/30, 17/20  29/30, 17/20
=============================  ============  ============  ============  ============  ============  ============

At ``mwanza_iqc_165`` the base top's control mutant 101 survives, as it did in the record runs at
aa442c0, where release 2.2's bench caught it at both periods. This bench catches it in ``wbswap``
at 6.667 ns but not at 6.06 ns (``tb/README.rst``). The count stays above the bar of 14 of 20.

CI (``.ci/run``) in a fresh clone of 6352dea with an empty HOME, on 8 threads and alone on the
machine, passed 26 of 26 steps in 33.0 minutes. The bench line took about 28 minutes; the layout
line's longest step was the partition ECO (``make ci-eco``, 1184 s), most of it the equivalence
proof of the patched netlist. CI of 902a483, with the same steps, took 1519 s. This run is over
the 30 minutes that CI is to stay within, so 7f1547f routes the partition first as a step of its
own, runs the partition ECO in a line of its own beside the tops' flow, and splits the bench steps
into two lines. CI of 7f1547f in a fresh clone, alone on the machine, passed 27 of 27 in 23.6
minutes; the ECO took 1348 s and the flow 716 s, both slower for sharing the machine with four
lines, and the two bench lines ended before it.

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 6352dea with an empty build folder, at 8 threads, passed in
137.7 minutes, while the release runs above and a CI run shared the machine for part of it. It
gave SIGNOFF PASS at all six configurations, with the same lines as above but without the record
check, and the project's scripts passed on both tops: scan shift, reset outputs, trunk, TopMetal2
spacing, flat timing, the stricter antenna deck, the spares' pin access and the three
equivalence proofs (partition, base top, deep top) EQUIVALENT, and the mutant proofs with their
bad case caught::

    top95        PASS      194 s  abc pdr
    top103       PASS       88 s  abc pdr
    top107       PASS       12 s  abc pdr
    partition12  PASS        1 s  abc pdr
    slot1        FAIL        6 s  abc pdr
    mutant-proofs-bad: caught, buffer_miter.sv:88.7-88.67 step 36

Its routed DEFs equal the signed-off ones: the partition's ``d57102d0...`` and the base top's
``4138ab62...`` (release 2.1's, and ``make check-base-digests`` passes there), and the deep top's
``daa9f25f...``.

Hand-off
~~~~~~~~

``make handoff HANDOFF_REFERENCE=...`` built release 3.0's views at 6352dea, against release 2.2's
hand-off as built at its release. Both views checks pass. The
manifest finds 54 files: 32 equal to release 2.2's byte for byte, 21 new (the deep top's) and one
that differs, the base top's trunk report, whose only differing line is the workload's run time
(169 s to build and 97 s for 10 runs against 154 s and 69 s). The report reruns when the bench
changes, and every figure in it came out equal. Every abstract and timing model that release 2.2
has keeps its pins, and the deep top's have the base top's pins and directions, with its own
outline.

Release 2.2
-----------

Release 2.2 is commit 5170292. It keeps release 2.1's layout and changes the testbench, the flow's
code and the documents (``bench_2_2.rst``, ``flow_code_2_2.rst``, ``slew_2_1.rst``).

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --record`` and then ``signoff run --release`` ran at all four configurations, one at
a time, partition first, with ``--out build/so22-rec/NAME`` and ``build/so22-rel/NAME``, at ad032c3,
on release 2.1's layout as the flow rebuilt it from release 2.2's sources (every routed DEF and
netlist equal byte for byte, ``flow_code_2_2.rst``). The commit from ad032c3 to 5170292 changes the
README and documents only. The record runs left ``runs/signoff.csv`` as it was, since every
recorded figure equals release 2.1's; of all the figures in the reports only the mutant share at the
top (93.3 to 100%) and the bench's own run time differ::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults

=============================  =============  ==============  =============  ==============
figure                         iqc_channel    iqc_channel     mwanza_iqc     mwanza_iqc
                               6.667 ns       _165, 6.06 ns   6.667 ns       _165, 6.06 ns
=============================  =============  ==============  =============  ==============
power at full load, typ (mW)   32.882         36.174          139.18         153.13
setup slack, slow (ns)         +0.469         +0.097          +0.721         +0.114
hold slack, fast (ns)          +0.073         +0.073          +0.071         +0.071
shift hold, fast (ns)          +0.073         +0.073          +0.089         +0.089
static drop (% of supply)      0.079          0.087           0.264          0.291
mutants, all / control         27/30, 19/20   27/30, 19/20    30/30, 17/20   30/30, 17/20
record                         23 of 23       23 of 23        23 of 23       23 of 23
=============================  =============  ==============  =============  ==============

CI (``.ci/run``) in a fresh clone of ad032c3 with an empty HOME, on 4 threads, passed 20 of 20 in
22.1 minutes, with its routed DEFs and netlists equal to release 2.1's, and the repair ECO on the
routed top and the mutant proofs among its steps. An earlier CI run of 9b12b4e passed 19 of 19 in
18.3 minutes.

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 5170292 with an empty build folder, at 8 threads, passed in
56.6 minutes. It gave SIGNOFF PASS at all four configurations (record 23 of 23 each), and the
project's scripts passed: scan shift, reset outputs, trunk, TopMetal2 spacing, flat timing, the
stricter antenna deck, the spares' pin access, both proofs EQUIVALENT, and the mutant proofs with
their bad case caught::

    top95        PASS      129 s  abc pdr
    top103       PASS       61 s  abc pdr
    top107       PASS        7 s  abc pdr
    partition12  PASS        1 s  abc pdr
    slot1        FAIL        6 s  abc pdr
    mutant-proofs-bad: caught, buffer_miter.sv:88.7-88.67 step 35

Its routed DEFs and netlists equal release 2.1's byte for byte (``final.def`` d57102d0... and
4138ab62...). Its GDS files differ from the signed-off ones only in the dates of the library and
cell headers: with those zeroed, both levels' files hash equal.

Hand-off
~~~~~~~~

``make handoff HANDOFF_REFERENCE=build/handoff-2.1`` built release 2.2's views at 5170292, against
release 2.1's hand-off as built at its release (its ``SHA256SUMS`` checked). The manifest found all
34 files equal to release 2.1's byte for byte, the GDS, databases, DEFs, netlists, SPEF, Liberty,
abstracts, SDCs, the trunk report and the views check included, so no file differs even in a date
or a commit. The trunk report, which reruns when the bench changes, came out equal, which also
shows that the workload run is unchanged. ``runs/trunk_report.txt`` stays the report of record.

Release 2.1
-----------

Release 2.1 is commit da1dda1. It gives back at 150 MHz the power that release 2.0 spent, as a
drop-in for release 2.0, with one layout per level built at ``clk_dsp`` 6.06 ns and signed off at
6.667 and 6.06 ns (``power_2_1.rst``). The commits after da1dda1 change records, the README and the tree budget check's bad case (a757d1e drops a variable it never read), none of them a layout input.

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at all four configurations, one at a time, partition first, with
``--out build/so-release21/NAME``, at 8cb4a8e, on the layout that the flow built at 05e69cc and
rebuilt equal byte for byte at c9e79c1. The commits from 8cb4a8e to da1dda1 add documents, records,
the tools' README and the hand-off's reference release, and no sign-off input. Each top
configuration takes each partition at its own run's power at the same clock (32.9 mW at 150 MHz,
36.2 mW at 165 MHz)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults

Every run compared its figures with ``runs/signoff.csv`` (``record``, 23 of 23 each), which the runs
with ``--record`` on the same layout wrote, and met its power goal.

=============================  =============  ==============  =============  ==============
figure                         iqc_channel    iqc_channel     mwanza_iqc     mwanza_iqc
                               6.667 ns       _165, 6.06 ns   6.667 ns       _165, 6.06 ns
=============================  =============  ==============  =============  ==============
power at full load, typ (mW)   32.882         36.174          139.18         153.13
power goal (mW)                34.3           37.8            143.8          158.4
setup slack, slow (ns)         +0.469         +0.097          +0.721         +0.114
hold slack, fast (ns)          +0.073         +0.073          +0.071         +0.071
shift hold, fast (ns)          +0.073         +0.073          +0.089         +0.089
static drop (% of supply)      0.079          0.087           0.264          0.291
placed cells                   29,352         29,352          20,901         20,901
global route overflow          0              0               0              0
mutants, all / control         27/30, 19/20   27/30, 19/20    28/30, 17/20   28/30, 17/20
=============================  =============  ==============  =============  ==============

On the same layout the project's own checks passed (``make checks``, with flat timing at 6.667 and
6.06 ns and both ends of the split), the stricter antenna deck found no marker on the top's GDS,
``make check-spares`` found a clear via position on every pin of every spare cell, and ``make
equivalence`` proved both routed netlists EQUIVALENT to the RTL. The trunk report of record is
``runs/trunk_report.txt``.

Hand-off
~~~~~~~~

``make handoff`` built release 2.1's views in ``build/handoff`` from the released layout. Its
manifest compares every file with release 2.0's hand-off, the one that ``make handoff`` built at
release 2.0 (commit 50d6dea's views, in ``build/release-2.0/build/handoff-2.0``). Both abstracts keep
release 2.0's pins, directions, shapes, outlines and obstructions, and every timing model its pins.
The shift SDCs equal release 2.0's; the functional SDCs differ in their comment on
``CLK_DSP_PERIOD`` alone, and every other view differs, since the layout is new. The views check
passes, and the block's slow model gives ``clk_dsp`` a minimum period of 5.987 ns against the
6.06 ns it was written at.

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of da1dda1 with an empty build folder, on the default eight
threads, and ended with exit 0 after 59.2 minutes (3,551 s), while CI shared the machine for its
first 20 minutes::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults
    scan shift: PASS
    reset outputs: PASS
    trunk: PASS
    TopMetal2 spacing: PASS
    flat timing: PASS
    Antenna (strict deck): PASS
    spares: iqc_channel: every spare pin has access
    spares: mwanza_iqc: every spare pin has access
    iqc_channel: EQUIVALENT (exit 0)
    mwanza_iqc: EQUIVALENT (exit 0)

Its routed DEFs equal the signed-off ones byte for byte. Flat timing read +0.680 and +0.073 ns of
setup at the slow corner at 6.667 and 6.06 ns, and +0.044 ns (func) and +0.007 ns (shift) of hold at
the fast corner, with no partition pin off either end of its split. The trunk report gave a largest
insertion of 3.993 ns and idle power of 2.0% of full load at the typical corner at both grades.

CI
~~

``bash .ci/run`` passed 18 of 18 steps in a fresh clone of da1dda1 with an empty ``HOME``, on four
threads while the clean checkout's ``make signoff`` shared the machine, in 1,208 s (20.1 minutes).
Its flow step rebuilt both levels with routed DEFs equal byte for byte to the released ones, ran
the tree budget check's bad case, and proved each routed netlist EQUIVALENT to the RTL (405 s).

Release 2.0
-----------

Release 2.0 is commit 50d6dea. It adds the 165 MHz grade to release 1.3's function, pins, outlines
and port cycles, with one layout per level built at ``clk_dsp`` 6.06 ns and signed off at 6.667 and
6.06 ns (``release_2_0.rst``). The commits after 50d6dea change records and the README.

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at all four configurations, one at a time, partition first, with
``--out build/so-release/NAME``, at e3b3e76, on the layout that ``make flow views gds-channel
gds-top`` built. The release commit 50d6dea and its parent add only records and documents, and no
sign-off input. Each top configuration takes each partition at its own run's power at the same
clock (36.5 mW at 150 MHz, 40.2 mW at 165 MHz)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults

Every run compared its figures with ``runs/signoff.csv`` (``record``, 23 of 23 each), which the runs
with ``--record`` on the layout of 71e89ae wrote. That layout differs from the released one only in
the spares held in place from global routing on (e3b3e76), which left the partition's DEF equal but
for the spares' placement status and moved the top's setup slack by 2 ps.

=============================  =============  ==============  =============  ==============
figure                         iqc_channel    iqc_channel     mwanza_iqc     mwanza_iqc
                               6.667 ns       _165, 6.06 ns   6.667 ns       _165, 6.06 ns
=============================  =============  ==============  =============  ==============
setup slack, slow (ns)         +0.673         +0.066          +0.844         +0.237
hold slack, fast (ns)          +0.044         +0.044          +0.073         +0.073
shift hold, fast (ns)          +0.044         +0.044          +0.086         +0.086
power at full load, typ (mW)   36.5           40.2            153.6          169.1
static drop (% of supply)      0.090          0.099           0.293          0.323
placed cells                   29,477         29,477          21,234         21,234
global route overflow          0              0               0              0
mutants, all / control         27/30, 19/20   27/30, 19/20    28/30, 17/20   28/30, 17/20
=============================  =============  ==============  =============  ==============

The partition's worst setup path is the coefficient RAM read into ``u_coef_control.rdata_lo[2]``,
and the top's runs from ``u_tone_nco.sine[5]`` into ``u_correlator.real_sine[23]``. On the same
layout the project's own checks passed (``make checks``, with flat timing at 6.667 and 6.06 ns),
the stricter antenna deck found no marker on the top's GDS, and ``make check-spares`` found a clear
via position on every pin of all 560 spare cells. The block's slow model gives ``clk_dsp`` a
minimum period of 5.988 ns, from the partition's path out of the Farrow's last Horner step into
the FIR's direct term.

Hand-off
~~~~~~~~

``make handoff`` built release 2.0's views in ``build/handoff`` from the released layout. Its
manifest compares every file with release 1.3's hand-off, built from 5b0a0e0 in
``build/release-1.3``. Both abstracts keep release 1.3's pins, directions, shapes, outlines and
obstructions, and every timing model its pins. Both levels' SDCs equal release 1.3's, and
``func_165_resolved.sdc`` is new. The GDS, databases, DEFs, LEFs (antenna figures only), Liberty,
netlists and SPEF differ, since the layout is new. The views check passes, and the block's slow
model gives ``clk_dsp`` a minimum period of 5.988 ns against the 6.06 ns it was written at.

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of 50d6dea with an empty build folder, on the default eight
threads, and ended with exit 0 after 55.4 minutes (3,325 s)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults
    scan shift: PASS
    reset outputs: PASS
    trunk: PASS
    TopMetal2 spacing: PASS
    flat timing: PASS
    Antenna (strict deck): PASS
    spares: iqc_channel: every spare pin has access
    spares: mwanza_iqc: every spare pin has access
    iqc_channel: EQUIVALENT (exit 0)
    mwanza_iqc: EQUIVALENT (exit 0)

Its routed DEFs equal the signed-off ones byte for byte. Flat timing read +0.679 and +0.072 ns of
setup at the slow corner at 6.667 and 6.06 ns and +0.077 ns of hold at the fast corner, with no
partition pin off its half period. The trunk report gave a largest insertion of 4.699 ns, skew of
0.109 ns in each partition and 0.554 ns across the block, and idle power of 2.0% of full load at
the typical corner at both grades (2.501 of 126.637 mW and 2.736 of 139.324 mW). These differ by a
few picoseconds from the checks of ``release_2_0.rst``, which ran before the spares were held in
place, and whose figures the release and integration notes carry.

CI
~~

``bash .ci/run`` passed 18 of 18 steps in a fresh clone of e3b3e76 with an empty ``HOME``, on four
threads while the release sign-off shared the machine, in 1,066 s (17.8 minutes). Its new steps are the
grade configurations' bench (37 and 40 s) and early checks, and the arithmetic checks (85 s). Its
flow step rebuilt both levels and proved each routed netlist EQUIVALENT to the RTL (146 s).

Release 1.3
-----------

Release 1.3 is commit 5b0a0e0. It carries release 1.2's function in its own sources: the
symmetric output clamp, which release 1.2 added as a metal-only ECO, is part of the RTL, the
reference model, the cases and the testbench, and ``make flow`` builds it from RTL. Both levels were
synthesized, placed and routed again with the 150 MHz settings, with spare clusters beside the
registers that an ECO is likely to touch and a via position kept clear on every spare output. The
commits after 5b0a0e0 change records and the README, and three of them (b5c17e8, e28a6d4, a0b6863)
fold repeated loops of the spare scripts and the ECO's make file into one place each. After them
``make flow`` rebuilt both routed DEFs equal byte for byte to the released ones, and the spare
access tables and the scratch ECO's DEF came out unchanged.

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at both levels, with ``--out build/signoff-release/LEVEL13``, at
9532aeb, on the layout that ``make gds-channel views gds-top`` built. The release commit
5b0a0e0 adds only the build of release 1.2's hand-off ahead of its views (``flow/handoff.mk``)
and a line of the README, and no sign-off input. The top's configuration takes each partition at
its own run's power (34.3 mW)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 23 of 23 at each level),
which the runs with ``--record`` at 0d4c223's layout wrote (the same DEFs). On the same layout the
project's own checks passed (``make checks``: scan shift through all 24 chains, reset outputs,
trunk in both modes and corners, TopMetal2 spacing, flat timing), the stricter antenna deck found no
marker on the top's GDS (9.5 minutes), ``make check-spares`` found a clear via position on every pin
of all 550 spare cells, and ``make equivalence`` proved both routed netlists EQUIVALENT to the RTL.

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.400              +0.067
hold slack, fast (ns)          +0.050              +0.071
shift hold, fast (ns)          +0.050              +0.107
power at full load, typ (mW)   34.3                143.8
static drop (% of supply)      0.081               0.275
placed cells                   28,263              20,313
spare cells                    330                 220
global route overflow          0                   0
mutants, all / control         26/30, 19/20        29/30, 17/20
=============================  ==================  ==================

The top's worst setup path runs from ``u_lms.product_step[1]`` into
``u_lms.operand_desired_held[11]`` (+0.067 ns). The block's slow model, written by the flow on its
own extraction, gives ``clk_dsp`` a minimum period of 6.548 ns (+0.119 ns at 150 MHz), against
6.580 ns for release 1.2 (``grade_165.rst`` shows how the model's figure is formed).

Trunk report (``build/checks/trunk/trunk_report.txt``), the slow corner::

    clk_dsp  func   block  11474 sinks  16 RAMs  insertion 1.751 to 2.535 ns  skew 0.571 (limit 0.8)
    clk_dsp  func   ch0    2298 sinks   2 RAMs   insertion 1.783 to 2.148 ns  skew 0.168 (limit 0.6)
    clk_scan shift  ring   60 sinks              insertion 3.987 to 4.416 ns
    Largest insertion: 4.416 ns in shift at the slow corner (limit 5.1 ns)
    idle to full load at typ_1p20V_25C: 1.4% (limit 15%)

Hand-off
~~~~~~~~

``make handoff`` collected 32 files in ``build/handoff``, and the views check passed. Its manifest
compares every file with release 1.2's hand-off, which ``make handoff-reference`` built from commit
8c752ac in ``build/release-1.2`` (release 1.2's flow, ECO and hand-off, with release 1.1's as its
own reference). That rebuild equals release 1.2's hand-off of its release run in every file but the
two GDS files, which differ in their dates, and the trunk report's line of run times:

=================  ========================================================================
view               against release 1.2
=================  ========================================================================
LEF, both levels   pins, directions, shapes, outline and obstructions equal; the antenna
                   figures of 217 of the partition's 244 pins and of 113 of the block's 282
                   pins differ, because the routing inside is new
Liberty            every model differs, with the same 242 and 280 pins, names and directions
GDS, database,     differ: a new layout at both levels
DEF, netlists,
SPEF
SDC                ``func.sdc`` of both levels differs by the lines that read
                   ``CLK_DSP_PERIOD``; ``shift.sdc`` is equal
=================  ========================================================================

CI
~~

``.ci/run`` in a fresh clone of 0d4c223, with ``build`` empty and an empty home folder, on eight
threads, passed 13 of 13 steps in 10.1 minutes (606 s). Its new steps are the late ``tone_req``
fall (78 s), the spares' pin access with its refused case (16 s) and the generic ECO's scratch
change on the partition that the flow step had just built (50 s). Its flow step rebuilt both routed
DEFs equal byte for byte to those signed off. At 9231331, the records commit after the release,
it passed 13 of 13 again in 10.4 minutes (624 s).

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of 5b0a0e0, with ``build`` a link to an empty folder and an
empty home folder, on eight threads. It rebuilt both levels from the RTL to GDS, ran ``signoff
run`` at both levels, the project's own checks, the stricter antenna deck, the spares' pin access
and the proof of both routed netlists, and ended with exit 0 after 33.4 minutes (2,006 s)::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    scan shift: PASS, reset outputs: PASS, trunk: PASS, TopMetal2 spacing: PASS, flat timing: PASS
    Antenna (strict deck): PASS
    spares: iqc_channel: every spare pin has access
    spares: mwanza_iqc: every spare pin has access
    iqc_channel: EQUIVALENT (exit 0)
    mwanza_iqc: EQUIVALENT (exit 0)

``lock`` had nothing to compare in a clone outside the project's working folder, and CI runs it;
``record`` passed 23 of 23 at both levels. Both routed DEFs equal, byte for byte, those of the
release sign-off above. The antenna deck ran 10.1 minutes and found no marker.

Release 1.2
-----------

Release 1.2 is commit 8c752ac. It adds the symmetric output clamp to release 1.1 as a metal-only
ECO on the partition's spare cells (``eco.rst``), and release 1.1 stays what ``make flow`` builds
from the same commit. The commits after 8c752ac change only records and the README.

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at both levels of release 1.2, with ``--out
build/signoff-release/LEVEL_eco``, on the layout that ``make eco-partition eco-block`` built at
8c752ac. The partition's frozen check compares the ECO layout with release 1.1's routed DEF, and
the top's configuration takes each partition at its release 1.2 power (33.7 mW)::

    SIGNOFF PASS iqc_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc_eco: 32 passed; not applicable: rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 23 of 23 at each level),
which the runs with ``--record`` at 87daa0a wrote on the same layout. The partition's frozen check
passed 11 of 11 items with ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=69``, and the top's 4 of 4. The project's own checks passed on the ECO layout with
the patched bench (``make eco-checks``), the stricter antenna deck found no marker on the ECO top's
GDS (10.9 minutes), and ``make eco-channel-equivalence`` proved the ECO netlist equal to the
patched RTL. ``make handoff RELEASE=1.2`` collected 32 files, its manifest shows both abstracts
equal to release 1.1's, and the views check passed.

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.369              +0.159
hold slack, fast (ns)          +0.054              +0.073
shift hold, fast (ns)          +0.054              +0.098
power at full load, typ (mW)   33.7                141.3
static drop (% of supply)      0.101               0.270
cells added, removed, moved    0, 0, 0             0, 0, same DEF
nets rerouted                  69                  same DEF
mutants, all / control         26/30, 19/20        29/30, 17/20
=============================  ==================  ==================

CI
~~

``.ci/run`` in a fresh clone of 8c752ac, with ``build`` a link to an empty folder, an empty home
folder and eight threads, passed 14 of 14 steps in 15.9 minutes (951 s), while the clean-checkout
run below shared the machine. Its new steps ran the patched copy's model tests, sign-off's function
checks on both levels of release 1.2 (194 s and 132 s), and the ECO stage on the partition that the
flow step had just built, with the route check, its bad input and the proof (45 s). At 18aa65b the
ECO step had failed: the proof takes the patched synthesis as hints, and CI had not run it.

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of 8c752ac, with ``build`` a link to an empty folder and an
empty home folder, on eight threads. It rebuilt both levels of release 1.1 from the RTL to GDS,
signed them off, ran the project's own checks and the stricter antenna deck on them, then built
release 1.2's patched copy, synthesis and ECO, signed off both of its levels, ran the same checks
and deck on the ECO layout, and proved the ECO netlist against the patched RTL. It ended with exit
0 after 69.6 minutes (4,173 s)::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    scan shift: PASS, reset outputs: PASS, trunk: PASS, TopMetal2 spacing: PASS, flat timing: PASS
    Antenna (strict deck): PASS
    SIGNOFF PASS iqc_channel_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc_eco: 31 passed; not applicable: lock, rebuilt, faults
    scan shift: PASS, reset outputs: PASS, trunk: PASS, TopMetal2 spacing: PASS, flat timing: PASS
    Antenna (strict deck): PASS
    iqc_channel: EQUIVALENT (exit 0)

``lock`` had nothing to compare in a clone outside the project's working folder, and CI runs it;
``record`` passed at all four levels. The routed DEFs of release 1.1 (both levels) and of the ECO
partition, and the ECO partition's abstract, are equal byte for byte to those signed off above.
The GDS files differ only in the dates of the library and its structures. The antenna deck ran
10.3 minutes on release 1.1's top and 10.0 minutes on release 1.2's.

Release 1.1
-----------

Release 1.1 is commit 5148cf5 and the layout that ``make`` builds from it. The sign-off runs below
ran on 91e0aaa and 75972cd; the two commits after those move the router's option for routing on
the layers' own tracks from the global-route stage into ``tools/``, and ``make flow`` at 5148cf5
rebuilt both routed DEFs equal byte for byte to those signed off. It replaces release 1.0
(344c04e): the RTL, the outlines, the block's pins and its supply straps are the same, and the
layout inside changed so that global routing ends without overflow (``route_overflow.rst``).

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at both levels, with ``--out build/signoff-release/LEVEL``, on the
layout that ``make gds-channel views gds-top`` built at 91e0aaa. The commits after it change no
layout stage but a comment in the top's settings, and the rebuild after that change gave DEFs and
GDS files equal byte for byte to those signed off. The top's configuration takes the partition's
power from the partition's run (33.6 mW)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 23 of 23 at each level),
which the runs with ``--record`` on the same layout wrote. Sign-off notes that a release of over
10,000 cells runs the kit's DRC deck without its extra rules and without the density check. The
project's own checks passed on the same layout (``make checks``: scan shift, reset outputs, trunk,
TopMetal2 spacing, flat timing), and so did the stricter antenna deck (10.3 minutes, no marker).
``make handoff`` collected 32 files, and the views check passed within 0.006 ns of flat timing.

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.376              +0.159
hold slack, fast (ns)          +0.054              +0.073
shift hold, fast (ns)          +0.054              +0.098
power at full load, typ (mW)   33.6                140.9
static drop (% of supply)      0.101               0.269
placed cells                   27,956              19,933
global route overflow          0                   0
mutants, all / control         26/30, 19/20        29/30, 17/20
=============================  ==================  ==================

CI
~~

``.ci/run`` in a fresh clone of 75972cd, with ``build`` a link to an empty folder, an empty home
folder and six threads, passed 10 of 10 steps in 10.0 minutes (599 s), the route check on both
levels' final global routes included. At 5148cf5 it passed 10 of 10 again, on eight threads, in
8.1 minutes (486 s).

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of 75972cd, with ``build`` a link to an empty folder and an
empty home folder, on eight threads. It rebuilt both levels from the RTL to GDS, ran ``signoff
run`` at both levels, the project's own checks and the stricter antenna deck, and ended with exit 0
after 33.4 minutes (2,003 s)::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    scan shift: PASS
    reset outputs: PASS
    trunk: PASS
    TopMetal2 spacing: PASS
    flat timing: PASS
    Antenna (strict deck): PASS

``lock`` had nothing to compare in a clone outside the project's working folder, and CI runs it;
``record`` passed at both levels. Both routed DEFs of the clean run equal, byte for byte, those of
the release sign-off above, and its figures are the same: setup +0.376 and +0.159 ns, hold +0.054
and +0.073 ns, static drop 0.101 and 0.269%, full load 33.6 and 140.9 mW. The antenna deck ran
10.5 minutes and found no marker.

Release 1.0
-----------

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at both levels, with ``--out build/signoff-release/LEVEL``, on the
layout that ``make gds-channel views gds-top`` built at beb4277. No later commit changes a layout
stage: they add scripts, documents, the hand-off's resolved constraints and a CI step, and the top's
configuration takes the partition's power from the partition's last run (34.4 mW)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 23 of 23 at each level).
Sign-off notes that a release of over 10,000 cells runs the kit's DRC deck without its extra
rules and without the density check. The project's own checks passed on the same layout
(``make checks``: scan shift, reset outputs, trunk, TopMetal2 spacing, flat timing) and so did the
stricter antenna deck (12.9 minutes, no marker).

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.166              +0.190
hold slack, fast (ns)          +0.080              +0.074
shift hold, fast (ns)          +0.080              +0.087
power at full load, typ (mW)   34.4                144.0
static drop (% of supply)      0.050               0.275
placed cells                   28,085              19,729
mutants, all / control         26/30, 19/20        29/30, 17/20
=============================  ==================  ==================

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of 344c04e, the commit released as 1.0, with ``build`` a
link to an empty folder. It rebuilt both levels from the RTL to GDS, ran ``signoff run`` at both
levels, the project's own checks and the stricter antenna deck, and ended with exit 0 after 34.1
minutes (2,046 s)::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    scan shift: PASS
    reset outputs: PASS
    trunk: PASS
    TopMetal2 spacing: PASS
    flat timing: PASS
    Antenna (strict deck): PASS

``lock`` had nothing to compare in a clone outside the project's working folder, and CI runs it.
Both routed DEFs of the clean run equal, byte for byte, those of the release sign-off above, and
the clean run's figures are the same: setup +0.166 and +0.190 ns, hold +0.080 and +0.074 ns, full
load 34.4 and 144.0 mW, static drop 0.050 and 0.275%.
