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
which its SDC already counts every port from.

The first routed top failed two checks. Sign-off's port skew in shift read 1.667 ns against
1.2 ns, with the ring port's registers late: the clk_ring tree had been delayed at its root to
meet clk_dsp in func, but in shift both trees start at clk_scan, and there the ring registers had
already been 1.07 ns late in release 2.0. The ring tree is now balanced in shift, which took no
delay cell and left 0.075 ns. The flat check then failed the late end of the split by up to
0.038 ns at 49 ADC pins at 6.06 ns: the flow counted the partitions' pins from the top's own mean,
0.15 to 0.25 ns after the partitions'. Each partition's pins now count from that partition's mean
as its timing view gives it, which still read 0.05 to 0.08 ns late against flat timing and failed
by 0.018 ns at 24 pins, so the late end keeps 0.1 ns in hand.
