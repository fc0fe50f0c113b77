First layout of the deep-capture top
====================================

The deep-capture top is the base top's strip with eight 512 x 32 capture RAMs in stacked pairs
(``runs/deep_floorplan_trial.rst``), over the base's partition as it stands. This record is its
first layout through detailed routing, fill and the final reports, at 6.06 ns, on the RTL of
deep-rtl merged at 3b5f873 and the flow of d1a3cc5. The routed DEF has sha256
``6797bf456e705a292ec10e1b3dae323096cba802de25fbadd6ce4488fe9806b3``. It is built by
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
global route                +0.037   0      +0.054   0 / 0
final, flow's extraction    +0.117   0      +0.064             0    379,315      24,098
sign-off, 6.06 ns           +0.179   0      +0.062             0    379,315
sign-off, 6.667 ns          +0.786   0      +0.062             0    379,315
==========================  =======  =====  =======  ========  ===  ===========  =======

The die is 2702.88 x 1803.06 um (4,873,455 um2, 1.50:1), and the strip places at 53.8% by the
floorplan check's count. The pin bands are 49.14 um under each pair and 50.58 um between its RAMs.
Shift mode has +12.13 ns of setup and +0.063 ns of hold in the flow.

The worst setup path is the correlator's multiply, 28 cells of logic with short wires::

    0.117 u_correlator.imaginary_sine[11]$_DFF_P_ -> u_correlator.image_real[28]$_DFFE_PP_
    0.178 u_correlator.imaginary_sine[23]$_DFF_P_ -> u_correlator.desired_real[31]$_DFFE_PP_

The capture RAM reads, with two cycles, have +4.2 to +4.8 ns, and the paths into the RAMs at
least +2.0 ns. The worst hold ends are the ring port's inputs (``ring_in[3]``, +0.064 ns at the fast
corner). The global route's tightest gcells lie at the west end of the gap between pair 1's RAMs
(120% of what detailed routing fills there), and detailed routing ends with no violation.

Clock tree
----------

The top's registers are balanced against the partitions' mean clock arrival. Built once, the tree
put them 0.104 ns after it on the placement's estimate, and an earlier build of the same kind came
to 0.174 ns once extracted. The partitions' clock pins therefore take the gap as a latency and the
tree is built again, aimed 0.13 ns early because extraction adds 0.10 to 0.14 ns to the top's
registers alone. From
``build/mwanza_iqc_deep/reports/*.budgets``::

    4_1_cts    block mean clk_dsp 2.367 top registers 2.268 partitions 2.394 gap -0.126
    5_1_grt    block mean clk_dsp 2.352 top registers 2.285 partitions 2.369 gap -0.084
    6_1_final  block mean clk_dsp 2.370 top registers 2.353 partitions 2.375 gap -0.022

The block's mean from ``clk_dsp`` in func at the slow corner is 2.370 ns extracted, and each stage
fails when its own reading leaves 0.05 ns around its reference. In the base top the strip's
registers come 0.34 ns after the partitions' mean. The capture RAMs' clocks lead their output
registers by 0.078 to 0.192 ns, since those registers sit behind their leaf gates.

Slews
-----

Design repair holds 0.6 ns under the SDC's 0.75 ns. ``make slew-report-deep`` reads 19 data pins
over 0.5 ns on 11 nets and none over 1.0 ns, the worst at 0.536 ns (``_15160_/B``), and sign-off's
extraction gives the same pins within 0.05 ns. Sign-off's electrical check passes in both modes at
every corner, its worst pin at 0.717 ns.

We found two causes of the flow and sign-off reading a pin differently:

- The platform's RC settings give Via1 to Via4 2 ohm a cut, a tenth of the technology LEF's 20, and
  the database keeps that value, which the flow's extraction read. On the base top's
  ``_20185_/A1`` the net had 1,321 ohm in the flow's SPEF and 5,538 ohm in sign-off's. With the
  kit's cut resistances the flow's own extraction and timer read 2.463 ns there, against
  sign-off's 2.447 ns and the flow's 1.029 ns. The deep top now extracts with the kit's values
  (``cut_resistances``). The base top keeps the platform's, since its layout must not move.
- Sign-off's worst pin, ``_11746_/A`` at 0.717 ns, is on the ``test_mode`` feed. Under case
  analysis the flow's timer gives such a net no edge at its driver and reads 0.194 ns, while
  sign-off times it as switching. With ``test_mode`` free the flow reads 0.718 ns. The report
  lists these pins apart.

Sign-off
--------

``signoff run signoff/mwanza_iqc_deep_165.toml --only timing,layout`` and the same at 6.667 ns pass
every check but power and IR drop. Both configurations lacked the partition's 256 x 32 RAM as a
macro, so the partition's model and the RTL did not elaborate, which failed macros as well. Power
and IR drop need the deep top's bench, which is on another branch: with it merged in a scratch copy
they read 139.5 mW (goal 143.8) at 6.667 ns and 153.5 mW (158.4) at 6.06 ns, and 0.26% and 0.29%
of drop on VDD.

Not checked
-----------

The kit's DRC and LVS decks, the stricter antenna deck, the equivalence proof, the own checks
and the bench at gate level were not run on this layout, and power and IR drop failed on this
branch as said. The capture behaviour may still change on its branch, and the block mean would
then be stated again. The fanout report of the final stage names two buffers at nine loads
(``rebuffer1265``, ``rebuffer1320``) while ``scan_en`` is free, which sign-off, with ``scan_en``
held, does not see.
