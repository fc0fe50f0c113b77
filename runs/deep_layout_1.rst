First layout of the deep-capture top
====================================

The deep-capture top is the base top's strip with eight 512 x 32 capture RAMs in stacked pairs
(``runs/deep_floorplan_trial.rst``), over the base's partition as it stands. This record is its
first layout through detailed routing, fill and the final reports, at 6.06 ns, on the deep top's
RTL as of commit 3b5f873. The routed DEF has sha256
``1b61092448b4e03e7061530f408b434c4802d842794ca2c06c02b256a4f50bec``. It is built by
``make route-deep gds-deep THREADS=8`` in about three minutes.

Figures
-------

Setup at the slow corner, hold the worse of both corners. Area is the standard-cell area.

==========================  =======  =====  =======  ========  ===  ===========  =======
stage                       WNS      TNS    hold     overflow  DRC  cells (um2)  cells
==========================  =======  =====  =======  ========  ===  ===========  =======
synthesis                                                                        15,126
placement, ideal clocks     +0.569   0      -0.540                  359,238      21,624
clock tree                  +0.067   0      +0.051
global route                +0.065   0      +0.049   0 / 0
final, flow's extraction    +0.185   0      +0.073             0    382,405      24,423
sign-off, 6.06 ns           +0.273   0      +0.070             0    382,405
sign-off, 6.667 ns          +0.880   0      +0.070             0    382,405
==========================  =======  =====  =======  ========  ===  ===========  =======

The die is 2702.88 x 1803.06 um (4,873,455 um2, 1.50:1), and the strip places at 53.8% by the
floorplan check's count. The pin bands are 49.14 um under each pair and 50.58 um between its RAMs.
Shift mode has +12.10 ns of setup and +0.073 ns of hold in the flow.

The worst setup paths are the correlator's multiplies, 28 cells of logic on short wires::

    0.185 u_correlator.imaginary_sine[23]$_DFF_P_ -> u_correlator.desired_real[24]$_DFFE_PP_
    0.205 u_correlator.imaginary_sine[11]$_DFF_P_ -> u_correlator.image_real[28]$_DFFE_PP_

The capture RAM reads, with two cycles, have +4.2 to +4.8 ns, and the paths into the RAMs at
least +2.2 ns. The worst hold end is ``u_egress.transport_i[40]``, +0.073 ns at the fast corner.
The global route's tightest gcells lie at the west end of the gap between pair 1's RAMs (121% of
what detailed routing fills there), and detailed routing ends with no violation.

Clock tree
----------

The top's registers are balanced against the partitions' mean clock arrival. Built once, the tree
put them 0.104 ns after it on the placement's estimate, and an earlier build of the same kind came
to 0.174 ns once extracted. The partitions' clock pins therefore take the gap as a latency and the
tree is built again, aimed 0.13 ns early because extraction adds 0.10 to 0.14 ns to the top's
registers alone. From
``build/mwanza_iqc_deep/reports/*.budgets``::

    4_1_cts    block mean clk_dsp 2.367 top registers 2.268 partitions 2.394 gap -0.126
    5_1_grt    block mean clk_dsp 2.354 top registers 2.287 partitions 2.373 gap -0.086
    6_1_final  block mean clk_dsp 2.371 top registers 2.357 partitions 2.374 gap -0.017

The block's mean from ``clk_dsp`` in func at the slow corner is 2.370 ns extracted, and each stage
fails when its own reading leaves 0.05 ns around its reference (2.367, 2.352 and 2.370 ns). In the
base top the strip's registers come 0.34 ns after the partitions' mean. The capture RAMs' clocks
lead their output registers by 0.108 to 0.188 ns, since those registers sit behind their leaf
gates.

Slews
-----

Design repair holds 0.6 ns under the SDC's 0.75 ns. ``make slew-report-deep`` reads 10 data pins
over 0.5 ns on 7 nets and none over 1.0 ns, the worst at 0.542 ns (``_16101_/A2``, a buf_8 on
400 fF). Sign-off's electrical check passes in both modes at every corner, and its worst pin is the
same at 0.540 ns.

We found two causes of the flow and sign-off reading a pin differently:

- The platform's RC settings give Via1 to Via4 2 ohm a cut, a tenth of the technology LEF's 20, and
  the database keeps that value, which the flow's extraction read. On the base top's
  ``_20185_/A1`` the net had 1,321 ohm in the flow's SPEF and 5,538 ohm in sign-off's. With the
  kit's cut resistances the flow's own extraction and timer read 2.463 ns there, against
  sign-off's 2.447 ns and the flow's 1.029 ns. The deep top now extracts with the kit's values
  (``cut_resistances``). The base top keeps the platform's, since its layout must not move.
- Nets held by case analysis in func (the ``test_mode`` and ``scan_en`` feeds) get no edge at their
  drivers in the flow's timer, while sign-off times them as switching. On the first routed layout
  sign-off's worst pin was ``_11746_/A`` at 0.717 ns, on the ``test_mode`` feed, which the flow read
  at 0.194 ns, and at 0.718 ns with ``test_mode`` free. The tree stage's timing repair had sized the
  feed's ``rebuffer3`` down from buf_4 to buf_2, since it sees no edge there, which left the buf_2
  on 210 fF. The feed's cells now keep their placed sizes (``keep_test_feed_cells``), and the report
  lists the pins that read slower with the test inputs free.

==========================================  ===============  ===============
reading, func, slow corner                  first layout     this layout
==========================================  ===============  ===============
flow's worst data pin                       0.536 ns         0.542 ns
sign-off's worst pin                        0.717 ns         0.540 ns
``test_mode`` feed, sign-off's extraction   0.718 ns         0.477 ns
setup at 6.06 ns, sign-off                  +0.179 ns        +0.273 ns
==========================================  ===============  ===============

Sign-off
--------

``signoff run signoff/mwanza_iqc_deep_165.toml --only timing,layout`` and the same at 6.667 ns pass
every check but power and IR drop. Both configurations lacked the partition's 256 x 32 RAM as a
macro, so the partition's model and the RTL did not elaborate, which failed macros as well. Power
and IR drop need the deep top's bench, which was not yet merged: with it in a scratch copy they read 139.7 mW (goal 143.8) at 6.667 ns and 153.7 mW (158.4) at 6.06 ns, and 0.26% and 0.29%
of drop on VDD.

The kit's DRC deck (``--only drc``, 59 minutes on 8 threads) passes every rule on the strip and
fails one, ``metal1_pin_Offgrid``, with 4,096 markers. All of them lie inside the partitions, on
two horizontal lines in each, and each is an edge pair of zero length 1 nm off the grid. This build
has no passing run of the partition's own, so the deck read the partitions flat, in tiles, where
the base top's sign-off takes them as black boxes on the partition's passing run of the same GDS
(sha256 ``9952c9c3``). A run after the partition's, as ``make signoff`` orders them, was not made in this record;
``signoff_deep.rst`` has one, whose DRC passes.

Not checked
-----------

The kit's LVS deck, the stricter antenna deck, the equivalence proof, the own checks and the bench
at gate level were not run for this record (``signoff_deep.rst`` has them), and power and IR drop failed as said. The capture behaviour could still change, and the block
mean would then be stated again. The fanout report of the final stage names one buffer at nine loads
(``rebuffer1341``) while ``scan_en`` is free, which sign-off, with ``scan_en`` held, does not see.
