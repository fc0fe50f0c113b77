Runs
====

One row per run that decided something. Its record, beside this file, has the paths, the
diagnosis and the figures before and after. Timing is in func mode, at the slow corner up to
placement and at the worse of the slow and fast corners once routed; hold is the worst hold slack. Overflow and DRC count belong to global and detailed routing, and stay
empty until a run reaches them. Area is the standard-cell area as placed.

====================  ===============  ============================  =======  ======  ======  ========  ===  ==========
record                level            stage reached                 WNS      TNS     hold    overflow  DRC  area (um2)
====================  ===============  ============================  =======  ======  ======  ========  ===  ==========
synth_first           iqc_channel      synthesis                     +0.16*                                  532,962
synth_first           mwanza_iqc       synthesis                     +0.01*                                  214,509
place_first           iqc_channel      placement, design repair      -0.009   -0.009  -0.39                  602,352
place_first           iqc_channel      placement, setup repair       +0.288   0       -0.39                  607,374
place_first           mwanza_iqc       placement, design repair      -0.340   -4.97   -0.52                  294,233
place_first           mwanza_iqc       placement, setup repair       +0.460   0       -0.52                  296,833
route_first           iqc_channel      detailed route, fill          +0.140   0       +0.073  491       0    392,203
route_first           mwanza_iqc       detailed route, fill          +0.275   0       +0.054  2,614     0    306,320
signoff_channel       iqc_channel      sign-off, PASS                +0.410   0       +0.046  363       0    389,252
signoff_top           mwanza_iqc       sign-off, first run           -0.369   -1.98                     0
signoff_top           mwanza_iqc       sign-off, PASS                +0.157   0       +0.049  2,680     0    304,841
signoff_top           mwanza_iqc       sign-off, PASS, shift repair  +0.152   0       +0.052  3,020     0    304,837
signoff_clean         iqc_channel      clean checkout, PASS          +0.410   0       +0.046            0    389,252
signoff_clean         mwanza_iqc       clean checkout, PASS          +0.152   0       +0.052            0    304,837
route_overflow        iqc_channel      detailed route, fill          +0.196   0       +0.083  5         0
route_overflow        mwanza_iqc       detailed route, fill          +0.092   0       +0.076  66        0
spares_decap          mwanza_iqc       routed, decap-only spacers    -0.151           +0.072  86        0
spares_decap          mwanza_iqc       routed, gaps filled           +0.084   0       +0.082  86        0
signoff_channel       iqc_channel      sign-off, PASS, this layout   +0.166   0       +0.080  5         0    393,986
signoff_top           mwanza_iqc       sign-off, PASS, this layout   +0.190   0       +0.074  66        0    310,803
release               iqc_channel      release sign-off, PASS        +0.166   0       +0.080  5         0    393,986
release               mwanza_iqc       release sign-off, PASS        +0.190   0       +0.074  66        0    310,803
release               both             clean checkout of 344c04e     +0.166   0       +0.074  5 / 66    0
route_overflow        iqc_channel      detailed route, no overflow   +0.291   0       +0.071  0         0
route_overflow        mwanza_iqc       detailed route, no overflow   +0.087   0       +0.083  0         0
signoff_channel       iqc_channel      sign-off, FAIL, port buffer   +0.238   0       +0.048  0         0
signoff_channel       iqc_channel      sign-off, PASS, 91e0aaa       +0.376   0       +0.054  0         0    392,293
signoff_top           mwanza_iqc       sign-off, PASS, 91e0aaa       +0.159   0       +0.073  0         0    311,529
release               iqc_channel      release 1.1 sign-off, PASS    +0.376   0       +0.054  0         0    392,293
release               mwanza_iqc       release 1.1 sign-off, PASS    +0.159   0       +0.073  0         0    311,529
release               both             clean checkout of 75972cd     +0.376   0       +0.054  0 / 0     0
eco                   iqc_channel      metal-only ECO, PASS          +0.369   0       +0.054            0    392,293
eco                   mwanza_iqc       ECO partition, sign-off PASS  +0.159   0       +0.073            0    311,529
release               iqc_channel      release 1.2 sign-off, PASS    +0.369   0       +0.054            0    392,293
release               mwanza_iqc       release 1.2 sign-off, PASS    +0.159   0       +0.073            0    311,529
release               both             clean checkout of 8c752ac     +0.369   0       +0.054            0
release               iqc_channel      release 1.3 sign-off, PASS    +0.400   0       +0.050  0         0    396,414
release               mwanza_iqc       release 1.3 sign-off, PASS    +0.067   0       +0.071  0         0    314,829
release               both             clean checkout of 5b0a0e0     +0.400   0       +0.050  0 / 0     0
grade_165             iqc_channel      routed at 6.06 ns, b8242c9    +0.060   0       +0.081
grade_165             mwanza_iqc       routed at 6.06 ns, b8242c9    -0.183   -1.398  +0.055
grade_165             iqc_channel      routed at 6.06 ns, 710adc2    +0.064   0       +0.080  0         0
grade_165             mwanza_iqc       routed at 6.06 ns, 710adc2    -0.015   -0.015  +0.068  0         0
grade_165             iqc_channel      routed at 6.06 ns, a898ced    +0.066   0       +0.083  0         0    393,413
grade_165             mwanza_iqc       routed at 6.06 ns, a898ced    -1.198   -9.978  +0.065  12        0    310,311
flow_165              iqc_channel      routed at 6.06 ns, f51f715    +0.078   0       +0.072  0         0    399,335
flow_165              mwanza_iqc       routed at 6.06 ns, f51f715    -0.647   -1.572  +0.070  0         0    324,583
release_2_0           iqc_channel      routed at 6.06 ns, variant 0  +0.051   0       +0.073  0         0
release_2_0           mwanza_iqc       routed at 6.06 ns, variant 0  +0.250   0       +0.074  0         0
release_2_0           iqc_channel      routed at 6.06 ns, variant 1  +0.072   0       +0.056  0         0    406,934
release_2_0           mwanza_iqc       routed at 6.06 ns, variant 1  +0.164   0       +0.077  0         0    358,152
release_2_0           iqc_channel      routed at 6.06 ns, variant 2  +0.011   0       +0.072  0         0
release_2_0           mwanza_iqc       routed at 6.06 ns, variant 2  +0.005   0       +0.060  1         0
release_2_0           iqc_channel      sign-off at 6.06 ns, PASS     +0.066   0       +0.044  0         0    406,934
release_2_0           mwanza_iqc       sign-off at 6.06 ns, PASS     +0.237   0       +0.073  0         0    358,152
power_2_1             iqc_channel      routed at 6.06 ns, variant 0  +0.073   0       +0.078  0         0    399,690
power_2_1             mwanza_iqc       routed at 6.06 ns, variant 0  +0.125   0       +0.073  0         0    353,580
power_2_1             iqc_channel      routed at 6.06 ns, variant 1  +0.067   0       +0.093  0         0
power_2_1             mwanza_iqc       routed at 6.06 ns, variant 1  +0.029   0       +0.073  0         0
power_2_1             iqc_channel      routed at 6.06 ns, variant 2  +0.054   0       +0.062  0         0
power_2_1             mwanza_iqc       routed at 6.06 ns, variant 2  +0.106   0       +0.080  1         0
power_2_1             iqc_channel      sign-off at 6.06 ns, PASS     +0.097   0       +0.073  0         0    399,690
power_2_1             mwanza_iqc       sign-off at 6.06 ns, PASS     +0.114   0       +0.071  0         0    353,580
flow_code_2_2         iqc_channel      routed at 6.06 ns, e800100    +0.073   0       +0.078  0         0    399,690
flow_code_2_2         mwanza_iqc       routed at 6.06 ns, e800100    +0.125   0       +0.073  0         0    353,580
release               iqc_channel      release 2.2 sign-off, PASS    +0.469   0       +0.073  0         0    399,690
release               mwanza_iqc       release 2.2 sign-off, PASS    +0.721   0       +0.071  0         0    353,580
release               both             clean checkout of 5170292     +0.469   0       +0.071  0 / 0     0
deep_floorplan_trial  mwanza_iqc_deep  global route, stacked         +0.021   0       +0.006  0              350,529
deep_floorplan_trial  mwanza_iqc_deep  global route, side by side a  -0.003   -0.032  -0.035  1              350,032
deep_floorplan_trial  mwanza_iqc_deep  global route, side by side b  +0.026   0       -0.024  0              350,032
deep_layout_1         mwanza_iqc_deep  routed at 6.06 ns             +0.185   0       +0.073  0         0    382,405
deep_layout_1         mwanza_iqc_deep  sign-off at 6.06 ns, partial  +0.273   0       +0.070            0    382,405
deep_layout_1         mwanza_iqc_deep  sign-off at 6.667, partial    +0.880   0       +0.070            0    382,405
signoff_deep          mwanza_iqc_deep  sign-off, PASS, 6.667 ns      +0.880   0       +0.070            0    382,405
signoff_deep          mwanza_iqc_deep  sign-off, PASS, 6.06 ns       +0.273   0       +0.070            0    382,405
deep_layout_2         mwanza_iqc_deep  routed at 6.06 ns, margin     +0.241   0       +0.081  0         0    384,488
signoff_deep          mwanza_iqc_deep  2nd layout, PASS, 6.667 ns    +0.919   0       +0.072            0    384,488
signoff_deep          mwanza_iqc_deep  2nd layout, PASS, 6.06 ns     +0.312   0       +0.072            0    384,488
release               iqc_channel      release 3.0 sign-off, PASS    +0.469   0       +0.073  0         0    399,690
release               mwanza_iqc       release 3.0 sign-off, PASS    +0.721   0       +0.071  0         0    353,580
release               mwanza_iqc_deep  release 3.0 sign-off, PASS    +0.919   0       +0.072  0         0    384,488
release               all three        clean checkout of 6352dea     +0.469   0       +0.071  0         0
kit_cuts              iqc_channel      routed, kit's cuts            +0.058   0       +0.086  0         0
kit_cuts              mwanza_iqc       routed, kit's cuts            +0.111   0       +0.078  0         0
kit_cuts              mwanza_iqc_deep  routed, margin 0.1            +0.141   0       +0.080  0         0
kit_cuts              mwanza_iqc_deep  routed, margin 0.2            +0.207   0       +0.085  0         0
kit_cuts              iqc_channel      sign-off, PASS, 6.667 ns      +0.719   0       +0.084            0    400,694
kit_cuts              iqc_channel      sign-off, PASS, 6.06 ns       +0.127   0       +0.084            0    400,694
kit_cuts              mwanza_iqc       sign-off, PASS, 6.667 ns      +0.820   0       +0.074            0    355,641
kit_cuts              mwanza_iqc       sign-off, PASS, 6.06 ns       +0.213   0       +0.074            0    355,641
kit_cuts              mwanza_iqc_deep  sign-off, PASS, 6.667 ns      +0.884   0       +0.078            0    378,662
kit_cuts              mwanza_iqc_deep  sign-off, PASS, 6.06 ns       +0.277   0       +0.078            0    378,662
====================  ===============  ============================  =======  ======  ======  ========  ===  ==========

Figures marked * are synthesis's own estimate of the layout. Placement figures rest on ideal
clocks and on the partition's abstract and placed timing view, so they are estimates. Routed
figures rest on extracted parasitics, and the top's on the routed partition's views. Overflow is
global routing's, in tracks over the adjusted capacity; from the second pass of ``route_overflow``
on, it is that of the final route, whose guides detailed routing follows, and the first route's was
0 as well.

Other records: ``eco.rst`` (release 1.2's symmetric output clamp on the partition's spare cells),
``trunk.rst`` (the trunk report in every mode and corner, ``trunk_report.txt``),
``antenna_strict.rst`` (the stricter antenna deck), ``release.rst`` (the sign-off of releases 2.2, 2.1,
1.3, 1.2, 1.1 and 1.0, their clean-checkout runs and CI), ``grade_165.rst`` (the 165 MHz grade's
trial layout at 6.06 ns, its failing paths by class and the block model's minimum period),
``grade_rtl.rst`` (release 2.0's RTL changes by class), ``flow_165.rst`` (the flow at 6.06 ns on
release 1.3's RTL) and ``release_2_0.rst`` (release 2.0's layout: the faults of integration, three
placements of the final netlist, sign-off at both grades, the flow against sign-off and the own
checks). The ``grade_165`` rows are timed at 6.06 ns, and the first pair's route figures were not
kept. The third pair is the current trial, with spare keep-outs in global routing. The
``flow_165`` rows are that record's own placement of release 1.3's RTL. The ``release_2_0`` rows
are release 2.0's netlist in three placements, variant 1 being the release's, and its sign-off at
the grade's period. The ``power_2_1`` rows are release 2.1's layout in three placements, variant 0
being the release's, and its sign-off at the grade's period; variant 2's top ends its global route
one track over, which the route check refuses.

``flow_code_2_2.rst`` holds release 2.2's flow code, whose ``flow_code_2_2`` rows are release 2.1's
layout built again from an empty folder, equal byte for byte, with the stage times before and after
and the ECO's before-report at the top before and after its mend.

``bench_2_2.rst`` holds release 2.2's testbench phases that catch the top's mutants 0 and 17, the
mutant counts and coverage before and after, and the proofs of four survivors.

``deep_floorplan_trial.rst`` holds the deep-capture top's two arrangements of its capture RAM pairs,
stacked and side by side, at global route on the skeleton RTL, and why the stacked one is kept.
Its rows are at 6.06 ns on the global routes' estimates.

``deep_layout_1.rst`` holds the deep-capture top's first routed layout, its clock tree balanced
against the partitions' mean, its slews against sign-off's and the two causes of their difference,
and sign-off's timing and layout checks at both grades, which pass but for power and IR drop.

``deep_layout_2.rst`` holds the deep-capture top's second routed layout, with the flow's budget at
the partitions' pins ended 0.1 ns before the half period, why hold repair had padded the ADC feeds
past the split, and the flat check that now passes.

``kit_cuts.rst`` holds the layouts of all three levels built with the technology LEF's cut
resistances at every stage, the two failures of the deep top that followed and their fixes, and
the sign-off records, slews, flat timing and trunk figures before and after.

``signoff_deep.rst`` holds the sign-off of the deep-capture top at 150 and 165 MHz: of the second
layout by itself, and of the first with the partition and base top, the two faults of the design
files that the first attempt found, and the project's own checks on both layouts, whose flat timing
missed the half-period split at 36 ADC pins on the first.

``slew_2_1.rst`` holds the data slews of release 2.1's routed levels from ``make slew-report``,
the proposed slew limit for design repair in the next layout, and the partition's utilization by
two counts.

Congestion maps of the global route before and after the first pass of ``route_overflow``, written
by ``flow/congestion_map.py``: ``congestion_channel_before.png``, ``congestion_channel_after.png``,
``congestion_top_before.png``, ``congestion_top_after.png``; and of the final routes after its
second pass, with no gcell over capacity: ``congestion_channel_final.png``,
``congestion_top_final.png``.

Pictures of the placed and routed levels, written by ``make images``:

- ``iqc_channel_placed.png``, ``iqc_channel_routed.png``
- ``mwanza_iqc_placed.png``, ``mwanza_iqc_routed.png``
- ``mwanza_iqc_deep_placed.png``, ``mwanza_iqc_deep_routed.png`` (``make images-deep``)
