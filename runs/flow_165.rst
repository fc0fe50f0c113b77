Layout flow at 6.06 ns
======================

Release 2.0 builds one layout per level at 6.06 ns (165 MHz) and signs it off at 150 MHz as well.
This record sets the flow for it, with the period of every stage, repair of slow stages, early
RAM clocks, setup margins by stage and placement variants. Every run here laid out release 1.3's
RTL, so the logic-depth misses that the RTL changes of release 2.0 address are still in it. The
starting point is ``grade_165.rst``'s run at a898ced. The flow as committed at e8f3a31, run with
``CLK_DSP_PERIOD=6.06`` in ``build/base``, gave the same figures.

Cause and fix
-------------

The top's largest loss was an artefact of the flow's own constraints. Repair holds every path from
a top port to a partition pin to half the period after the mean clock arrival, and the flow set
that budget right after the clock tree was built, before any wire had parasitics. The mean
arrival then read 1.45 ns, against 1.86 ns on placed wires and 2.02 ns extracted, while the ports'
own delays count from a register's arrival with its wires. Every ADC and scan path into a
partition therefore missed by 0.25 to 0.33 ns at 6.06 ns, and repair at every stage spent itself
on paths it could not mend. Each stage now sets the budget once its wires have parasitics
(``flow/constraints.tcl``). With nothing else changed the top went from -1.198 ns to -0.039 ns,
and to -0.006 ns in a second placement.

The remaining top misses ran through x1 gates and buf_1 repeaters driving 45 to 230 fF across the
strip at 0.7 to 1.8 ns a stage, far inside the kit's limits of 2.5 ns and 0.3 pF. By the slow
Liberty an x1 gate stays within 0.5 ns up to 17 to 53 fF, or about 50 to 230 um of wire. After
routing, half of the top's drivers with a slew above 1 ns were buf_1 cells, most of them repeaters
that repair had put on 400 um of placed wire. Repair now takes no x1 buffer. At the top, design
repair keeps 60% of the slew limit and 70% of the load limit in hand (1.0 ns, 90 fF on an x1
cell), at placement and again on the global routes. The partition keeps 10%, since its paths run
through short wires. Tighter margins cost more than they gave. At 76% and 85% the top gained
nothing in two placements, and a third stopped at the first global route. A 0.6 ns slew limit in
every repair stage added 1,600 cells, and the final global route overflowed in both placements.

The RAM reads are now clocked early (``ram_clock_early``). Before the tree is built, each RAM's
clock pin takes a negative latency, which the tree builder builds in as skew and takes off the pin
again. The capture RAMs get 0.4 ns and the partition's coefficient RAMs 0.04 ns.

Setup repair aims at 0.1 ns at the top on the global routes and routed wires and at 0.15 ns on the
placement and the tree, because sign-off read the top 0.05 ns below the flow in release 1.3 and
0.07 ns above it in release 1.2. The partition keeps 0.05 ns (0.1 ns on the tree), since sign-off
read it 0.085 ns above the flow in releases 1.1 and 1.2. ``PLACE_VARIANT=N`` draws the global
placer's seed anew.

The top's control (``u_ring_if.u_dsp_port``, ``u_regfile``, ``u_cal_sequencer``) was also tried
in a placement region, with the units' registers by module path and every gate whose loads all
lie among them. The data flow did not call for it. Each free column of the strip serves the
partition below it, with its coefficient arbiter and egress registers. Confining the control to
the column between the first two RAM pairs pushed those out. The placed wire length then grew from
1.67 to 2.12 m, and the first global route overflowed by 3,218 tracks. A region sized to the units'
cells (246 by 223 um) gave 2.08 m and 1,125 tracks. A placement cluster of the same cells gave
3.11 m and -2.44 ns at placement. These trials ran before the budget fix, with the 76% and 85%
margins, and none of them is in the flow.

What was run
------------

``make flow views BUILD=build THREADS=4`` from the committed state at f51f715 in this worktree,
then ``python3 flow/check_route.py LEVEL build/LEVEL`` for both levels. The endpoints within
0.1 ns were listed and classed as ``flow/grade.mk`` does, by ``flow/grade_paths.tcl`` and
``flow/grade_classes.py``, in ``build/classes`` and for the starting point in
``build/base/classes``. The placement variants ran as ``make route-top BUILD=build/pN
PLACE_VARIANT=N THREADS=4`` for N of 1 to 3. The trials above are in ``build/e1`` to
``build/e13v3``.

Before and after
----------------

Setup is at the slow corner and hold at the fast one, in func mode. Placement and tree figures
are the stage's own estimates. Overflow is that of the first and the final global route. Cells
are those of ``final.v``, and area is the design area less the RAMs and partitions.

=====================================  ================  ================  ================  ================
figure                                 partition,        partition,        top, a898ced      top, f51f715
                                       a898ced           f51f715
=====================================  ================  ================  ================  ================
placement, WNS / TNS (ns)              +0.099 / 0        +0.096 / 0        +0.127 / 0        +0.114 / 0
after the tree, WNS / TNS (ns)         +0.022 / 0        +0.022 / 0        +0.001 / 0        +0.305 / 0
global route, WNS / TNS (ns)           +0.056 / 0        +0.111 / 0        -2.105 / -14.845  +0.048 / 0
final, WNS / TNS (ns)                  +0.066 / 0        +0.078 / 0        -1.198 / -9.978   -0.647 / -1.572
final, failing endpoints               0                 0                 64                6
hold, fast (ns)                        +0.083            +0.072            +0.065            +0.070
overflow, first / final (tracks)       0 / 0             0 / 0             11 / 12           0 / 0
router violations                      0                 0                 0                 0
cells                                  28,429            28,779            18,804            19,270
area (um2), utilization                393,465, 64%      399,335, 64%      310,779, 90%      324,583, 90%
=====================================  ================  ================  ================  ================

The top's remaining classes are the ring port's read mux (4 endpoints, worst -0.647 ns from
``access_address[3]`` to ``response_rdata[7]``, 13 stages with a22oi_1, nor3_2 and o21ai_1 at 0.6
to 0.76 ns), and the calibration channel into the LMS (-0.022 ns) and into
``u_coef_arbiter0.coef_address`` (-0.004 ns). The correlator, LMS and NCO arithmetic, the leaf
gate enables, the handshake and the capture RAM reads, which failed at a898ced, all meet. The
read mux lost 0.7 ns between the global route (+0.048 ns) and the routed wires, so its wires
still run longer than the global route foretells. The partition's nearest endpoints are
arithmetic at +0.078 ns and ``band_load`` into the upper RAM's address at +0.086 ns.

The RAM clocks below come from ``build/*/reports/6_final_func.rams`` and compare late arrivals.

=====================  ========================  ========================  ==============  ==============
RAMs                   ahead of their output     ahead of their output     read, setup     into the RAM,
                       registers, slow (ns)      registers, fast (ns)      (ns)            hold, fast (ns)
=====================  ========================  ========================  ==============  ==============
coefficient, 2         0.098 to 0.147            0.035 to 0.048            +0.132          +0.158
capture, 8             0.381 to 0.542            0.135 to 0.191            +0.369          +0.161
=====================  ========================  ========================  ==============  ==============

The worst setup into the RAMs is +0.086 ns in the partition (``band_load``) and +1.745 ns at the
top. Hold out of the RAMs is +1.589 ns or more at the fast corner. The offset is smaller at the
fast corner because the tree's cells are faster there. The early clocks widen the trunk's skew.
``make checks-trunk BUILD=build`` passed, with 0.702 ns across the block at the slow corner against
the limit of 0.8 ns (0.571 ns in release 1.3), and 0.544 ns of it within the capture region.

Placements
----------

=========  ================  ================  ===========================================
variant    partition (ns)    top (ns)          route check
=========  ================  ================  ===========================================
0          +0.078            -0.647            partition meets, top fails on slack
1          +0.081            -0.279            both fail, the partition on 2 tracks of overflow
2          +0.084            +0.188            both meet
3          +0.031            -0.467            partition meets, top fails on slack
=========  ================  ================  ===========================================

The top still moves by 0.8 ns with placement alone. Where it misses, the worst path is the ring
port's read mux (variants 0 and 1) or the correlator's sum (variant 3), both classes that release
2.0's RTL changes address. In variant 3 the lower coefficient RAM's clock came out only 0.040 ns
ahead, and its read had +0.031 ns.

Failed or not checked
---------------------

- The top fails the route check on its slack in the release's placement (-0.647 ns), and the
  partition of variant 1 on 2 tracks of final overflow.
- The capture RAMs' 0.4 ns was meant for enables that come from a register copy beside each RAM.
  On release 1.3's RTL the paths into the RAMs have +1.745 ns anyway, so that was not needed here.
- The partition's offset came out at 0.10 to 0.15 ns at the slow corner where 0.04 ns was
  planned, within the tree's own skew.
- Sign-off, the flat check, the own checks other than the trunk report, equivalence, GDS and the
  hand-off views were not run on this layout, and no setting was judged on sign-off's extraction.
- The trunk's skew across the block now has 0.1 ns left to its limit.
- The trials ran from the working tree before the commits. The committed settings equal those of
  ``build/e13v0`` to ``build/e13v3`` but for one change in the spare clusters, which there joined a
  placement region when their point fell in one. Variants 0 and 1 of the top read -0.607 and
  +0.109 ns there against -0.647 and -0.279 ns here, and variants 2 and 3 came out the same.
- Only four placements of the final settings were routed, so the spread is known from four samples.
