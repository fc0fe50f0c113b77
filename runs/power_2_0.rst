Power of release 2.0 by group and unit
=======================================

Release 2.0 reached 165 MHz with more power at 150 MHz. The partition draws 36.52 mW and the
block 153.56 mW at full load (sign-off's power check, typical corner, the workload's activity
without cell delays), where release 1.3 drew 34.33 and 143.77 mW. Before any change for release
2.1 we split that figure by group and by unit, from the per-instance table of each of release
2.0's four sign-off runs with ``--release``. ``make power-groups`` traces the clocks through the
routed DEF and sorts every instance of sign-off's table into one group. The groups add up to
sign-off's ``power_mw`` at all four configurations, and sign-off's own split is recovered exactly:
clock network 6.419, sequential 15.805 and combinational 14.205 mW in the partition at 150 MHz,
and 2.579, 4.012 and 0.973 mW for the top's own cells. The full tables are in
``runs/power_groups_2_0.txt``.

Partition at 150 MHz
--------------------

==============================  =====  ======  =====
group                           cells  mW      share
==============================  =====  ======  =====
clock tree, toggling            300    6.383   17.5%
clock tree, behind leaf gates   225    0.000
leaf gates                      16     0.036   0.1%
flops, every cycle              1,492  15.738  43.1%
flops, behind leaf gates        800    0.068   0.2%
RAMs                            2      0.091   0.2%
data buffers and inverters      5,215  3.309   9.1%
other logic                     21,042 10.896  29.8%
total                           57,093 36.520
==============================  =====  ======  =====

The toggling tree is 239 buf_8 at 17.5 uW each and 54 buf_16 at 39.5 uW each, for 1,492 flops,
and 204 of its 211 leaf drivers carry five to eight clock pins. Every leaf gate is shut in the
load window, so nothing below them draws power there. By unit, u_wl_fir takes 19.49 mW and
u_farrow 12.35 mW, 87% of the partition, and each holds about a third of the toggling tree
(2.55 and 2.61 mW). At 165 MHz the same groups scale by 1.10 to 40.18 mW, with the tree at
7.02 mW.

Top's own cells at 150 MHz
--------------------------

The top's own cells draw 7.565 mW, of which 2.454 mW is the toggling tree, 3.996 mW the flops
clocked every cycle, and 0.971 mW data buffers and inverters. The regional gates of calibration
and capture are shut in the load window, like every leaf gate, so 209 of the 398 tree cells that
the structure calls toggling draw nothing there. By region, egress takes 3.41 mW (232 output
flops at 2.62 mW) and the control region 1.99 mW, of which 1.32 mW is its tree. At 165 MHz the
top's own cells draw 8.315 mW.

What follows
------------

The partition's tree is the first place to look. At the kit's fanout of 8 the toggling sinks
need about 193 leaf drivers, and each leaf's eight clock pins and wire load a buf_2 to about
0.16 ns of slew at the slow corner. The flops' clock-pin internal power in the kit's Liberty
is flat in input slew up to 0.33 ns (0.0107 to 0.0110 pJ a transition), so a slower leaf edge
costs the flops almost nothing. The four partitions hold 95% of the block's power, so a
partition saving counts four times at the top. Release 2.1's changes and their figures are in
``runs/power_2_1.rst``.
