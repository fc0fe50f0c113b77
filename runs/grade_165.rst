165 MHz grade: trial layout and its failing paths
=================================================

The faster grade runs ``clk_dsp`` at 165 MHz (6.06 ns) with the pins, outlines and port cycles of
the current release. This trial lays out the current RTL and settings at 6.06 ns in a folder of its
own, times it at each level and flat, and sorts every endpoint that fails, or nearly fails, into
classes by what its path runs through. Nothing in the RTL or the timing settings was changed.

In the current run (stage inputs of a898ced) the partition meets timing with +0.066 ns, and the top
misses by 1.198 ns with a TNS of -9.978 ns on 64 endpoints. The worst is again the ring port's read
mux, followed by the correlator's sums, the register file's leaf gate enables, the capture select
into the read mux and the LMS multiply. The capture RAM read now fails by 0.017 ns on 18
endpoints. The flat check fails too, on the nominal extraction (-0.667 ns, 17 endpoints). No hold
check, port, partition pin or regional gate fails, and flat timing finds no failure that the top
misses.

Two earlier runs are kept as samples. The same RTL and settings gave -0.183 ns at b8242c9, -0.015 ns
at 710adc2 and -1.198 ns at a898ced at the top. The three layouts differ only in the spare cells
(the clusters of 72e6b2d, with the fixed partition outline of 9bdff03, came after b8242c9) and in
the spare keep-outs of a898ced. So the top's slack at 6.06 ns moves by more than 1 ns with placement
and routing alone, and that is a finding in itself. The top's control paths run through x1 cells on
long wires across the strip, and repair does not hold them. In the current run the top meets after
its clock tree is built, on estimated wires, falls to -2.105 ns on the global routes, and repair
after routing wins back only 0.9 ns of that.

What was run
------------

The current run was made from the checkout at 67d6a4e, whose Makefile includes the grade's target
(``flow/grade.mk``)::

    make grade THREADS=4 GRADE_REFERENCE=build/handoff-1.2

Every stage input is as committed at a898ced. The later commits up to 67d6a4e added the grade's
scripts and changed no stage input or command. ``GRADE_REFERENCE`` now defaults to release 1.2's
hand-off built from its own commit (``flow/handoff.mk``). This run named the release 1.2 hand-off in
``build/handoff-1.2``, the same one the earlier runs read. The target runs these steps, all in
``build/grade``:

- ``make flow views-top BUILD=build/grade CLK_DSP_PERIOD=6.06``, both levels through detailed
  routing, extraction and final timing, then the block's models.
- ``make checks-flat BUILD=build/grade CLK_DSP_PERIOD=6.06 CHECK_WORK=build/grade/checks``, with
  its verdict in ``build/grade/flat_timing.txt``. Its func results in ``build/grade/checks/flat``
  give a period of 6.060 ns at both corners, so the SDC took the grade's clock.
- ``flow/grade_paths.tcl`` once for each level (loaded as the final timing loads it) and four times
  for the flat block (the flat check's loader, at each corner on the nominal and on the corner's
  own extraction), each listing every endpoint within 0.10 ns of failing with its stages, in
  ``build/grade/paths``.
- ``flow/grade_classes.py``, which classes those endpoints into ``build/grade/grade_classes.txt``.
- ``flow/grade_min_period.tcl`` on the grade's layout and on the release 1.2 hand-off (see
  `The 6.580 ns minimum period`_), in ``build/grade/model/grade`` and
  ``build/grade/model/release-1.2``.

The one change to the flow's stages since the 710adc2 run is that global routing keeps one Metal2
via position clear on every free spare-cell output until the final stage (``flow/global_route.tcl``,
``flow/finish.tcl``), so that a metal-only ECO can still reach every spare. The logs show it at both
levels::

    spare outputs with a via position kept clear: 320      (iqc_channel, 5_1_grt.log)
    spare outputs with a via position kept clear: 220      (mwanza_iqc, 5_1_grt.log)

The partition's stages up to its clock tree were up to date and were kept, so its placement is the
710adc2 run's, and it was routed again with the keep-outs. The top was built again from its
floorplan, because the partition's views are among its inputs.

The top's setup slack through the current run, from the stage summaries in
``build/grade/mwanza_iqc/reports``::

    4_cts.summary                worst slack max 0.001
    5_1_grt.summary              worst slack max -2.105     tns max -14.845
    6_final_func.summary         slack setup func slow -1.198266     tns setup func -9.978

Some figures of the current run are not in the run's files. The capture RAMs' clock arrivals and
input paths, and the worst slack of the ports, the partition pins and the regional gate enables,
come from read-only queries of the timer on ``build/grade/mwanza_iqc/final.odb`` and
``build/grade/iqc_channel/final.odb``, loaded as the final timing loads them on 4 threads. Their
output was not kept in ``build/grade``.

The run at 710adc2 used ``make -f Makefile -f flow/grade.mk grade THREADS=4`` from that checkout,
with every stage input as committed at 9bdff03. It took about 4 minutes from synthesis, and 51 s
with every stage up to date. The run at b8242c9 (``make flow BUILD=build/grade CLK_DSP_PERIOD=6.06
THREADS=4`` and the flat check, with the same endpoint lists taken by hand) came before the spare
clusters of 72e6b2d and the fixed partition outline of 9bdff03. Its endpoint lists are kept in
``build/grade/run_b8242c9``, and its route figures and block model were not kept. Of the 710adc2
run only the figures in this record remain.

The 150 MHz figures are release 1.2's: the final timing reports and timing models of its levels,
the flat check on its layout in ``build/eco/checks/flat``, and sign-off's figures from
``runs/release.rst``. The flat block on the corner extraction was listed for release 1.2 too, by
hand with the settings of the grade's flat lists.

Timing per level
----------------

Setup is at the slow corner and hold at the fast one, in func mode. The top is timed on the
partition's views. The flat check reads the nominal extraction at both corners, where the levels'
final timing reads 1.12 and 0.88 times its capacitance. The flat block is therefore given on both.

=====================================  ============  ============  ============  ============
figure                                 150 MHz, 1.2  6.06 ns,      6.06 ns,      6.06 ns,
                                                     b8242c9       710adc2       a898ced
=====================================  ============  ============  ============  ============
partition, setup WNS (ns)              +0.282        +0.060        +0.064        +0.066
partition, hold WNS (ns)               +0.073        +0.081        +0.080        +0.083
top, setup WNS (ns)                    +0.087        -0.183        -0.015        -1.198
top, setup TNS (ns)                    0             -1.398        -0.015        -9.978
top, failing endpoints                 0             17            1             64
top, hold WNS (ns)                     +0.083        +0.055        +0.068        +0.065
flat, nominal extraction, setup (ns)   +0.263        +0.050        +0.073        -0.667
flat, nominal extraction, hold (ns)    +0.087        +0.069        +0.072        +0.068
flat, corner extraction, setup (ns)    +0.087        -0.183        -0.015        -1.198
flat, corner extraction, TNS (ns)      0             -1.398        -0.015        -9.978
flat, corner extraction, hold (ns)     +0.075        +0.055        +0.062        +0.065
block model, clk_dsp minimum (ns)      6.580         not written   6.075         7.258
partition model, clk_dsp minimum (ns)  6.385         6.000         5.996         5.994
=====================================  ============  ============  ============  ============

The partition has no failing endpoint and no negative TNS in any run. Sign-off read +0.369 and
+0.159 ns of setup for release 1.2 (partition and top) and +0.054 and +0.073 ns of hold. It was not
run at 6.06 ns.

At a898ced the flat check fails in func mode at the slow corner and passes the other three
checks::

    func   slow    -0.667     -1.788     0.249     0.000     952             0             -0.105           FAIL
    FAIL: func slow: setup WNS -0.667 ns, TNS -1.788 ns (paths in func_slow.tsv.max)

Its 17 failing endpoints are all among the top's 64. The worst partition pin lies 0.105 ns inside
its half period (0.126 ns at 710adc2). On the corner extraction the flat block fails exactly where
the top fails, on the same 64 endpoints with the same slack, and the partition's paths lie within a
few picoseconds of its own figures. On the nominal extraction the flat check reads a setup WNS 0.09
to 0.53 ns higher at the slow corner across the three runs, which is why it passed the earlier
layouts that the flow's own timing failed.

Both levels route without a router violation, and ``5_2_route.drc.rpt`` is empty at both. The
partition's final global route has no overflow. The top's has 12 tracks over the adjusted capacity
on 12 gcell edges, all in Metal3 at about x = 914 to 958 um, y = 1462 to 1512 um, with free tracks
on every one of them (11 tracks after the first global route). Its tightest area, (921.6, 1483.2) to
(950.4, 1512.0) um, is at 136% of what detailed routing can fill, and 2.6% of the die is above
100%. At 710adc2 neither level had overflow in either global route.

Failing endpoints by class
--------------------------

The classes come from the module path of each endpoint's start and end point. The first rule that
fits wins: hold, port, partition boundary, RAM read, RAM input, clock gate enable, reset,
arithmetic (a path through an XOR or XNOR, that is through a sum), and select and control. The
table gives the failing count and the worst slack, setup at the slow corner and hold at the fast
one. Counts are the top's, and the partition's where it says so. A class that no endpoint within
0.10 ns of failing reaches is given with the worst slack of a separate query, or as over +0.10.
"Not listed" marks a class that the 710adc2 record did not name, whose figures are gone.

==========================================  ====================  ========  ===========  ========  ===========  ========  ===========
class                                       modules               failing,  worst (ns),  failing,  worst (ns),  failing,  worst (ns),
                                                                  b8242c9   b8242c9      710adc2   710adc2      a898ced   a898ced
==========================================  ====================  ========  ===========  ========  ===========  ========  ===========
RAM read, coefficient RAMs (partition)      iqc_coef_control      0         +0.077       0         +0.064       0         +0.066
RAM read, capture RAMs                      capture               0         +0.036       0         +0.092       18        -0.017
arithmetic, conjugate FIR (partition)       iqc_wl_fir,           0         +0.060       0         +0.079       0         +0.070
                                            iqc_farrow
arithmetic, Farrow and DC removal           iqc_farrow,           0         over +0.10   0         over +0.10   0         over +0.10
(partition)                                 iqc_dc_removal
arithmetic, correlator multiply and sum     correlator, capture   2         -0.057       0         +0.014       19        -0.334
arithmetic, LMS multiply and update         lms                   0         over +0.10   0         +0.026       11        -0.260
arithmetic, NCO phase                       tone_nco              0         over +0.10   0         +0.051       1         -0.133
select, ring port read mux                  ring_dsp_port,        3         -0.183       1         -0.015       7         -1.198
                                            regfile, capture
select, read mux from capture_select        regfile               1         -0.099                 not split    2         -0.303
select, ring port handshake                 ring_dsp_port         0         over +0.10             not listed   2         -0.309
select, calibration channel                 cal_sequencer,        9         -0.148       0         +0.052       2         -0.139
                                            capture, lms,
                                            coef_arbiter
select, correlator accumulator clear        cal_sequencer,        1         -0.050       0         over +0.10   0         over +0.10
                                            correlator
select, LMS operands and requests           lms, coef_arbiter     1         -0.095       0         +0.005       2         -0.045
leaf gate enable, LMS word                  lms (u_leaf_word)     1         -0.002       0         over +0.10   0         over +0.10
leaf gate enable, channel control           regfile (u_leaf_ctrl  0         over +0.10             not listed   1         -0.330
                                            of g_channel),
                                            ring_dsp_port
leaf gate enable, ring port response        ring_dsp_port         0         over +0.10             not listed   1         -0.230
                                            (u_leaf_response)
regional gate enable                        gate_ctrl             0         over +0.10   0         +2.291       0         +2.04
port, partition (half-period budgets)       iqc_channel           0         over +0.10   0         +0.194       0         +0.14
port, top                                   mwanza_iqc            0         over +0.10   0         +0.771       0         +0.79
partition boundary                          iqc_channel pins      0         +0.083       0         +0.365       0         +0.28
flat only                                                         0                      0                      0
hold, partition                             iqc_channel ports     0         +0.081       0         +0.080       0         +0.083
hold, top                                   ring_if               0         +0.055       0         +0.068       0         +0.065
==========================================  ====================  ========  ===========  ========  ===========  ========  ===========

Totals: 17 failing endpoints at b8242c9, 1 at 710adc2 and 64 at a898ced. The a898ced figures of
the regional gates, ports and partition boundary come from the separate queries and are given to
two decimals.

Most rows map one to one onto the classes in ``grade_classes.txt``. The others are made up as
follows at a898ced:

- The read mux row holds five ``response_rdata`` bits from ``access_address`` (worst -1.198 ns) and
  two from ``u_regfile.capture_select`` (-0.303 ns), which the next row gives apart. The file
  classes the first with the ring port's handshake (``acknowledge`` at -0.309 ns and ``state[0]`` at
  -0.143 ns, also from ``access_address``) as select and control in ``ring_if``, 7 endpoints in all.
- The correlator row holds 13 accumulator sums through an XOR (-0.334 ns), 3 sums into the same
  accumulators whose worst path passes no XOR and which the file puts under select and control
  (-0.233 ns), and 3 products from ``stream_word`` (-0.092 ns).
- The LMS row holds 9 partial products (-0.260 ns) and 2 coefficient updates from ``step_imaginary``
  into ``word`` (-0.048 ns).
- The calibration channel row is ``channel[1]`` into ``u_coef_arbiter0.coef_address``. The LMS row
  is ``lms.state[1]`` into ``u_coef_arbiter0.coef_wdata``.
- All 18 capture RAM endpoints read ``u_ram_raw1`` into ``g_held[1].raw_value``, between -0.017 and
  -0.001 ns. Another 105 RAM outputs lie within 0.10 ns.

The worst slack of the partition's half-period ports is from ``band_load`` into a coefficient RAM's
address (+0.14 ns into the lower RAM's at a898ced, +0.194 ns into the upper RAM's at 710adc2), and
that of the top's ports at ``scan_out``. Hold fails nowhere. The worst hold paths are the
partition's ADC and coefficient write ports and, at the top, the ring node's own registers, its
``ring_out`` port and the egress outputs.

Paths
-----

Ring port read mux at a898ced, the worst endpoint (top, slow corner, from
``build/grade/mwanza_iqc/reports/6_final_func.max``). As at 710adc2, the address decode ends in an
x1 gate with a long load. Here the x1 NOR at x = 959 um drives 155 fF to an AOI at x = 1382 um, the
path comes back through ``_13115_`` at x = 998 um, and ``_13116_``, inside the top's tightest
global-route area, drives the register at x = 594 um::

    u_ring_if.u_dsp_port.access_address[1]/CLK       2.141
      access_address[1]/Q          sdfrbpq_1  0.354   2.495
      fanout6019/X   buf_4     94 fF           0.273   2.767
      _11570_/Y      nor2b_2   124 fF          0.798   3.565
      _11571_/Y      nand2b_1  45 fF           0.732   4.297
      _13050_/Y      nor2_1    155 fF          1.763   6.059
      _13104_/Y      a22oi_1   11 fF           0.544   6.603
      (nand4_1, nor3_1)                        0.336   6.940
      _13113_/Y      nor2_2    97 fF           0.531   7.470
      _13115_/Y      o21ai_1   17 fF           0.408   7.878
      _13116_/Y      o21ai_1   72 fF           0.616   8.494
    u_ring_if.u_dsp_port.response_rdata[7]/D          8.501
    required (capture clock 1.889, uncertainty 0.200, CRPR 0.127, setup 0.574)  7.302
    slack                                             -1.198

The read mux's worst path at 710adc2, then the only failing endpoint::

    u_ring_if.u_dsp_port.access_address[6]/CLK       2.396
      access_address[6]/Q          sdfrbpq_1  0.350   2.745
      _11539_/Y      nand3b_1  52 fF           0.754   4.199
      _11540_/X      or2_2     91 fF           0.659   4.858
      _12608_/Y      a22oi_1   155 fF          1.251   6.337
      _12658_/Y      o21ai_1   52 fF           0.700   7.591
    u_ring_if.u_dsp_port.response_rdata[0]/D          7.595
    required (capture clock 2.083, uncertainty 0.200, CRPR 0.163, setup 0.526)  7.580
    slack                                             -0.015

Correlator accumulation at a898ced (top), the sum ``image_real + real_cosine - imaginary_sine`` over
34 bits in one cycle. No stage is slow, and the 28 stages add up::

    -0.334  u_correlator.real_cosine[12] -> u_correlator.image_real[33], 28 stages
            sdfrbpq_1 0.584, o21ai_1 0.523, nand3_1 0.543, and4_2 0.362

Leaf gate enable of channel 2's control register at a898ced (top). The enable
(``ch_ctrl_write``) decodes the ring address and the write strobe in 16 stages. The gate's
clock pin sees the clock at 1.573 ns against 2.141 ns at the launching register, so the enable
has 0.57 ns less than a register path::

    -0.330  u_ring_if.u_dsp_port.access_address[3] -> u_regfile.g_channel[2].u_leaf_ctrl.u_cell/GATE
            16 stages, nor2_1 0.852, nand2_2 0.501, nand2b_1 0.520, inv_1 0.556

Capture RAM read at a898ced (top, from a separate query). The RAM's clock-to-output takes 5.424 of
the 6.06 ns, which leaves 0.117 ns after uncertainty and setup. The RAM's clock arrives 0.133 ns
after that of its register once the reconvergence credit is taken::

    u_capture.u_ram_raw1.u_macro/A_CLK                    2.223
    u_capture.u_ram_raw1.u_macro/A_DOUT[1]     5.424      7.648
    u_capture.g_held[1].raw_value[1]/D  (clock 1.954, CRPR 0.136, setup 0.319)  slack -0.017

Calibration channel select at b8242c9 (top). The 2-bit channel register steers 4:1 muxes in the
capture block, the LMS and the coefficient arbiters, all across the strip. At a898ced the same
register fails into ``u_coef_arbiter0.coef_address[4]`` (-0.139 ns, with a nand2_1 at 1.667 ns)::

    -0.148  u_cal_sequencer.channel[1] -> u_capture.stream_word[23], 7 stages
            inv_1 0.684, buf_1 1.070, a22oi_1 1.437, nand2_1 0.998

The worst path of every class, with its stages, is in ``build/grade/grade_classes.txt``.

The 6.580 ns minimum period
---------------------------

The block's slow model (``mwanza_iqc_slow.lib`` of release 1.2) gives ``clk_dsp`` a
``minimum_period`` of 6.57952 ns. The model writer takes, for each clock, the period less the worst
setup slack of that clock's own register-to-register paths, the figure that the timer's own
minimum-period report gives. The model is written flat (``flow/block_views.tcl``), on the slow
corner's extraction (1.12 times the nominal capacitance) with the func SDC, so that slack carries
the 0.2 ns setup uncertainty, the 5% derates, the propagated clock latency with its reconvergence
credit, and the partitions' own paths. It leaves out paths from and to ports, the ``clk_ring``
crossings (a different clock), hold and pulse width. The RAM's Liberty gives a minimum pulse width
(0.4 ns) and no minimum period, so the RAM adds nothing.

At 150 MHz the worst such path is in the LMS multiply, the same path that the top's final timing
reports first. In the model's session the clock port has no driving cell, so both clock latencies
are about 0.07 ns shorter than in the top's report, and the slack is the same::

    u_lms.operand_image_held[6] -> u_lms.partial_low[24]
    launch clock 2.374 + data 5.771 - capture clock 1.985 + uncertainty 0.200 - CRPR 0.131 + setup 0.350
      = 6.580 ns = 6.667 - 0.0875

``flow/grade_min_period.tcl`` reads a layout as the model writer does, writes the model again and
changes one setting at a time. ``make grade`` runs it on release 1.2's hand-off
(``grade-model-reference``, output in ``build/grade/model/release-1.2/min_period.txt``) and on the
grade's layout (``grade-model``, output in ``build/grade/model/grade/min_period.txt``). The current
run gave the same release 1.2 figures as the 710adc2 run:

=============================================  ===============  ===============
reading                                        150 MHz, 1.2     6.06 ns,
                                                                a898ced
=============================================  ===============  ===============
model, clk_dsp minimum_period (ns)             6.57952          7.25827
timer, register paths only (ns)                6.57952          7.25827
timer, with port paths (ns)                    6.57952          7.25827
model, setup uncertainty 0 (ns)                6.37952          7.05827
model, no derates (ns)                         6.21781          6.88154
worst setup slack, no derates (ns)             +0.449           -0.822
model, clk_ring minimum_period (ns)            13.017           10.184
timer, clk_ring with port paths (ns)           28.137           25.599
=============================================  ===============  ===============

Zero uncertainty takes exactly 0.200 ns off, and the derates 0.36 and 0.38 ns. The ``clk_ring``
model follows the register paths alone, which shows that ports are left out.

At a898ced the grade's model is set by the ring port read mux of the paths above,
``access_address[1]`` to ``response_rdata[7]``. The model's session reads it with the same slack as
the top's final timing, and with clock latencies about 0.07 ns shorter::

    u_ring_if.u_dsp_port.access_address[1] -> u_ring_if.u_dsp_port.response_rdata[7]
    launch clock 2.064 + data 6.360 - capture clock 1.820 + uncertainty 0.200 - CRPR 0.120 + setup 0.574
      = 7.258 ns = 6.06 + 1.1983

At 710adc2 the model gave 6.07510 ns, which was 6.06 + 0.0151 from the read mux's path of that
run. The partition's view gives 5.99392 ns at a898ced against 6.06 - 0.0662 from its final timing
(5.99577 and 6.06 - 0.0643 at 710adc2). The views are written without the clock port's driving
cell, and that 0.0001 ns was not traced further.

The three 150 MHz figures differ by their extraction, not by what they time:

- +0.087 ns is the flow's figure. The top's final timing and the flat block on the corner
  extraction both read +0.0875 ns on the LMS path above, and the model follows them.
- +0.159 ns is sign-off's, on its own extraction. Its worst path is
  ``u_regfile.capture_select[1]`` to ``u_ring_if.u_dsp_port.response_rdata[5]``, and it reads the
  LMS path at +0.165 ns.
- +0.263 ns is the flat check's, which reads the nominal extraction at the slow corner.

A chip timer that reads the model checks the ``clk_dsp`` period against 6.580 ns as a minimum
period, as sign-off already does with the partition's view inside the top (6.3845 ns, slack
+0.2825). The model is 0.07 ns tighter than sign-off at 150 MHz.

Fixes by class
--------------

None of these was made. Each keeps the register counts of the channel path, the NCO, correlator,
LMS, ring crossing, coefficient port and gate controller, so no port cycle moves. Registers added
below are copies or one-hot forms loaded on an edge that already exists.

- Ring port read mux. Decode the address into a one-hot register select on the edge that takes
  ``access_address``, from the held fields that are already stable then, and build the read mux as
  an AND-OR tree whose partial ORs stand beside their source registers (register file, capture data,
  correlator results), with the last OR at ``response_rdata``. The crossing keeps its register
  count, and the 155 fF net then has a strong driver at one end only.
- Read mux from ``capture_select``. The capture data's part of the read mux decodes the select
  through an x1 inverter, an x1 buffer and a nand4_1 at 1.822 ns. A one-hot copy of
  ``capture_select``, loaded by the same register write and placed beside the capture data's partial
  OR, leaves one AND-OR level there.
- Ring port handshake. ``acknowledge``, ``state`` and the response gate's ``finish`` wait on
  ``access_done``, which decodes the address into coefficient, capture or plain register commands. A
  registered command class, loaded from the request on the edge that takes ``access_address``,
  brings ``access_done`` within two gates of registers.
- Calibration channel select. The channel is latched for a whole pass, so each 4:1 mux can have its
  own one-hot copy of the channel register, loaded on the same edge and placed beside it: in the
  capture block's stream mux, the LMS's read data and acknowledge mux and the arbiters' request
  steering. The capture stream mux (+0.052 ns on its own at 710adc2, +0.003 ns at a898ced) also
  needs its long select and data wires driven by more than x1 buffers.
- Correlator accumulator clear. The correlator's ``start`` (``correlate_start``) is decoded from the
  sequencer's state and fans out to the clear of all 136 accumulator bits. A registered ``start``,
  loaded from the next state on the same edge as the state, with copies beside the accumulators,
  leaves one gate in that path.
- LMS operands and requests. Replace the 3-bit ``product_step`` count by a one-hot step register, so
  the operand muxes become AND-OR without a decode, and give each arbiter a registered one-hot write
  request loaded on the same edge as ``lms.state``.
- Leaf gate enable of the LMS word. Its enable ANDs a decode of the LMS state with the OR of the
  four arbiters' done flags (``lms_coef_done``). A one-hot LMS state register and a done flag that
  each arbiter forms in one gate beside its own registers leave one AND-OR and the wire ahead of the
  gate.
- Leaf gate enables of the register file. ``ch_ctrl_write`` and the register file's other write
  enables decode ``access_address`` together with ``write_strobe``. A one-hot write select, loaded
  from the request on the edge that takes ``access_address`` and placed beside each leaf gate, makes
  every enable the select ANDed with the write strobe. That keeps the two-gate limit, with the
  enable's register beside its gate, and it matters more here than for a register path because the
  gate sees the clock 0.57 ns early. The ring port's own response gate takes the registered command
  class of the handshake above.
- Correlator arithmetic. Sum ``image_real + real_cosine - imaginary_sine`` (and the desired sums)
  with one carry-save row into a single 34-bit adder, or keep each accumulator in carry-save form
  and resolve it in the final adder that already forms ``rnd(x, 18)``. The multiply from
  ``stream_word`` (+0.014 ns at 710adc2, -0.092 ns at a898ced) takes a radix-4 Booth form with a
  carry-save tree.
- LMS multiply. Radix-4 Booth partial products with a carry-save tree, and ``round_step`` merged
  into the final adder. The coefficient update into ``word`` takes a prefix adder.
- NCO phase. The 16-bit phase accumulator ``phase + step`` came out as a 33-stage chain. A prefix
  adder brings it to a logarithmic depth.
- Conjugate FIR and Farrow (partition). The products into ``low_sum`` and ``high_sum`` take Booth
  partial products with a carry-save tree, and the tap sum stays in carry-save form into the final
  adder with ``rnd(W, 16)`` merged into it.
- RAM read. Both kinds of RAM already feed one register at their pins with one load. Clocking the
  RAMs a planned amount early is the remaining lever, and at the top it is now a need, not an
  option. The capture RAM read fails at a898ced by 0.017 ns with no wire in the path, because the
  RAM's 5.424 ns clock-to-output leaves 0.117 ns and its clock arrives 0.133 ns late. In the
  partition the paths into the RAMs limit the offset. The worst, from ``band_load`` into the lower
  RAM's address, has +0.14 ns at a898ced, so about 0.04 ns early balances both at about +0.10 ns. At
  the top the worst path into a capture RAM now has +0.273 ns (``corrected_write`` into
  ``u_ram_cor3``'s read enable through eight buffers and an inverter), where it had +1.04 ns at
  710adc2. An offset of 0.4 ns for all eight capture RAMs therefore needs that read enable driven
  from a copy of ``corrected_write`` beside the RAM, or the offset is planned per RAM.
  ``u_ram_raw1`` has more than 1.2 ns into its pins. An early RAM clock only adds to the hold margin
  into the RAM (+0.16 ns at the top at a898ced) and takes from the hold of the RAM's output
  register, which has +1.77 ns.
- Regional gate enables, ports, partition boundary and hold need nothing at 6.06 ns. The regional
  gate enables keep their two-gate limit with +2.04 ns at a898ced.

Most failing stages at the top are x1 cells driving 45 to 155 fF (nor2_1, nand4_1, nand2_1, a22oi_1,
buf_1 at 0.7 to 1.8 ns each), which repair left on long wires across the strip. The restructuring
above removes the decodes in front of those wires. Repair's own cell choice is a flow setting and
was not touched.

Not run or not checked
----------------------

- Sign-off was not run at 6.06 ns, and its extraction, which read 0.07 ns more slack than the
  flow's at 150 MHz, was not compared on the grade's layout.
- Shift mode was not classed. The flat check passes it at 6.06 ns (+12.467 ns setup at the slow
  corner at a898ced), and its clock is ``clk_scan`` at 40 ns.
- The typical corner, the trunk check, the spare access check, the other own checks, equivalence
  and GDS were not run on the grade's layout.
- Only three placements were timed, one of them before the current spare clusters. No seed or
  setting was varied, so the spread of the top's slack at 6.06 ns (-0.015 to -1.198 ns) is known
  from three samples only.
- Route figures of the current run are as in its logs. The partition's final global route has no
  overflow and the top's has 12 tracks, and the router ends with no violation at either level.
  Whether the top's congested area near the read mux lengthened its wires was not checked, and no
  congestion map or picture was made.
- The arithmetic class rests on a path passing an XOR or XNOR. At b8242c9 and 710adc2 every failing
  and near-failing path in the tables was also read by hand. At a898ced the 64 failing endpoints
  and the worst path of every class were read, not each of the 196 endpoints within 0.10 ns.
- The a898ced figures of the capture RAMs' clocks and inputs, the ports, the partition boundary
  and the regional gates come from separate queries whose output was not kept.
- The 150 MHz level figures are read from release 1.2's reports and views, and were not timed
  again.
