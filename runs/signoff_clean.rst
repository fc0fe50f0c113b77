Sign-off from a clean checkout
==============================

``make signoff`` on a fresh clone of 1b42c8e (RTL frozen at 074f104, ``IMAGE_TAPS`` 2), with
``THREADS=8`` and an empty home folder, rebuilt both levels from the RTL to GDS, ran
``signoff run`` whole at the partition and then at the top, and ran the project's own checks.
It took 22 minutes 30 seconds and exited 0::

    SIGNOFF PASS iqc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    scan shift: PASS
    reset outputs: PASS
    trunk: PASS
    TopMetal2 spacing: PASS
    flat timing: PASS

``lock`` reads N/A here only because the clone stood in a folder with no locked limits beside it;
the runs in the working checkout compare the lock and pass it. ``record`` passed at both levels,
so the rebuilt layouts give the figures of ``runs/signoff.csv`` within 2%.

==============================  ===========  ===========
figure                          iqc_channel  mwanza_iqc
==============================  ===========  ===========
setup slack, func, slow (ns)    +0.410       +0.152
hold slack (ns)                 +0.046       +0.052
static drop (% of supply)       0.05         0.27
power at full load (mW)         33.9         141.9
placed cells                    27,768       19,130
cell area (um2)                 389,252      304,837
router violations               0            0
==============================  ===========  ===========

Sign-off reports a clock skew of 1.125 ns at the top, a figure that none of its limits bounds.
The project's trunk report, which times the registers' clock arrivals flat, gives 0.384 ns across
the block (``runs/trunk_report.txt``). The cause of the difference was not looked into.
