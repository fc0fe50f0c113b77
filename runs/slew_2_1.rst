Data slew of release 2.1
========================

The partition's design repair keeps only 10% of the kit's slew limit of 2.5074 ns in hand
(``slew_margin 10`` in ``flow/iqc_channel/config.tcl``), so it asks for nothing under 2.26 ns. Its
worst setup path in sign-off at 150 MHz (+0.469 ns) runs from ``band_load`` into
``u_coef_ram_lo.u_macro/A_ADDR[6]`` through an inv_1, ``rebuffer1935``, that drives 176 fF with a
1.107 ns edge. We measured the data slews of both routed levels of release 2.1 to see how common
such edges are, and to set a figure for the next layout change. The layout itself is unchanged.

What was measured
-----------------

``make slew-report`` (``flow/slew_report.tcl``, commit fc10cfe) loads each level's ``final.odb``
and its slow-corner SPEF the way the routed timing reports do, in func mode at the slow corner
alone. A data pin is a connected input of a standard cell or a RAM (at the top also a partition)
that the timer does not place on a clock network. Its slew is the worse of rise and fall. At the
top the partitions are read through their slow timing views, so their input pins count and their
insides belong to the partition's report. The run fails when a database, a SPEF or the slow scene is
missing, or when a driver with loads has no parasitics. The SPEF leaves out only open outputs: the
spare cells' (320 in the partition, 210 at the top) and 40 unused data bits of the capture RAMs.

The layout is release 2.1's (da1dda1), the same as the trunk report of record. We checked the
digests of the DEFs that the run read:

==============  ====================================================================
level           ``final.def`` sha256
==============  ====================================================================
iqc_channel     d57102d038ce6ae06930d6421137f6c57342ff85db08c3cc86cb30ef25990b46
mwanza_iqc      4138ab628a6a0d309de2fb735a6228ac8fcd6fbed64a21508bf05aa51e6ba2ae
==============  ====================================================================

Slews do not depend on the clock period. Runs at 6.06 and 6.667 ns gave the same counts at both
levels, so one report per level covers both grades. The setup slack in the tables below is at
6.06 ns, the make target's default.

Counts
------

==============  =========  ==========  ===================  ==================  =============
level           data pins  clock pins  over 0.5 ns (nets)   over 1.0 ns (nets)  largest (ns)
==============  =========  ==========  ===================  ==================  =============
iqc_channel     69,271     2,831       1,123 (343)          101 (46)            1.477
mwanza_iqc      48,011     3,205       2,789 (1,151)        131 (80)            1.801
==============  =========  ==========  ===================  ==================  =============

From ``build/slew_report.txt``::

    level iqc_channel
    corner slow, mode func, clk_dsp 6.060 ns
    over 0.5 ns: 1123 pins on 343 nets
    over 1.0 ns: 101 pins on 46 nets
    largest 1.477 ns at u_coef_sets.g_set[0].g_tap[1].im_held[1]$_DFF_P_/D
    level mwanza_iqc
    over 0.5 ns: 2789 pins on 1151 nets
    over 1.0 ns: 131 pins on 80 nets
    largest 1.801 ns at _13326_/A

Worst ten of the partition (slews in ns, load in fF, input slew at the driver's inputs, setup slack
through the pin in ns):

=======================================================  =========  =====  =============  ===========  ====  ======  ==========  =====
pin                                                      cell       slew   driver         driver cell  load  fanout  input slew  setup
=======================================================  =========  =====  =============  ===========  ====  ======  ==========  =====
``u_coef_sets.g_set[0].g_tap[1].im_held[1]$_DFF_P_/D``   sdfrbpq_1  1.477  ``_42574_/Y``  nand3_1      109   3       0.174       1.094
``u_coef_sets.g_set[1].g_tap[1].im_held[1]$_DFF_P_/D``   sdfrbpq_1  1.477  ``_42574_/Y``  nand3_1      109   3       0.174       1.062
``u_coef_sets.g_set[2].g_tap[1].im_held[1]$_DFF_P_/D``   sdfrbpq_1  1.477  ``_42574_/Y``  nand3_1      109   3       0.174       1.028
``u_coef_sets.g_set[0].g_tap[1].im_held[11]$_DFF_P_/D``  sdfrbpq_1  1.473  ``_42614_/Y``  nand3_1      109   3       0.253       1.094
``u_coef_sets.g_set[1].g_tap[1].im_held[11]$_DFF_P_/D``  sdfrbpq_1  1.473  ``_42614_/Y``  nand3_1      109   3       0.253       1.113
``u_coef_sets.g_set[2].g_tap[1].im_held[11]$_DFF_P_/D``  sdfrbpq_1  1.473  ``_42614_/Y``  nand3_1      109   3       0.253       1.045
``u_wl_fir.a_re_held[10]$_DFF_P_/D``                     sdfrbpq_2  1.450  ``_41290_/Y``  o21ai_1      96    1       0.149       1.692
``u_wl_fir.a_re_held[11]$_DFF_P_/D``                     sdfrbpq_2  1.435  ``_41293_/Y``  o21ai_1      93    1       0.763       1.868
``u_wl_fir.tap_im_held[9]$_DFF_P_/D``                    sdfrbpq_2  1.375  ``_41081_/Y``  o21ai_1      91    1       0.161       1.570
``u_wl_fir.tap_re_held[12]$_DFF_P_/D``                   sdfrbpq_2  1.363  ``_41200_/Y``  o21ai_1      88    1       0.763       1.939
=======================================================  =========  =====  =============  ===========  ====  ======  ==========  =====

Worst ten of the top:

===================  =======  =====  =============  ===========  ====  ======  ==========  =====
pin                  cell     slew   driver         driver cell  load  fanout  input slew  setup
===================  =======  =====  =============  ===========  ====  ======  ==========  =====
``_13326_/A``        inv_1    1.801  ``_13325_/Y``  nor3_2       185   4       0.129       0.223
``rebuffer7378/A``   inv_1    1.801  ``_13325_/Y``  nor3_2       185   4       0.129       0.125
``_13340_/C``        and3_1   1.801  ``_13325_/Y``  nor3_2       185   4       0.129       0.827
``_13343_/B``        and3_1   1.801  ``_13325_/Y``  nor3_2       185   4       0.129       0.803
``_12162_/D``        nand4_1  1.754  ``_12161_/Y``  a22oi_1      135   1       0.609       1.200
``_12350_/C``        nand4_1  1.747  ``_12347_/Y``  a22oi_1      135   1       0.742       0.671
``_12441_/A``        or4_2    1.718  ``_12402_/Y``  nand2_1      170   1       1.394       0.453
``_12153_/C``        nand4_1  1.686  ``_12145_/Y``  a22oi_1      130   1       0.742       0.895
``_12303_/C``        nand4_1  1.682  ``_12301_/Y``  a22oi_1      129   1       0.866       0.586
``load_slew6560/A``  buf_2    1.665  ``_20509_/Y``  a221oi_1     83    1       0.479       1.422
===================  =======  =====  =============  ===========  ====  ======  ==========  =====

Where the long edges come from
------------------------------

In the partition every one of the 46 nets over 1.0 ns has an x1 driver, and so do 97 of the 101
nets over 0.75 ns. Of the 46, synthesis placed 33 of the drivers, the upper RAM's output registers
(``u_coef_control.rdata_hi``) are 10, and setup repair's inverters are 3. The config's premise
that the worst stages stayed under 0.35 ns does not hold on the routed layout. With the limit at
2.26 ns, design repair left every one of these x1 cells on its net. The ten worst are the held
coefficient and tap registers, with over 1 ns of setup slack, and cost nothing today.

The edge on the worst setup path is the 36th worst net. Setup repair put ``rebuffer1935`` (inv_1)
and its pair ``rebuffer1934`` (inv_2) and ``rebuffer2597`` (inv_1) in at placement, on ideal
clocks, at the places they still hold (``SOURCE TIMING`` in ``3_3_place.def``). The inv_1 sits
beside the logic at x = 137 um and drives both RAMs' address inverters at x = 394 to 398 um,
168 fF of its 176 fF in wire. Hold repair then put ``hold4421`` (dlygate4sd3_1) in front of it at
the clock tree stage and ``hold4540`` (dlygate4sd1_1) behind ``rebuffer1934`` on the global
routes, which makes the 1.07 ns of delay cells. At the slow corner and 6.667 ns our timer reads::

    Fanout      Cap     Slew    Delay     Time   Description
         1    0.003    0.059    0.684    6.480 v hold4421/X (sg13g2_dlygate4sd3_1)
         2    0.177    1.102    0.842    7.322 ^ rebuffer1935/Y (sg13g2_inv_1)
         1    0.007    0.161    0.203    7.524 v rebuffer1934/Y (sg13g2_inv_2)
         1    0.022    0.125    0.389    7.914 v hold4540/X (sg13g2_dlygate4sd1_1)
                                         0.405   slack (MET)

Sign-off's run of the same DEF reads 176 fF, a 1.107 ns edge and a 0.814 ns stage there, and the
path at +0.469 ns. On the placement estimate of
the same layout the edge was 1.000 ns, so extraction at the slow corner adds about 10%. To see what
the edge costs, we sized ``rebuffer1935`` up in memory on the extracted parasitics and timed again
(6.667 ns, setup at the slow corner, hold at the fast corner with the SDC's uncertainty):

==========  ==========  ===============  ==============  ====================
cell        edge (ns)   setup, path      hold, path      partition worst
==========  ==========  ===============  ==============  ====================
inv_1       1.102       +0.405           +0.321          +0.405
inv_2       0.555       +0.860           +0.219          +0.484
inv_4       0.283       +1.070           +0.181          +0.484
==========  ==========  ===============  ==============  ====================

An inv_2 gains the path 0.455 ns, and the partition's worst path then becomes the upper RAM's
``A_ADDR[5]`` at +0.484 ns. Hold through it keeps +0.219 ns at the fast corner, which still leaves
room for the RAMs' extra 0.1 ns of hold margin in repair. At 6.06 ns this is the only net over
0.75 ns whose pins have under 0.3 ns of setup slack, while 16 nets over 0.5 ns do.

The top holds 1.0 ns in repair already (``slew_margin 60``), on placed wires and on the global
routes. Even so, extraction reads 80 nets over 1.0 ns and its worst at 1.801 ns, where the same
placement's estimate had 1.119 ns. Its worst setup path at 6.06 ns (+0.125 ns, from
``u_ring_if.u_node.request_address[6]`` into ``u_regfile.correlation_read_select[30]``) passes
1.9 ns of hold delay cells and then ``_13325_`` (nor3_2) on 185 fF, a 1.45 ns stage with a
1.801 ns edge. The top's edges grow much more from estimate to extraction than the partition's.

Proposal for the next layout change
-----------------------------------

This is a proposal, not part of release 2.1. We propose that design repair hold a data slew of
0.75 ns at the slow corner on both levels, that is ``slew_margin 70`` (2.5074 ns x 0.3).

By the slow Liberty an x1 inverter stays within 0.75 ns up to about 120 fF, an inv_2 up to 240 fF,
and a nand2_1 up to 80 fF. At 0.75 ns repair must put at least an x2 on the 176 fF of
``net1935``, which gives the 0.555 ns edge and the 0.455 ns above. The 1.0 ns that the top uses
would have caught that net only just, at its 1.000 ns estimate, and extraction adds about 10% on
top. With 0.75 ns in repair the partition's edges should come out under about 0.85 ns extracted.
At 0.5 ns repair would also reach the 16 nets with little slack, but at three times the cells.

We tried each limit in memory on the routed databases with design repair alone, on placement
estimates, with the flow's load margin and cell choice. These are counts before legalization and
routing, so they are estimates:

==============  ==========  ===============  ===============  ============  =========================
level           limit (ns)  buffers added    cells resized    area (um2)    nets over 0.75 ns after
==============  ==========  ===============  ===============  ============  =========================
iqc_channel     1.003       50               30               +459          52
iqc_channel     0.752       90               55               +876          1
iqc_channel     0.501       280              153              +2,745        0
mwanza_iqc      1.003       73               123              +1,072        50
mwanza_iqc      0.752       129              202              +1,912        1
mwanza_iqc      0.501       470              439              +5,229        1
==============  ==========  ===============  ===============  ============  =========================

Before the trial the placement estimates had 93 nets over 0.75 ns in the partition and 90 at the
top. In the partition 0.75 ns costs 90 buffers, 0.2% of its 498,662 um2 of cells and RAMs. At the
top it stays well short of the 1,000 to 1,600 cells with which 76% and 85% overflowed the global
route, but the trial did not route. A repair limit alone will not hold the top's edges, which grew
from 1.12 to 1.80 ns between estimate and extraction, so the top also needs the report on its
extracted wires after each layout change.

Utilization of the partition
----------------------------

Both figures are taken from the routed partition (``final.def`` above). The core is the rows'
extent, 638.88 x 1209.60 um, or 772,789.2 um2.

=============================================  ============  ===============  ============
count                                          cells (um2)   area (um2)       utilization
=============================================  ============  ===============  ============
(a) as ``flow/check_floorplan.py`` counts it   399,685.1     667,747.9        59.9%
(b) as the layout tool reports it              498,662.1     772,789.2        64.5%
=============================================  ============  ===============  ============

(a) counts the standard cells without fill (28,384 cells, 243,198.5 um2) and without decap
(50 cells, 509.8 um2). That leaves 29,352 cells, among them the spares, tie cells, diodes, the
clock tree and every repair cell. They are set over the core less the outlines of the two RAMs
(98,977.0 um2) and the two hard placement blockages of the 24 um channel east of them, 105,041.3
um2 in all. The script takes no RAM halo off, since the DEF holds none, and it leaves the partial
density bands in. With the halos (4.8 x 3.78 um) taken off as well it would read 60.5%. The flow
runs the check on the placed DEF, where it reads 58.4%.

(b) counts the same standard cells and both RAMs over the whole core. Fill and decap count as
spacers and are left out. It is the layout tool's design area, which ``6_1_final.log`` prints as
``Design area 498662 um^2 65% utilization.``

Not checked
-----------

Shift mode and the typical and fast corners were not measured. Pins under case analysis in func
(``scan_en``, ``test_mode``) are counted with the slews the timer gives them there. The partitions'
insides appear only in the partition's own report. The resizing of ``rebuffer1935`` was timed on
the old parasitics and with the SDC's hold uncertainty, not the 0.15 ns of the RAMs in repair. The
repair trials were neither legalized nor routed, ran with fill in place, and say nothing about
power or the slews after routing.

Sign-off's own slews were compared on two nets. On ``net1935`` they agree (1.107 against 1.102 ns).
At the top they do not: sign-off's electrical check reads its worst pin as ``_20185_/A1`` at
2.447 ns, against its limit of 2.507 ns, where our timer reads 1.029 ns. That pin is the far end of
``net5981``, which a buf_4 (``max_length5985``) drives with 519 fF of wire from
``u_channel3/coef_rdata[3]`` to the LMS, 1.3 mm away. The two timers degrade a slew along a long
resistive wire differently, and the flow's repair, which reads our timer, sees no reason to split
that wire. The top's repair limit should therefore be checked against sign-off's reading of long
nets, not only against ours. This was not looked into further.
