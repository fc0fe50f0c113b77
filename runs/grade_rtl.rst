RTL changes of release 2.0
==========================

Release 2.0 changes the RTL where the trial layout of ``grade_165.rst`` missed 6.06 ns through
logic depth. No unit whose cycles reach a port gains a cycle. The registers that the changes add
are one-hot copies, registered decodes and enables of their own, each loaded on an edge that
already existed. This record gives each class of change with the path that caused it, what
changed, and the slack of the class's worst endpoint before and after.

The changes were made on three branches, for the ring port, the calibration units and the shared
arithmetic, each from e8f3a31, which holds release 1.3's RTL and flow. Each branch laid out its own
RTL alone with release 1.3's flow at 6.06 ns, and its base is the same command on e8f3a31.
"Placed" is the slow corner after placement (``3_place``) and "routed" is the final timing
(``6_final``). In ``grade_165.rst`` and ``flow_165.rst`` the top moved by about 1 ns with
placement alone, so every figure here is one placement's sample. A gain smaller than that spread
shows only that the class no longer leads the list. None of these layouts used the flow of
``flow_165.rst``.

Ring port
---------

At a898ced the top's worst path ran from the crossing's held ``access_address`` through the address
decode into ``response_rdata`` (-1.198 ns), with an x1 NOR driving 155 fF across the strip. The
handshake's ``acknowledge`` and ``state`` and the register file's leaf gate enables waited on the
same decode, and the capture data's part of the read mux decoded ``capture_select`` through x1
cells.

The register file now decodes the held address, code and write data on the edge where the port
takes the request (3e3273a). It loads one-hot read and write selects and a command class (plain
access, COEF_CMD write, CAP_DATA read, and a COEF_CMD write to a channel that a lock may refuse).
That adds 98 flops, and the port no longer holds the address and code, which takes 17 away. The
read data is an AND-OR of each register with its select, in four groups whose ORs are kept as nets
through synthesis (ad70fd6). Each write enable is its select ANDed with the access strobe, one gate
and the reset OR ahead of its leaf gate, and ``access_done`` comes from the class registers. The
capture read data takes ``capture_pick``, a one-hot copy of CAP_SEL loaded by the same write
(62c0002).

==============================================  ======  ======  ======  ======
class                                           placed          routed
----------------------------------------------  --------------  --------------
\                                               before  after   before  after
==============================================  ======  ======  ======  ======
read mux, from every start                      +0.272  +0.733  -1.198  -0.010
read mux, from capture_select or capture_pick   +0.719  +0.733  -0.303  -0.010
handshake, acknowledge                          +0.718  +1.973  -0.309  +1.315
handshake, state                                +0.803  +1.946  -0.143  +1.295
register file leaf gate enables, worst          +1.251  +1.473  -0.330  +1.285
response leaf gate enable                       +1.239  +2.357  -0.230  +1.424
==============================================  ======  ======  ======  ======

Without the kept group nets, synthesis merged the four groups into one tree, the placer put its
gates between the register file and the correlator, and a global register's bit ran out to the
correlation results and back (-0.571 ns routed).

Calibration control
-------------------

At a898ced the sequencer's 2-bit channel register steered 4:1 muxes in the capture block, the LMS
and the coefficient arbiters across the strip (-0.139 ns into ``u_coef_arbiter0.coef_address``).
The correlator's start, decoded from the sequencer's state, cleared all 136 accumulator bits. The
LMS decoded its 3-bit ``product_step`` count in its operand muxes (-0.045 ns) and its state in its
requests to the arbiters. The LMS word's leaf gate enable ANDed a state decode with the four
arbiters' done flags. The capture RAMs' read enables came from one shared ``corrected_write``
through eight buffers and an inverter, with +0.273 ns, too little for a RAM clock 0.4 ns early.

The sequencer keeps a one-hot copy of the channel for each group of muxes (capture stream,
correlator results, LMS read data, LMS requests), loaded on the channel's own edge, and the LMS's
band is a register loaded there too (5fc0615). The four sums clear from registers of their own,
loaded from the start one edge later and five edges before the first word arrives (7cb0792). The
LMS has a one-hot state and product step with registered operand selects, and each arbiter takes
its request and write flag from LMS registers loaded from the next state (34a2255). Each arbiter
flags a completed LMS read in one gate, so the word's gate enable is two cells from registers.
Each capture RAM takes its enables from registers of its own (ee10e99).

==============================================  ======  ======  ======  ======
class                                           placed          routed
----------------------------------------------  --------------  --------------
\                                               before  after   before  after
==============================================  ======  ======  ======  ======
calibration channel select                      +0.711  +1.413  -0.139  +0.433
correlator accumulator clear                    +0.861  +1.944  +0.406  +1.646
LMS operands                                    +0.607  +1.216  +0.022  +0.692
LMS requests                                    +0.603  +1.246  -0.045  +0.643
LMS word leaf gate enable                       +2.083  +3.502  +0.283  +3.339
corrected_write into capture RAM enables        +1.936  +3.876  +0.273  +3.860
==============================================  ======  ======  ======  ======

The correlator's result leaf gates are still 5 to 8 gates deep from the sequencer's state through
its cancel, as before, since they met in every layout.

Arithmetic
----------

At a898ced the correlator's 34-bit sum ``image_real + real_cosine - imaginary_sine`` took 28 stages
in one cycle (-0.334 ns), and its products from ``stream_word`` missed by 0.092 ns. The LMS's
partial products missed by 0.260 ns and its update into ``word`` by 0.048 ns. The NCO's 16-bit
phase sum came out as a 33-stage chain (-0.133 ns). The partition's conjugate FIR met with
+0.070 ns and was its nearest class.

A radix-4 Booth multiply that leaves its product as two carry-save words and a Kogge-Stone prefix
adder are shared in ``rtl/lib`` (592baec). The adder's group generates are kept as nets, because
synthesis otherwise folded its levels back into a chain (6633e8b). In the correlator each product
comes from the Booth words through one prefix adder, and each sum adds its two products through one
carry-save row into a single prefix adder (09b9c1b). The LMS forms its products on one 16 x 16 Booth
multiply whose carry-save words are the partial registers, the half that ``rnd`` adds enters the
adder of g, and the centre tap's update subtracts through a prefix adder (a4214ab). The NCO adds
its step through the prefix adder (da65b75). The FIR sums its taps in one carry-save tree per
component with the rounding half of ``rnd(W, 16)``, registers a sum and a carry word, and resolves
them with the prefix adder in the next stage, which already existed (b05a660).

The correlator and LMS figures come from the calibration branch's layouts, which carry these
changes with the control changes above.

==============================================  ======  ======  ======  ======
class                                           placed          routed
----------------------------------------------  --------------  --------------
\                                               before  after   before  after
==============================================  ======  ======  ======  ======
correlator sums                                 +0.217  +0.191  -0.334  +0.052
correlator products, worst                      +0.169  +0.162  -0.092  +0.094
correlator multiply from stream_word            +0.180  +0.199  -0.092  +0.154
LMS partial products                            +0.202  +0.347  -0.260  +0.209
LMS step and rounding                           +0.340  +1.051  +0.188  +0.733
LMS word                                        +0.407  +0.526  -0.048  +0.128
capture RAM read, no logic                      +0.127  +0.063  -0.017  -0.172
==============================================  ======  ======  ======  ======

The capture RAM read has no gate in its path, and its routed figure moved with the layout alone.
It needs the early RAM clock of ``flow_165.rst``. On the calibration branch the top's flops went
from 2,334 to 2,407 and its synthesized cells from 13,106 to 14,061, with 2.1% more area.

The NCO was timed in the top's synthesis at 6.06 ns, without wires. The path into ``phase[15]``
fell from 33 cells to 11 and its slack rose from +2.21 to +4.11 ns, for 1,019 um2 more. No layout
of this change alone was timed. In the partition's layout at 6.06 ns the FIR's tap sum and
rounding endpoints, at +0.151 and +0.302 ns before, no longer appear below +0.86 ns.

The Booth multiply and the adder are checked by ``make arith-check`` and ``make arith-prove``. The
first compares the multiply with the integer product on every input at 3 x 1, 8 x 5, 12 x 12,
16 x 8, 16 x 9 and 17 x 8 and on 20 million random pairs at 16 x 16 and 18 x 16, and the adder on
every input at 8 and 12 bits and 20 million random ones at 16 and 35 bits. The second proves the
multiply at 8 x 5 and 10 x 8 and the adder at 8, 16, 24, 25, 31 and 35 bits, and a copy with one
wrong Booth sign fails it. The proof at 16 x 9 did not finish (60 minutes with one solver, 15 with
another), so the wider products rest on simulation of every input pair at 16 x 16 (2^32) and
18 x 16 (2^34), which ran outside the make targets.

Cycles at the ports
-------------------

Each branch compared its ports cycle by cycle with its own base.

- The ring port's branch ran every run of the bench at 6.667, 6.06 and 5.0 ns, with the ports,
  the register file's outputs and the handshake recorded on every edge. Ten of the 12 runs came
  out equal at each period. The two ``resetmin`` runs differ only in the random power-up values of
  the held fields, which have no reset, before the first access.
- The calibration branch compared every port in all 12 runs at 6.06 and 5.0 ns. All came out
  equal, but for ``resetmin1``, which differs only before its reset.
- The FIR's new tap sum equals the old one cycle for cycle at N of 2, 3 and 6 on 400,000 random
  cycles, and the bench passes at 6.667 and 6.06 ns.

Mutants on each branch stayed at or above release 1.3's. The ring branch's top caught 29 of 30 and
17 of 20 in control, and the arithmetic branch's partition 27 of 30, with two more proved
equivalent, and 19 of 20. Release 2.0's own figures are in ``tb/README.rst``.

Tried and not kept
------------------

Booth products in the partition's FIR and Horner steps. Synthesis already builds radix-4 products
there. The Booth variants cost 5 to 12% more area (60.9 to 65.8% placed utilization) and gained
nothing once routed, with a final slack of +0.026 to +0.095 ns against the base's +0.066 ns. For one
product pair alone, synthesis's own 22.5k um2 met 4.0 ns, while the Booth version took 27.0k um2
and missed 4.0 ns by 0.70 ns.

The correlator's and LMS's arithmetic instances kept whole through synthesis with dont-touch. The
figures above are without it, and only the prefix adder's group generates are kept through
synthesis.

Placement regions and clusters for the top's control units, which ``flow_165.rst`` records with
their wire length and overflow.

What was run
------------

Each branch ran ``make place-top`` and ``make route-top`` with ``CLK_DSP_PERIOD=6.06`` in a build
folder of its own, and the same on e8f3a31 for its base. The worst endpoint of each class came from
read-only timer queries at the slow corner on the placed and the final database, with the classes
of ``grade_165.rst``. The bench ran with ``make sim TB_PERIOD_NS=P``, and the port comparisons
built the base and the branch each with a logger of every port and compared the logs.

Not run or not checked
----------------------

- Every figure comes from one placement of one branch with release 1.3's flow. The merged RTL with
  release 2.0's flow was not classed in this record.
- This record holds no port comparison of the merged sources with release 1.3's. The calibration
  branch compared no run at 6.667 ns, and the NCO's change has no comparison at the ports.
- The NCO's figures are from synthesis alone.
- The proof of the Booth multiply at 16 x 9 did not finish, and the exhaustive runs at 16 x 16 and
  18 x 16 are not part of ``make arith-check``.
- No figure of the dont-touch trial is kept in this record.
