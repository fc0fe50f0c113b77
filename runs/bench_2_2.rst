Testbench and mutants of release 2.2
====================================

Release 2.1's bench left five survivors of sign-off's mutant check at the top (0, 17, 95, 103,
107) and four in the partition (8, 12, 13, 95). The bench was locked then. Release 2.2 keeps the
RTL and so the draw, adds two phases to the bench and proves four survivors equivalent at their
unit's ports (``tb/README.rst``, ``tests/proofs/README.rst``).

New phases
----------

Top 0 inverts bit 5 of channel 3's latched band, which then toggles on every edge. The sequencer
reads it once, when it picks channel 3's LMS pass, and in every run of the old bench that edge came
an even number of edges after the load. The last phase of ``calib`` sets channel 3 to band 35 and
moves channel 3's pass with COEF_CMD reads of channel 2 aimed 60 to 65 cycles ahead of channel 2's
write-back, which the shared coefficient port serves between the LMS's requests. Channel 3's swap
moved by 0 to 5 cycles at 6.667 ns, 1 to 4 at 6.06 ns and 2 to 5 at 5.0 ns, and the run fails
unless it sees both parities.

Top 17 holds the ring port's ``abandoned`` flag clear. It shows only when a ring reset drops an
access that the ``clk_dsp`` side has not finished and the next request arrives first, which at
150 MHz cannot happen. The specification now lets the front end's divider slow or stop ``clk_dsp``,
and the last phase of ``resets`` holds it during a coefficient write, asserts ``rst_ring_n`` for
160 ns with one (or two, at three times the period) ``clk_dsp`` edges inside, and sends a read of
ID at the first ring edge allowed. The read must be answered ``OK 1C`` and the dropped write must
have taken effect once.

Both phases were seen to fail on their mutant, built from sed copies of the RTL outside the
repository, at 6.667, 6.06 and 5.0 ns::

    ERROR 1034596.1 ns [calib] ch3 output 155165 at bf3 (cycle 155182): expected valid 1 i 4874
          q 2242, seen valid 1 i 4989 q 2245 (2 hypotheses, pending: write-back)
    resets: read of ID ... answered OK 00, not OK 1c  (both cases)

The first is mutant 0 at 6.667 ns, one of 12 to 13 such errors at each period: channel 3's
outputs after its write-back do not match the set of the latched band.

A trial of the same phase with ``clk_dsp`` held through the whole ring reset failed on the real
design in the same way (``OK 00``): the ``clk_dsp`` side never samples the dropped request low.
The specification first allowed that hold. It now asks for a rising edge of ``clk_dsp`` during a
ring reset, and the design review lists the case as W8.

Sign-off's function checks
--------------------------

``signoff run --only lock,design,bench,coverage,mutants`` at each level, on the bench of commit
2e5021c, SIGNOFF PARTIAL with every check passed:

=========================  ===============  ===============  ================  ================
figure                     top, 2.1         top, 2.2         partition, 2.1    partition, 2.2
=========================  ===============  ===============  ================  ================
mutants, all               28/30            30/30            27/30             27/30
mutants, control           17/20            17/20            19/20             19/20
survivors                  0 17 95 103 107  95 103 107       8 12 13 95        8 12 13 95
lines                      99.58%           99.58%           100%              100%
branches                   99.01%           99.01%           100%              100%
all twelve runs            9.7 s            11.9 s           10.8 s            11.8 s
=========================  ===============  ===============  ================  ================

The workload run is unchanged, line for line, and so are the figures that sign-off takes from it:
the full-load window from 129,017.4 to 145,018.2 ns, the idle window from 147,478.4 to
160,812.4 ns, a latency of 20 cycles with no spread, and a band change of 7 cycles. ``make sim``
passes every run at 6.667, 6.06 and 5.0 ns, and ``make sim-late-reset`` and ``make sim-late-tone``
still fail their bad inputs (``calib`` now reports 15 tone falls, from its seven added runs).

Proofs
------

``make mutant-proofs`` proves top 95, 103 and 107 and partition 12 (func mode) in abc pdr, each a
miter of the partition and a mutated copy of one unit under the partition's port rules. On this
machine they took 107, 53, 8 and under 1 s. ``make mutant-proofs-bad`` runs the same buffer miter on
a write buffer whose word 1 slot takes every write, and it fails in 8 s at step 34.

Partition 95 does not close: within the partition's port rules two word 3 commits 11 cycles apart
load a third register set while set 2 still waits for its first sample. The top cannot send them
that close, but the specification gives no spacing of reloads at the partition's ports, so the
mutant stays listed. Partition 8 and 13 (the reset one edge late) are still caught only by the
partition-port assertions of ``make sim-late-reset``, since the top clears every port that the extra
edge could reach.

What was not run
----------------

The new phases were not run on the routed netlists outside sign-off's own gate simulation, which
the release runs include. The held-clock phase was not run in a four-state simulator beyond ``make
sim-alt``.
