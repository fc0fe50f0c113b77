First placement of both levels
==============================

RTL at e45ff7b, ``IMAGE_TAPS`` 5, ``make flow`` on 8 threads, 33 s for both levels from an empty
build folder. Timing is at the slow corner with scan flops, clock gates, 5% OCV derates and the
clock uncertainty, on ideal clocks and placement wire estimates. The top reads the partition
through its abstract and the Liberty view written from the placed partition, so its figures at
the partition pins are estimates.

Cause and fix
-------------

The first pass repaired slew, load and fanout only. The top then missed by 0.34 ns, and the
partition by 0.01 ns::

    u_correlator.real_cosine    from u_tone_nco.cosine[2]      -339.6 ps  30 gates  299 um apart
    u_lms.step_real             from u_lms.sum[32]             -218.3 ps  20 gates  582 um apart
    u_coef_control.command_address  from band_load (port)        -8.7 ps  15 gates

Synthesis sizes cells on its own wire estimate, and nothing in layout had sized them again for
the placed wires. We added setup repair on ideal clocks to the legal placement stage, limited to
sizing and buffering, so the logic and pin order stay as synthesized and equivalence stays a
paired proof. Both levels then meet setup with margin.

===========  ==========================  ===========  ======  ===========  ==================
level        stage                       WNS (ns)     TNS     hold WNS     cell area (um2)
===========  ==========================  ===========  ======  ===========  ==================
iqc_channel  placed, design repair only  -0.009       -0.009  -0.39        602,352
iqc_channel  placed, with setup repair   +0.288       0       -0.39        607,374
mwanza_iqc   placed, design repair only  -0.340       -4.97   -0.52        294,233
mwanza_iqc   placed, with setup repair   +0.460       0       -0.52        296,833
===========  ==========================  ===========  ======  ===========  ==================

In shift both levels meet setup by over 15 ns and hold by 0.32 ns. Utilization as placed is 56.3%
in the partition and 39.5% in the strip, where the stacked capture RAMs set the height. Global
placement ended at an overflow of 0.0995 (partition) and 0.0983 (top). The worst paths left are
a partition input port into the coefficient control, and a capture RAM's read into its holding
register at the top::

    band_load -> u_coef_control.read_buffer                       +0.288 ns
    u_capture.u_ram_raw1 A_DOUT[10] -> g_held[1].raw_value[10]    +0.460 ns  (5.45 ns in the RAM)

Findings for the RTL
--------------------

``band_load`` reaches ``u_coef_control.command_address`` and ``read_buffer`` through 15 levels of
logic, though every partition port is meant to feed a flop directly and gets only half the period.
It passes here, but the half it leaves to the top is spent. In the strip, the NCO's cosine
register feeds the correlator's multiply 300 um away (30 levels), and the LMS rounding runs 20
levels between registers 600 um apart. Both pass only after repair.

Not checked
-----------

Hold is negative on ideal clocks, with no hold repair at this stage. The clock tree, routing and
extraction are not run, so none of these figures is a sign-off figure. The early sign-off passes
its constraint checks on both placed DEFs only with the port budgets listed in the sign-off
configurations. The partition views carry ideal clock latency.
