Release 2.0: one layout at 150 and 165 MHz
==========================================

Release 2.0 lays both levels out at ``clk_dsp`` 6.06 ns and signs the same layouts off at the
specification's 6.667 ns (``signoff/iqc_channel.toml``, ``signoff/mwanza_iqc.toml``) and at the
grade's 6.06 ns (``signoff/iqc_channel_165.toml``, ``signoff/mwanza_iqc_165.toml``). The RTL changes
behind it are in ``grade_rtl.rst`` and the flow's settings in ``flow_165.rst``. This record covers
what happened when the pieces came together: four faults that only the whole layout showed, the
placements of the final netlist, sign-off at all four configurations, the flow against sign-off,
and the project's own checks.

Lock and configurations
-----------------------

The grade's limits (``signoff/iqc_channel_165.limits.toml``, ``signoff/mwanza_iqc_165.limits.toml``)
joined the locked files at e8f3a31, with their configurations, whose designs run the bench at
``+period_ns=6.06`` and whose partition takes port budgets of 3.03 ns. On release 1.3's sources,
before any change of this release, ``signoff lock`` passed, and ``signoff run --only
lock,design,bench`` passed at all four configurations: 15 of 15 bench items at the partition and 17
of 17 at the top, at 6.667 and at 6.06 ns, with a latency of 20 cycles, spread 0, one sample per
cycle and a band change of 7 cycles at both periods.

Integration
-----------

The merged sources met at 6.06 ns in the flow's own timing on the first full run, with the top at
+0.014 ns before the partition's arithmetic came in and +0.161 ns after it. Four faults then
showed, none of them in timing.

- The top's outline grew. The strip is sized from the synthesized area of the top's own cells,
  and release 2.0's one-hot copies, class registers and arithmetic asked for a strip of
  355.32 um against the 343.98 um frozen at RTL freeze. The die came out at 2702.88 x 1670.76 um,
  which moves every north and west pin and breaks the die-area goal of 4,485,300 um2. The strip
  is now built at its frozen height, as the partition's outline already was
  (``flow/mwanza_iqc/config.tcl``). The floorplan still prints the derived height.
- Sign-off found eight pins over the slew limit at the top, the worst ``u_channel3/test_mode`` at
  2.716 ns against 2.504 ns. ``test_mode`` stands under case analysis in every repair, so repair
  saw no slew on its nets, and setup repair after the tree had hung the ``test_mode`` pins of two
  partitions and three gates on one x1 inverter. The feed as buffered at placement is now kept
  from later repair (``flow/legalize.tcl``), and the partition-pin diodes still join it
  (``flow/block_diodes.tcl``).
- The flat check's split failed in shift on the first layout with both fixes. Partition 2's ADC
  inputs arrived up to 9 ps before the partition's mean clock arrival, at both corners (19 pins).
  The flow holds the top's side of a path into a partition to its half period, but not to the
  other end of the split, so the margin there rests on placement. See the next section.
- ``make check-spares`` failed at the top on the chosen placement: ``spare_2_5/Y`` had no via
  position clear of other nets. Global routing had kept one clear, but routed repair's
  legalization then slid the spare 1.92 um off its keep-out. The spares now hold their places
  from global routing on (``flow/global_route.tcl``). The partition's timing came out the same to
  the picosecond, and the top's moved from +0.1642 to +0.1644 ns.

Placements
----------

The final netlist was laid out in three placements, ``PLACE_VARIANT`` 0 to 2, which differ only in
the global placer's seed. Timing is the flow's final timing at 6.06 ns, setup at the slow corner
and hold at the fast one, and the flat check on each corner's extraction.

=====================================  ============  ============  ============
figure                                 variant 0     variant 1     variant 2
=====================================  ============  ============  ============
partition, setup (ns)                  +0.051        +0.072        +0.011
partition, hold (ns)                   +0.073        +0.056        +0.072
top, setup (ns)                        +0.250        +0.164        +0.005
top, hold (ns)                         +0.074        +0.077        +0.060
top, final global route overflow       0             0             1 track
flat, setup at 6.06 ns (ns)            +0.051        +0.072        +0.005
flat, partition pin split              19 misses     pass          pass
                                       in shift
=====================================  ============  ============  ============

Every placement meets setup and hold at both levels at 6.06 ns, where the trial layouts of
``grade_165.rst`` moved between -0.015 and -1.198 ns at the top. The spread is now 0.245 ns at the
top and 0.061 ns in the partition. Release 2.0 takes variant 1, the one placement that passes
every check: variant 0 fails the split by 9 ps, and variant 2 leaves one track of overflow and only
5 ps at the top. Variants 1 and 2 ran in ``build/p1`` and ``build/p2``, variant 0 in the main
folder before the default changed, and the main folder's variant 1 is byte for byte the DEF of
``build/p1``.

The split is a weakness of the flow that this choice does not remove. In variant 1 the earliest
ADC input still reaches partition 2 only 0.01 to 0.03 ns after its mean clock arrival in func, so
a later change of placement can fail it again. Holding the top's side to the early end of the
split in repair, as it is held to the late end, is the fix and was not made.

Sign-off
--------

``signoff run`` at each configuration on the layout of variant 1 at 71e89ae, each run whole and one
at a time, partition first, with ``--record``:

=====================================  =============  ==============  =============  ==============
figure                                 iqc_channel    iqc_channel     mwanza_iqc     mwanza_iqc
                                       6.667 ns       _165, 6.06 ns   6.667 ns       _165, 6.06 ns
=====================================  =============  ==============  =============  ==============
verdict                                PASS           PASS            PASS           PASS
setup, slow corner (ns)                +0.673         +0.066          +0.846         +0.239
hold, fast corner (ns)                 +0.044         +0.044          +0.073         +0.073
power at full load (mW)                36.52          40.18           153.56         169.11
static drop (%)                        0.090          0.099           0.293          0.323
=====================================  =============  ==============  =============  ==============

At the top the worst setup path at both periods runs from the NCO's ``u_tone_nco.sine[5]`` into
the correlator's ``u_correlator.real_sine[23]``, and the worst hold path is the ring node's own
``ring_out`` register chain in func (+0.073 ns) and ``u_capture.corrected_returning[0]`` into
``u_lms.state[2]``'s scan input in shift (+0.087 ns). The top's run found its partition's own run
PASS on the same GDS (``levels``). Mutants are caught 28 of 30 and 17 of 20 in control at the top,
and coverage is 99.6% of lines and 99.0% of branches, with the survivors and the uncovered lines
of ``tb/README.rst``. The die stays at 2702.88 x 1659.42 um (4,485,213 um2 against the goal's
4,485,300) and the partition at 646.56 x 1217.16 um.

The partition's worst setup path is the coefficient RAM read into ``u_coef_control.rdata_lo[2]``
at both periods, and its worst hold path the ADC input ``adc_q[10]`` into ``raw_q[10]``. Mutants
are caught 27 of 30 and 19 of 20 in control logic at the partition, and coverage is 100% of lines
and branches.

Flow against sign-off
---------------------

The flow's closure margins (``flow_165.rst``) allow for its timer reading a path differently from
sign-off, which read release 1.3's top 0.05 ns below the flow and release 1.2's 0.07 ns above it.
On release 2.0's worst paths at the slow corner, on the final layout (sign-off's figures from the
runs with ``--release`` in ``release.rst``):

===========  ======  ==========================================  =======  =========  ==========
level        period  path                                        flow     sign-off   difference
===========  ======  ==========================================  =======  =========  ==========
partition    6.06    RAM read into ``rdata_lo[2]``               +0.072   +0.066     -0.006
partition    6.667   RAM read into ``rdata_lo[2]``               +0.679   +0.673     -0.006
top          6.06    ``sine[5]`` into ``real_sine[23]``          +0.164   +0.237     +0.073
top          6.667   ``sine[5]`` into ``real_sine[23]``          +0.771   +0.844     +0.073
===========  ======  ==========================================  =======  =========  ==========

The flow's figures at 6.06 ns are its final timing. At 6.667 ns the partition's is the flat
check's, which times both levels on the same extraction as the final timing, and the top's is the
6.06 ns figure plus the 0.607 ns of the longer period, which was not timed on its own. Sign-off
read the top 0.073 ns above the flow and the partition 0.006 ns below it. Both lie inside the
flow's closure margins, 0.1 ns at the top and 0.05 ns in the partition, and the partition's margin
had been set for sign-off reading above the flow, as it did in releases 1.1 and 1.2.

At 6.667 ns the same register paths gain exactly the 0.607 ns of the longer period in both timers,
so the difference is the same at both periods.

Own checks
----------

All ran on the layout of variant 1 in the main build folder, before the spares were held in place,
and ``make signoff`` repeated each of them on the released layout (``release.rst``).

- ``make checks``: scan shift through every chain, reset outputs, the trunk report, TopMetal2
  spacing and flat timing at 6.667 and 6.06 ns all pass. Flat timing reads +0.679 and +0.072 ns of
  setup at the slow corner at the two periods and +0.077 ns of hold at the fast one, with no
  partition pin off its half period.
- The trunk report (``trunk_report.txt``) gives 4.702 ns of largest insertion (the ``clk_ring``
  tree in shift, limit 5.1 ns), 0.109 ns of skew in each partition and 0.553 ns across the block
  (limits 0.6 and 0.8 ns). The idle standard cells draw 2.0% of full load at the typical corner
  at both 150 and 165 MHz (2.500 of 126.636 mW and 2.735 of 139.324 mW). Every regional gate's
  enable keeps +1.510 ns at 6.06 ns at the slow corner and every leaf gate's +1.249 ns, against
  -0.419 ns on release 1.3's layout at that period.
- The stricter antenna deck finds no marker on the top's GDS, and ``make check-spares`` finds a clear
  via position on every spare pin at both levels.
- ``make ci-eco`` puts the scratch one-gate change on the routed partition: the route check
  passes, and the proof is EQUIVALENT to the patched RTL.
- ``make checks-bad`` refuses every bad input, with the flat check's three cases.

The proof of each routed netlist against the RTL (``make equivalence``) runs in ``make signoff``
and in CI's flow step, whose results ``release.rst`` records.

Not run
-------

- The early end of the partition pins' split is not held by the flow (see Placements).
- Variant 0 and variant 2 were not signed off. Their figures are the flow's and the flat check's.
- The sign-off table above comes from the layout of variant 1 before the spares were held in place.
  On the final layout the partition's figures are the same and the top reads +0.844 and +0.237 ns
  of setup and +0.086 ns of shift hold (``release.rst``).
