Power recovery of release 2.1
=============================

Release 2.1 gives back the power that release 2.0 spent at 150 MHz (``runs/power_2_0.rst``), on
one layout per level that signs off at both grades. The goals are 34.3 and 143.8 mW at 150 MHz and
37.8 and 158.4 mW at 165 MHz (partition, block). Sign-off on release 2.0's layout with these limits
read ``fail power_mw: 36.52 (at most 34.3)`` and 40.176, 153.56 and 169.12 mW at the other three
configurations, and with those four items in ``tb/pending`` it gave SIGNOFF OPEN at every
configuration, the top's also open on ``levels`` since its partition was open.

Trial trees
-----------

The partition's tree was built again on release 2.0's placement with other leaf settings and read
before repair: the toggling branches' power at the typical corner with the workload's activity on
every pin that kept its name, and the registers' late arrival, slew and worst setup slack at the
slow corner on placed wires, at 6.06 ns. These are estimates for comparing trees, not sign-off
figures.

================================  ============  ==========  ==============  ===========  ===========
tree                              toggling, mW  flops, mW   mean late (ns)  slew (ns)    setup (ns)
================================  ============  ==========  ==============  ===========  ===========
release 2.0's (builder's own)     7.31          12.40       1.505           0.082        +0.019
aim 0.2 ns                        4.07          12.30       1.407           0.184        -0.082
aim 0.18 ns                       6.16          12.39       1.543           0.195        +0.030
aim 0.2 ns, buf_4 leaves          4.40          12.30       1.363           0.132        +0.024
aim 0.2 ns, buf_2 leaves          3.62          12.29       1.274           0.184        +0.069
================================  ============  ==========  ==============  ===========  ===========

The buf_2 leaves halve the toggling tree, leave the flops as they were and give the best setup
before repair, so they were taken. The builder aims its own leaves at 84 ps, which is what put a
buf_8 or buf_16 in front of every cluster. A slower edge did not raise the flops' power, as the
kit's tables say.

Two faults came out of the first layouts. On the default placement the same settings built a
tree whose mean arrival was 0.28 ns later than release 2.0's, and the stage failed on its budget
check (``mean clock arrival 1.708 ns is +0.275 ns off its reference 1.433``). The cause was the
RAMs' early clock: the builder makes a RAM early by delaying every other sink, which put 0.3 to
0.5 ns on the whole tree and varied with placement. Built without it, the RAMs trailed their output
registers by 6 to 22 ps. The flow now builds the tree plain and gives the RAM output registers a
buf_2 ahead of their clock pins on each of their leaf nets (12 cells in all), which put them 0.11 to
0.17 ns behind the RAMs, and cells at the root bring the partition's mean back to release 2.0's.
Every stage from the tree on checks both and fails when one is broken. The check also refuses
release 2.0's own tree, whose lower RAM led by 0.026 ns on placed wires against the planned
0.05 ns, and ``make check-tree-budgets-bad`` refuses a plan that the tree misses.

The partition
-------------

========================  ===============  =============  =============  ==========
stage                     RAM lead (ns)    mean (ns)      reference      window
========================  ===============  =============  =============  ==========
tree, placed wires        0.167, 0.163     1.421          1.433          0.05
global routes             0.130, 0.153     1.422          1.427          0.05
extracted                 0.114, 0.150     1.396          1.388          0.05
========================  ===============  =============  =============  ==========

The root took one dlygate4sd1_1. Sign-off read 32.882 mW at 150 MHz and 36.174 mW at 165 MHz,
against 36.520 and 40.176, with clock-pin slew of 107 ps at the typical corner against its limit
of 150 ps. The partition's clock skew rose from 0.095 to 0.277 ns and its port skew from 0.064 to
0.193 ns, within 0.6 and 0.3 ns, since the RAM output registers now stand 0.1 ns behind the rest.

The top
-------

The strip keeps the builder's own leaves. Trial trees with buf_2 or buf_4 leaves on release 2.0's
placement drew 0.4 to 0.5 mW less, but moved the block's mean arrival by 0.12 to 0.16 ns. The
strip balances its registers against the partitions' latest clock tree path, which the delayed RAM
output registers made 0.22 ns later, so the block's mean moved anyway: by 0.15 ns on release 2.0's
placement and 0.26 ns on the default one. The block is therefore budgeted again from its own mean,
which its SDC already counts every port from, and the top's stage reports carry the mean without a
window.

The first routed top failed two checks. Sign-off's port skew in shift read 1.667 ns against
1.2 ns, with the ring port's registers late: the ``clk_ring`` tree had been delayed at its root to
meet ``clk_dsp`` in func, but in shift both trees start at ``clk_scan``, and there the ring
registers had already been 1.07 ns late in release 2.0. The ring tree is now balanced in shift,
which took no delay cell and left 0.075 ns (sign-off's port skew in shift: 0.075 ns). The flat
check then failed the late end of the split by up to 0.053 ns at the ADC pins at 6.06 ns. Two
causes stood behind it. The early end had been held from the midpoint of the partition view's
shortest and longest clock tree paths, which came 0.05 to 0.08 ns after the partitions' true mean,
so hold repair padded the ADC paths with up to 0.35 ns of delay cells. And the late end's budget
had the partition view's own setup time added by the timer, 0.6 ns of credit at the ADC pins, so
repair never saw the miss. The partition's views stage now writes its own mean, both ends count
from it, each pin's late budget is cut by its view's setup time, and the ports count from half
the gap between the top's mean and the partitions'.

Placements
----------

Each placement is the same netlist with another seed of the global placer. The release takes the
default, variant 0. Flow figures are the routed levels' own timing at 6.06 ns; the split is the
flat check's, with the margin to the late end at the slow corner and to the early end at the fast
corner in each mode (negative late and positive early pass).

=======  ============  ===========  ============  ===========  ================  ================
variant  partition     top setup    partition     flat setup   late end, func    early end,
         setup (ns)    (ns)         mean at       6.06 ns (ns) slow (ns)         shift fast (ns)
                                    final (ns)
=======  ============  ===========  ============  ===========  ================  ================
0        +0.073        +0.125       1.396         +0.073       -0.066            +0.072
1        +0.067        +0.029       1.398         +0.029       -0.072            +0.067
2        +0.054        +0.106       1.422         +0.054       -0.019            +0.076
=======  ============  ===========  ============  ===========  ================  ================

Variant 1 first failed its partition's window on extracted wires (1.446 ns against 1.388 ns): its
mean drifted 0.045 ns from the tree to the global routes, where release 2.0's drifted the other
way. The root cells are now chosen again on the global routes where the mean has left the
tolerance, and variant 1 then took two buf_2 there in place of the tree's delay cell. The default
placement kept its cell, and its DEFs were equal before and after that change.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS at all four configurations on the default placement
(commit 05e69cc's layout, unchanged since), and ``signoff run --release`` then passed at all four
on commit 8cb4a8e, with ``record`` 23 of 23 each.

==========================  ===========  ===========  ===========  ===========
figure                      partition,   partition,   block,       block,
                            150 MHz      165 MHz      150 MHz      165 MHz
==========================  ===========  ===========  ===========  ===========
power at full load (mW)     32.882       36.174       139.18       153.13
goal (mW)                   34.3         37.8         143.8        158.4
release 2.0 (mW)            36.520       40.176       153.56       169.12
setup slack (ns)            +0.469       +0.097       +0.721       +0.114
hold slack (ns)             +0.073       +0.073       +0.071       +0.071
static drop (%)             0.079        0.087        0.264        0.291
clock slew, typical (ps)    107          107          65           65
==========================  ===========  ===========  ===========  ===========

From the partition's sign-off at 150 MHz::

    PASS  power        3 of 3 items passed
    figures: ... power_mw=32.882 period_ns=6.667 setup_slack_ns=0.46869 hold_slack_ns=0.073044
    SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout: scan shift through all 24 chains, known control
outputs after reset, the trunk report (largest insertion 3.993 ns, skew 0.283 ns in each partition
and 0.618 ns across the block, idle 2.0% of full load at the typical corner at both grades, every
regional gate enable at least +1.756 ns and every leaf enable +0.453 ns at 6.06 ns), TopMetal2
spacing, flat timing at both periods and the stricter antenna deck. The leaf enables' worst,
``u_coef_arbiter3.u_leaf_fields``, had +1.249 ns in release 2.0, since the strip's registers now
arrive later against the partitions.

Where the power went
--------------------

``make power-groups`` on the release runs splits the change by group (``runs/power_groups_2_1.txt``,
against ``runs/power_groups_2_0.txt``), in mW at 150 MHz:

==============================  ===========  ===========  ===========  ===========
group                           partition,   partition,   top's own,   top's own,
                                release 2.0  release 2.1  release 2.0  release 2.1
==============================  ===========  ===========  ===========  ===========
clock tree, toggling            6.383        2.853        2.454        2.316
flops clocked every cycle       15.738       15.447       3.996        3.922
data buffers and inverters      3.309        3.350        0.971        1.191
other logic                     10.896       11.015       0.001        0.001
total                           36.520       32.882       7.565        7.579
==============================  ===========  ===========  ===========  ===========

The partition's toggling tree went from 300 cells to 235, and drew 3.53 mW less. The flops clocked
every cycle drew 0.29 mW less on the new placement, so the slower edges at their clock pins cost
them nothing, as the kit's tables say. The top's own cells stayed where they were: its tree was
kept, and its data cells grew by 0.22 mW, in egress (0.12 mW) and capture (0.07 mW), while the ADC
feeds stayed at 0.38 mW.

Not done
--------

Power recovery on paths with slack and leaf gates in the RTL, the second and third steps of the
plan, were not tried: the tree alone took both levels 1.4 to 5.3 mW under their goals, and the
partition's setup at 6.06 ns (+0.097 ns at sign-off) leaves little for downsizing. The strip's own
tree was left as it was (above). Glitch power is outside sign-off's figure and was not measured.
