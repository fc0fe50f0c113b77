Second layout of the deep-capture top
=====================================

The first layout (``deep_layout_1.rst``) passed sign-off at both grades, but the project's flat
timing check found 36 of the partitions' ADC pins reached up to 0.037 ns after half the period
that follows their partition's mean clock arrival, at 6.06 ns at the slow corner
(``signoff_deep.rst``, first layout). This record is the layout built after the cause was found,
at commit ca2135b, at 6.06 ns. The routed DEF has sha256
``daa9f25f6b16f276ced61af928917b7ecf9325315c72e48ba8b4253923dfa5b9``. It is built by
``make gds-deep THREADS=8`` and came out the same in a second build folder. The placement is the
first layout's, byte for byte (``3_3_place.def`` sha256 ``c66b867d``); the change acts from the
clock tree stage on.

Cause
-----

The ADC paths, read in the flow's own timing of the routed first layout (``flow/finish.tcl``'s
constraints, its slow extraction):

- In the flow the path from ``adc0_q[11]`` to ``u_channel0/adc_q[11]`` took 0.546 ns from the port
  at the slow corner (``buf_2``, ``dlygate4sd2``, ``buf_2``) and met the partition-pin budget with
  0.028 ns to spare. The flat check read the same path 0.095 ns later, since it counts the ports
  from a register near the whole block's mean, and read the partition's mean 0.03 ns later, from
  the partition's own registers. That left 0.065 ns between the two readings, and the miss.
- The padding comes from hold repair at the clock tree stage, in the scenes that time hold against
  the partitions' timing views, with the flow's 0.15 ns of hold uncertainty at the partitions' pins
  and 0.05 ns of margin, worst in shift at the fast corner. There the ports count from the top's
  registers, which the deep top balances level with the partitions' mean. In the base top they
  stand 0.34 ns after it, so the base's ports start later against the partitions' hold arcs and
  took one ``dlygate4sd1`` (0.24 ns).
- After routing, the two ADC paths read kept 0.108 to 0.195 ns of hold slack in every scene at the
  fast corner and 0.257 to 0.281 ns at the slow one, so the padding was larger than the routed
  layout needs. Hold repair takes care not to break setup, but the budget it saw was the flow's
  reading, 0.065 ns looser than the flat check's.

A trial that instead read the top's mean no earlier than the partitions' mean less the balance
tolerance in the early scenes (which hold each partition pin to its mean) left the padding as it
was at the tree stage (870 hold buffers, the same ``dlygate4sd2`` on the ADC feeds), because those
scenes were not the ones that set it. It was not kept.

Change
------

The budget at the partitions' pins ends ``partition_input_margin`` before half the period after
each partition's mean. It is 0.1 ns for the deep top (``flow/mwanza_iqc_deep/config.tcl``), the
0.065 ns between the readings and some room, and 0 elsewhere (``flow/block.tcl``), so the
partition's and the base top's stages give the same results as before: their files match release
2.1's digests (``make check-base-digests``).

Figures
-------

Setup at the slow corner, hold the worse of both corners. The tree and global route rows are the
repair stages' own readings, with the partition-pin budgets; the final row reads the SDC as
sign-off does.

==========================  =======  ======  =======  ========  ===  =======
stage                       WNS      TNS     hold     overflow  DRC  cells
==========================  =======  ======  =======  ========  ===  =======
synthesis                                                            15,126
placement, ideal clocks     +0.569   0       -0.540                  21,624
clock tree                  +0.011   0       +0.024
global route                -0.022   -0.022  +0.020   0 / 0
final, flow's extraction    +0.241   0       +0.081             0    23,595
sign-off, 6.06 ns           +0.312   0       +0.072             0
sign-off, 6.667 ns          +0.919   0       +0.072             0
==========================  =======  ======  =======  ========  ===  =======

The final netlist has 23,595 cells by ``flow/count_cells.py`` (the first layout's 23,393), and
sign-off's standard-cell area is 384,488 um2 (382,405). The tree stage inserted 845 hold buffers
(857), global routing 330 and the final stage 324. The global route row's miss is one partition
pin against its budget, which is 0.1 ns tighter than its half period; the final stage met it.
Shift mode has +12.09 ns of setup and +0.107 ns of hold in the flow.

The path from ``adc0_q[11]`` now takes 0.443 ns from the port at the slow corner (``dlygate4sd2``
and the input ``buf_2``), 0.103 ns less, and meets the tighter budget by 0.052 ns.

Block mean, from ``build/mwanza_iqc_deep/reports/*.budgets``::

    4_1_cts    block mean clk_dsp 2.367 top registers 2.268 partitions 2.394 gap -0.126
    5_1_grt    block mean clk_dsp 2.353 top registers 2.278 partitions 2.373 gap -0.094
    6_1_final  block mean clk_dsp 2.364 top registers 2.351 partitions 2.368 gap -0.017

Each stage is within 0.05 ns of its reference (2.367, 2.352 and 2.370 ns). The trunk report reads
2.388 ns (the first layout: 2.394 ns).

Slews
-----

``make slew-report-deep`` reads 20 data pins over 0.5 ns on 13 nets and none over 1.0 ns. The
worst is ``_16068_/A2`` (an a22oi_1 behind an inv_8 on 332 fF) at 0.572 ns on the flow's
extraction and 0.569 ns on sign-off's, which is also sign-off's worst pin (limit 0.75 ns). The
first layout's worst was 0.540 ns in sign-off.

Flat timing
-----------

``make checks CHECK_TOP=mwanza_iqc_deep``, flat timing, on this layout::

    mode   period  corner  extraction  setup WNS  setup TNS  setup fails  hold WNS  hold TNS  hold fails  partition pins  split misses  worst over half  result
    func   6.667   slow    slow        0.680      0.000      0            0.293     0.000     0           952             0             -0.334           pass
    func   6.667   fast    fast        2.641      0.000      0            0.084     0.000     0           952             0             -0.670           pass
    func   6.060   slow    slow        0.073      0.000      0            0.293     0.000     0           952             0             -0.031           pass
    func   6.060   fast    fast        2.034      0.000      0            0.084     0.000     0           952             0             -0.366           pass
    shift  40.000  slow    slow        12.092     0.000      0            0.293     0.000     0           952             0             -3.581           pass
    shift  40.000  fast    fast        16.711     0.000      0            0.107     0.000     0           952             0             -4.479           pass

The ADC pins are now reached 0.031 ns before their half period at 6.06 ns (the first layout:
0.037 ns after it; the base top: 0.066 ns before it). Their early end, which must not come before
the partition's mean, keeps 0.069 ns at the fast corner (0.092 ns on the first layout) and
0.133 ns at the slow corner. These two figures are from the check's per-pin table
(``build/checks/mwanza_iqc_deep/flat/func_6.06_*.tsv``).

Not checked
-----------

The budget's margin rests on one layout's readings. The flow still does not read the ports the way
the flat check does, so a later layout of the deep top could again come closer to the split
than the flow shows; the flat check is the judge, and it runs under ``make signoff``.
