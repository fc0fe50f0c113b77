Sign-off of the deep-capture top
================================

Second layout
-------------

The deep-capture top's second layout (routed DEF ``daa9f25f``, ``deep_layout_2.rst``) was signed
off at 150 and 165 MHz by ``signoff run --record`` at ``mwanza_iqc_deep`` and
``mwanza_iqc_deep_165``, one at a time, with ``--out build/so31-rec/NAME`` beside the partition's
runs of the first record (its files are the same), at commit ca2135b. Both passed, and
``runs/signoff.csv`` took their new figures; the partition's and the base top's rows stand, since
their files are byte-equal to the ones recorded::

    SIGNOFF PASS mwanza_iqc_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mwanza_iqc_deep_165: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ===================  ======================
figure                         mwanza_iqc_deep      mwanza_iqc_deep_165
                               6.667 ns             6.06 ns
=============================  ===================  ======================
power at full load, typ (mW)   139.65 (goal 143.8)  153.65 (goal 158.4)
setup slack, slow (ns)         +0.919               +0.312
hold slack, fast (ns)          +0.072               +0.072
shift hold, fast (ns)          +0.107               +0.107
static drop (% of supply)      0.263                0.290
worst data slew (ns)           0.569 (at most 0.75) 0.569
die area (um2)                 4,873,455 (at most 4,873,500)
standard-cell area (um2)       384,488              384,488
mutants, all / control         29/30, 17/20         29/30, 17/20
coverage, lines / branches     100%, 99.76%         100%, 99.76%
DRC, router violations         0, 0                 0, 0
=============================  ===================  ======================

The project's own checks on the second layout, ``make checks CHECK_TOP=mwanza_iqc_deep`` and the
three after it, all pass: scan shift through all 20 chains, known control outputs after reset,
the trunk report, TopMetal2 spacing, flat timing at both periods and corners with both ends of the
split, the stricter antenna deck (no marker), the spare cells' pin access and the equivalence
proof of the routed netlist against the RTL read with ``MWANZA_IQC_DEEP``. Flat timing::

    func   6.667   slow    slow        0.680      0.000      0            0.293     0.000     0           952             0             -0.334           pass
    func   6.667   fast    fast        2.641      0.000      0            0.084     0.000     0           952             0             -0.670           pass
    func   6.060   slow    slow        0.073      0.000      0            0.293     0.000     0           952             0             -0.031           pass
    func   6.060   fast    fast        2.034      0.000      0            0.084     0.000     0           952             0             -0.366           pass
    shift  40.000  slow    slow        12.092     0.000      0            0.293     0.000     0           952             0             -3.581           pass
    shift  40.000  fast    fast        16.711     0.000      0            0.107     0.000     0           952             0             -4.479           pass

The trunk report (``build/checks/mwanza_iqc_deep/trunk/trunk_report.txt``)::

    Largest insertion: 3.786 ns in shift at the slow corner, at u_channel2/u_coef_control.rdata_lo[4]$_DFF_P_/CLK (limit 5.1 ns).
    Block mean: 2.388 ns in func at the slow corner, stated 2.370 ns at 6_1_final (flow/mwanza_iqc_deep/config.tcl), off by +0.018 ns, window 0.05 ns.
    idle to full load at typ_1p20V_25C, 6.667 ns (150 MHz): 2.0% (limit 15%)
    idle to full load at typ_1p20V_25C, 6.060 ns (165 MHz): 2.0% (limit 15%)

Skew is 0.283 ns within each partition and 0.406 ns across the block at the slow corner in func
(limits 0.6 and 0.8 ns).

First layout
------------

The deep-capture top's first layout (routed DEF ``1b610924``, ``deep_layout_1.rst``) was signed
off at 150 and 165 MHz with the partition and the base top, by ``signoff run --record`` at all six
configurations, one at a time, partition first, with ``--out build/so30-rec/NAME``, at commit
aa442c0. Every run passed, and the partition's and base top's recorded figures did not move, so
``runs/signoff.csv`` only gained the deep top's rows::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_channel_165: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mwanza_iqc_165: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mwanza_iqc_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mwanza_iqc_deep_165: 30 passed; not applicable: frozen, rebuilt, faults, record

The first attempt failed in two ways, both in the design files and not in the design:

- The deep top's sign-off read of the RTL keeps every module apart, and the two-cycle read rule's
  assertions named the output registers' gate enables through a net outside the assertions, a
  hierarchical reference into the gate's module, which the read refuses. The enables are now
  named inside the assertions alone, which the read leaves out. Both netlists stayed as they were.
- The partition's bench, which runs it inside the top, did not list the base top's capture RAM
  wrapper, so it did not build. Its file list now has ``rtl/capture_256``.

First layout's figures:

=============================  ===================  ======================
figure                         mwanza_iqc_deep      mwanza_iqc_deep_165
                               6.667 ns             6.06 ns
=============================  ===================  ======================
power at full load, typ (mW)   139.68 (goal 143.8)  153.68 (goal 158.4)
setup slack, slow (ns)         +0.880               +0.273
hold slack, fast (ns)          +0.070               +0.070
shift hold, fast (ns)          +0.070               +0.070
static drop (% of supply)      0.263                0.290
worst data slew (ns)           0.540 (at most 0.75) 0.540
die area (um2)                 4,873,455 (at most 4,873,500)
mutants, all / control         29/30, 17/20         29/30, 17/20
coverage, lines / branches     100%, 99.76%         100%, 99.76%
DRC, router violations         0, 0                 0, 0
=============================  ===================  ======================

The surviving mutants are the NCO's ``phase[7]`` inverted, which the deep top cannot show because
its NCO advances every second edge and the bit never reaches the table index (``tb/README.rst``),
and the partition's 95, 103 and 107 as in the base.

The project's own checks on the first layout, ``make checks CHECK_TOP=mwanza_iqc_deep``: scan shift
through all 20 chains, known control outputs after reset, the trunk report and TopMetal2 spacing
pass. Flat timing passes setup and hold at both periods and corners (setup +0.680 and +0.073 ns,
hold +0.073 ns fast), but misses the half-period split at 6.06 ns at the slow corner::

    func   6.060   slow    slow        0.073      0.000      0            0.340     0.000     0           952             36            +0.037           FAIL

The 36 pins are the partitions' ADC inputs. Their paths from the ports arrive 0.13 ns later than
in the base top, while the partitions' mean clock arrivals are within 0.01 ns of the base's, and
the base keeps 0.066 ns in hand there. The path to ``u_channel0/adc_i[7]`` at the slow corner,
from a session of the same flat setup::

    base  2.400  4.977  input external delay
          0.238  5.226  hold8224/X (sg13g2_dlygate4sd1_1)
          0.114  5.339  input3591/X (sg13g2_buf_2)                    at the partition's pin
    deep  2.400  4.914  input external delay
          0.106  5.031  input4819/X (sg13g2_buf_2)
          0.322  5.353  hold10925/X (sg13g2_dlygate4sd2_1)
          0.117  5.470  hold10926/X (sg13g2_buf_2)                    at the partition's pin

The ports count from a register near the block's mean, which clocks 0.063 ns earlier in the deep
top than in the base against the partitions' trees, so hold into the partitions' ADC pins needed
more delay, and the top's hold repair gave it in coarse steps (0.44 ns against 0.24 ns). The
flow's budget for the partition pins did not hold these paths to their half of the period. The
second layout ends that budget 0.1 ns earlier for the deep top, and its cause as read in the flow
is in ``deep_layout_2.rst``.

The first layout's trunk report::

    Largest insertion: 3.745 ns in shift at the slow corner, at u_channel2/u_coef_control.rdata_lo[4]$_DFF_P_/CLK (limit 5.1 ns).
    Block mean: 2.394 ns in func at the slow corner, stated 2.370 ns at 6_1_final (flow/mwanza_iqc_deep/config.tcl), off by +0.024 ns, window 0.05 ns.
    idle to full load at typ_1p20V_25C, 6.667 ns (150 MHz): 2.0% (limit 15%)
    idle to full load at typ_1p20V_25C, 6.060 ns (165 MHz): 2.0% (limit 15%)

Skew is 0.283 ns within each partition and 0.396 ns across the block at the slow corner in func.
The stricter antenna deck found no marker on the deep top's GDS (13.5 minutes), every spare cell's
pins have access, and the routed netlist is equivalent to the RTL read with ``MWANZA_IQC_DEEP``.

Clean checkout of the first layout
----------------------------------

``make signoff`` from a clean checkout of 902a483 with an empty build folder rebuilt every level,
with the partition's and base top's files equal to release 2.1's digests and the deep top's
routed DEF equal to ``1b610924``, and gave SIGNOFF PASS at all six configurations in 78 minutes::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iqc_channel_165: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_165: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_deep: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mwanza_iqc_deep_165: 31 passed; not applicable: frozen, rebuilt, faults

Its own checks, antenna decks and proofs, which follow the sign-off runs, had not finished when
this record was written, so that ``make signoff`` has no verdict; the deep top's flat timing would
fail it as above.

Release
-------

``signoff run --release`` at the six configurations on the second layout, at 6352dea, and
``make signoff`` from a clean checkout of that commit passed; they are recorded in
``release.rst``. No release run was made on the first layout.
