Trunk report in every mode and corner
=====================================

The trunk report of 1b42c8e timed ``clk_dsp`` in func at the slow corner only, its largest
insertion (2.25 ns) sat beside a sign-off clock latency of 3.065 ns with no word on either, and
its full load of 262.6 mW was far from sign-off's 141.9 mW over the same window. The check
(``checks/trunk.py``, ``make checks-trunk``) now covers both modes at both corners, counts the 16
RAM clock pins as sinks, states what each figure counts, and takes power from the workload run on
the routed netlists. ``runs/trunk_report.txt`` is the report of the layout of 91e0aaa, the one
whose global routes end without overflow; the figures below are from it unless a layout is named.

Insertion and skew
------------------

Insertion counts from the block's clock port (``clk_dsp`` in func, ``clk_scan`` in shift) to the
clock pin of every flop and RAM, through each partition's own tree, as the late arrival with the
5% derate. The slow corner now uses the slow extraction, as sign-off does, which took func at the
slow corner from 2.25 to 2.35 ns in the partitions. The largest figures::

    clk_dsp in func at the slow corner: block 1.837 to 2.489 ns, skew 0.437 ns; partitions 0.141 ns
    clk_scan in shift at the slow corner: block 2.710 to 3.453 ns, skew 0.437 ns; ring 4.393 ns
    Largest insertion: 4.393 ns in shift at the slow corner, at u_ring_if.u_node.response_data[1]$_DFFE_PP_/CLK (limit 5.1 ns).

In shift, ``clk_scan`` also drives the ``clk_ring`` tree, which is delayed at its root to meet
``clk_dsp`` in func and so runs about 1 ns later than the trunk there. Its 60 registers have a row
of their own and are held to the insertion limit. The skew limits cover the trunk: across both
trees the spread is 1.331 ns at the slow corner, and ``shift.sdc`` cuts the hold checks between
them, since no chain crosses between the trees.

Sign-off's clock latency is a different measure: the mean, not the largest, arrival without
derates, over the top's own registers alone (its top run sees each partition as one Liberty cell),
for the clock, mode and corner where that mean is largest. That is ``clk_scan`` in shift at the
slow corner, because ``clk_scan`` reaches the root muxes about 0.94 ns after ``clk_dsp`` does in
func. The report takes sign-off's measure on the same layout as 3.149 ns, and sign-off's top run
of that layout reads 3.200 ns (release 1.0: 3.304 and 3.351 ns). The 3.065 ns of 1b42c8e was the
same measure of that layout.

Power
-----

Every net's toggles now come from the workload run on the routed netlists, in Verilator with cell
models from the kit's Liberty, over the full-load and idle windows that the run's FIGURE lines
mark. The run must pass its own checks. 99.7% of the leaf pins take their activity from it. At the
typical corner the full load is 113.9 mW of standard cells and 0.36 mW in the 16 RAMs, and idle is
1.4% of full load (1.5% at the slow corner); release 1.0 read 117.1 mW.

The comparison with sign-off's figures below was made on the layout of release 1.0, and its two
causes stand unchanged. The activity equalled sign-off's: for channel 0, all 97,103 pins carried the
same toggle densities as in sign-off's partition run. Two differences of counting remain:

- The open timer that sign-off runs adds each input pin's unconditional internal-power group to
  the conditional ones in every state. The kit's scan flop has such a group on its clock pin, so
  every clocked flop's clock-pin energy counts twice: 4.1 to 4.2 mW a partition, 1.2 mW at the
  top. With the same activity the open timer reads 135.0 mW of standard cells.
- Sign-off's top adds each partition at its own run's figure, which has channel 0's activity
  (random samples, the busiest load): 4 x 34.7 mW against 29.8 to 34.6 mW for the four channels.

Taken sign-off's way, with channel 0 at 34.67 mW four times, the open timer's figure is 145.1 mW.
Sign-off's first top run of this layout read 142.0 mW with each partition at the 33.9 mW then in
its configuration, which comes to the same 145.1 mW once the partitions are counted at 34.67 mW.
The report judges its own figures, which count each flop's clock energy once.

RAM power
---------

The 0.36 mW of RAMs in the report is the sum over all 16 RAMs of the flat block, and all but 0.8 uW
of it lies in the partitions' eight coefficient RAMs. The top's own eight capture RAMs read 0.79 uW,
exactly what sign-off's top run reads for them, and each coefficient RAM reads 45.46 uW here and in
sign-off's partition run. The two sides agree RAM by RAM. The earlier comparison had set the total
of all 16 against sign-off's top, which holds only the capture RAMs and counts the coefficient RAMs
inside each partition's 33.6 mW.

The capture RAMs sit behind ``u_gate_capture``, which opens only for a calibration run or a ring
read of the capture RAMs, and neither falls in the full-load window. Their clock pins see no edge,
and only the Liberty leakage of 99.0 nW each remains. The coefficient RAMs take ``clk_dsp`` straight
from the partition's tree and stay deselected (``A_MEN`` low) through the window. The RAM wrapper
drives ``A_REN`` as the inverse of ``A_WEN``, so the read enable is high whenever the RAM is not
written, and every rising clock edge falls in the kit's ``!A_MEN & !A_WEN & A_REN`` group on
``A_CLK``. That group is 0.3024 pJ at the typical corner, which at 150 MHz comes to 45.36 uW.

=================================  =====  ==============  ===================  ===================  ===================
RAMs at full load, typical corner  count  A_CLK (per ns)  A_MEN, A_WEN, A_REN  this check (uW)      sign-off (uW)
=================================  =====  ==============  ===================  ===================  ===================
capture (``u_capture``)            8      0               0, 0, 1              0.099 each, 0.79     0.099 each, 0.79
coefficient (``u_channelN``)       8      0.300           0, 0, 1              45.457 each, 363.65  45.457 each, 363.65
all RAMs                           16                                          364.45               364.45
=================================  =====  ==============  ===================  ===================  ===================

This check's figures come from the run of ``runs/trunk_report.txt`` (``make checks-trunk`` on the
layout of 91e0aaa, equal to release 1.1), whose typical-corner timer result holds 0.79 uW for the
top's RAMs and 90.91 uW for each partition's. Each RAM's share was read in the open timer with that
run's netlists, nominal parasitics and full-load activity. Sign-off's figures are from ``signoff run
--release`` on the same layout (``build/signoff-release``), from ``power/instances.tsv`` of the top
run and of the partition run. The top run's macro group of 134.4008 mW is the four partitions at
33.6 mW and the capture RAMs' 0.0008 mW, and the partition run's macro group is its two coefficient
RAMs, 0.0909 mW.

Both sides average over the same window, 129,017.4 to 145,018.2 ns, and read the kit's typical RAM
Liberty (sign-off's copy differs in the type of one timing arc alone). Each RAM's internal power is
exactly the energy of the one ``A_CLK`` group that its enables select, so both honour the when
conditions. The 1,540 input pins of the capture RAMs and of channel 0's RAMs carry the same toggle
density and duty on both sides. The other channels' RAMs differ only in the level of held data pins,
and across all 16 RAMs the only pins that toggle are the coefficient RAMs' clock pins. The open
timer's double count of unconditional groups does not reach the RAMs, because ``A_CLK`` has no such
group and the one on ``A_MEN`` sees no toggle, so it also reads 0.364 mW. Note that the kit's
Liberty gives a clock edge with all three enables low no energy at all, so a wrapper that held
``A_REN`` low while deselected would take these 0.36 mW away. The RTL was not changed for this.

Not checked
-----------

No figure in either level's release sign-off report, nor any sum or difference of them that we
tried, comes to the 0.12 mW that this record used to give as implied by sign-off's top figures, so
where that figure came from is not known. Sign-off's own RAM figures are those in the table above.
On this layout the open timer reads channel 0 with its RAMs at 33.83 mW against 33.61 mW in
sign-off's partition run. The RAMs agree there, and the 0.23 mW in the standard cells was not
traced. The failure case of the check exercises the skew and idle faults and the simulation path.
Its refusals of a workload run without its pass line and of annotation under 95% were seen once
while the check was written and have no committed case.
