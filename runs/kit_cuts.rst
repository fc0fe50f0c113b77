Every level on the kit's cut resistances
========================================

The platform's RC settings, which every layout stage sources, put 2 ohm a cut on Via1 to Via4,
0.4 ohm on TopVia1 and 0.22 ohm on TopVia2 into the database, a tenth of the technology LEF's 20,
4.0 and 2.2 ohm, and extraction reads the database. Only the deep-capture top put the LEF's values
back. So the partition's and the base top's final SPEFs, and all that is built from them (the
partition's timing views, which every top reads, the hand-off's SPEFs and models, the trunk report
and flat timing), carried a tenth of each cut. This record covers the layouts of all three levels
built with the LEF's values at every stage, at commits 5cf5e78, 00a039f and 31e4050, at 6.06 ns
on 8 threads.

Cause
-----

An extraction of release 3.0's routed partition with each setting, on the same database, sums the
resistance of all its nets::

    platform's cuts (2 ohm)     946 kohm
    technology LEF's (20 ohm)   4.82 Mohm

The cuts are most of a net's resistance at this level. The timing views and the flat check
therefore read the partition's and the base top's nets faster than sign-off, which extracts with
the LEF's values. The deep top's first layout showed it on one base top net, whose edge our timer
read at 1.029 ns and sign-off at 2.447 ns (``deep_layout_1.rst``).

Change
------

``flow/wire_values.tcl`` reads each cut layer's resistance from the technology LEF and sets it
after the platform's settings at every stage of every level, and a stage stops when the database
holds other values. The check runs again before each extraction. ``make
check-cut-resistances-bad`` runs it on the platform's settings alone, the flow's old setting, and
sees it refused::

    refused: cut resistances: the database differs from the technology LEF: Via1 2.0 ohm against 20,
    Via2 2.0 ohm against 20, Via3 2.0 ohm against 20, Via4 2.0 ohm against 20, TopVia1 0.4 ohm
    against 4.0, TopVia2 0.22 ohm against 2.2

Repair reads the new values too, so no level keeps its layout. The synthesized netlists are the
same, and everything from placement on is new at all three levels: the partition's and the base
top's routed DEFs have sha256 ``cebb3d40`` and ``d94691b9``, and the deep top's ``c02b4334``.
``flow/release_3_1.sha256`` holds the first two levels' files for ``make check-base-digests``.

Two failures followed, both in the deep top.

- Its tree stage failed its budget check: the block mean came out at 2.272 ns against its
  reference of 2.367 ns. The balance rounds steer only the gap between the strip and the
  partitions, and the tree's absolute arrival moved by 0.1 ns from one tree to the next (2.277,
  2.378 and 2.272 ns). The root now takes delay cells until the block mean is within 0.02 ns of the
  reference, as the partition's does (00a039f). One ``buf_2`` brought it to 2.366 ns.
- Flat timing at 6.06 ns put 20 of channel 3's ADC pins up to 0.037 ns past their half period
  (``u_channel3/adc_q[8]``), where the flow's budget, 0.1 ns short of the half period, held them
  inside it. The two readings now differ by 0.137 ns, against 0.069 ns on release 3.0's
  extraction. The budget ends 0.2 ns short of the half period (31e4050), and the ADC pins are
  reached 0.051 ns before it.

Layouts
-------

The flow's final timing at 6.06 ns, setup at the slow corner and hold at the fast corner, on the
flow's own extraction, before (release 3.0) and after. Cells are the final netlists' standard
cells. No level overflows in global routing, and the router reports no violation.

===============  ===============  ===============  =================
level            setup (ns)       hold (ns)        cells
===============  ===============  ===============  =================
iqc_channel      +0.073, +0.058   +0.078, +0.086   29,352, 29,339
mwanza_iqc       +0.125, +0.111   +0.073, +0.078   20,901, 21,114
mwanza_iqc_deep  +0.241, +0.207   +0.081, +0.085   23,595, 23,204
===============  ===============  ===============  =================

Sign-off
--------

``signoff run --record`` at the six configurations gave SIGNOFF PASS at each, and wrote
``runs/signoff.csv``. Before is release 3.0's record.

=====================  ================  ================  ===============  ===============
configuration          setup (ns)        hold (ns)         power (mW)       static drop (%)
=====================  ================  ================  ===============  ===============
iqc_channel            +0.469, +0.719    +0.073, +0.084    32.88, 33.05     0.079, 0.086
iqc_channel_165        +0.097, +0.127    +0.073, +0.084    36.17, 36.36     0.087, 0.095
mwanza_iqc             +0.721, +0.820    +0.071, +0.074    139.18, 139.21   0.264, 0.264
mwanza_iqc_165         +0.114, +0.213    +0.071, +0.074    153.13, 153.16   0.291, 0.291
mwanza_iqc_deep        +0.919, +0.884    +0.072, +0.078    139.65, 139.29   0.263, 0.263
mwanza_iqc_deep_165    +0.312, +0.277    +0.072, +0.078    153.65, 153.25   0.290, 0.290
=====================  ================  ================  ===============  ===============

The base top's hold in shift is +0.100 ns (+0.089 ns before). Its control mutants stay at 17 of 20
at 150 MHz and 16 of 20 at 165 MHz, where mutant 101 survives as it did before. The deep top's hold in
shift is +0.112 ns (+0.107 ns before), its worst data slew 0.564 ns at ``_20725_/A2`` against
0.75 ns (0.569 ns before), and its standard-cell area 378,662 um2 (384,488 um2).

Our timer and sign-off now read the same slews. On the base top's worst pins, ``make
slew-report`` with sign-off's extraction beside ours (``flow/slew_report.tcl``)::

    pin            flow_extraction_ns  signoff_extraction_ns
    max_cap6515/A  2.089               2.061
    _20431_/A1     1.807               1.821
    _20424_/A1     1.685               1.694

The partition's worst pin, ``u_coef_control.u_read_gate_hi.u_cell/GATE``, reads 2.282 ns in the
flow and 2.284 ns in sign-off, against the kit's 2.507 ns.

The project's own checks
------------------------

``make checks`` and ``make checks CHECK_TOP=mwanza_iqc_deep`` passed on these layouts: scan shift,
reset outputs, trunk, TopMetal2 spacing and flat timing. Flat timing on the base top::

    mode   period  corner  extraction  setup WNS  hold WNS  split misses  worst over half  result
    func   6.667   slow    slow        0.665      0.269     0             -0.385           pass
    func   6.667   fast    fast        2.482      0.078     0             -0.694           pass
    func   6.060   slow    slow        0.058      0.269     0             -0.082           pass
    func   6.060   fast    fast        1.875      0.078     0             -0.391           pass
    shift  40.000  slow    slow        11.464     0.269     0             -3.060           pass
    shift  40.000  fast    fast        16.494     0.099     0             -4.225           pass

and on the deep top::

    func   6.667   slow    slow        0.665      0.281     0             -0.354           pass
    func   6.667   fast    fast        2.682      0.085     0             -0.692           pass
    func   6.060   slow    slow        0.058      0.281     0             -0.051           pass
    func   6.060   fast    fast        2.075      0.085     0             -0.389           pass
    shift  40.000  slow    slow        12.312     0.281     0             -3.452           pass
    shift  40.000  fast    fast        16.792     0.099     0             -4.397           pass

The deep top's ADC pins keep 0.068 ns on their early end at the fast corner (0.069 ns before).

=====================================  ==================  ==================
trunk report                           ``mwanza_iqc``      ``mwanza_iqc_deep``
=====================================  ==================  ==================
largest insertion (``clk_scan``,       3.993, 3.910 ns     3.786, 3.676 ns
shift, slow)
skew in a partition                    0.283, 0.261 ns     0.283, 0.261 ns
skew across the block                  0.618, 0.621 ns     0.406, 0.424 ns
block mean, func, slow                 2.454, 2.423 ns     2.388, 2.410 ns
idle to full load, typical             2.0%, 2.1%          2.0%, 1.9%
=====================================  ==================  ==================

The deep top's block mean reads 2.384 ns in the flow's final stage, against its stated 2.370 ns
and window of 0.05 ns. The trunk report holds the same window and reads 2.410 ns.

Both tops' slow timing models give ``clk_dsp`` a minimum period of 6.002 ns (5.987 ns before),
within the faster grade's 6.06 ns, on a path inside a partition's Farrow stage. Each top's model
written at 6.667 ns is the same file.

Not done
--------

The partition's design repair keeps its old slew margin, and the base top's strip keeps its
balance against the partitions' latest clock path. Those are design review rows W7 and W1, and
were left out of this change.
