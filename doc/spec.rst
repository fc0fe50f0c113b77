Mwanza-IQC specification
========================

Mwanza-IQC corrects quadrature skew and I/Q imbalance for the four receive
channels of a phased-array receiver. Each channel takes 12-bit I and Q samples
from its ADCs at one complex sample per ``clk_dsp`` cycle (150 MS/s), removes
the DC offset, shifts Q against I with a cubic Farrow interpolator, and applies
a widely-linear FIR before the rounded 14-bit result goes to the beamformer.
A calibration engine captures raw and corrected samples during a calibration
tone, correlates the corrected samples against a tone NCO and writes an updated
image tap back into the coefficient memory.

The block is built in two levels. The channel partition ``iqc_channel`` is
hardened once and placed four times (``u_channel0`` to ``u_channel3``). The top
``mwanza_iqc`` holds the four partitions, the capture memories, the calibration
units, the register ring interface, the clock gates and the egress registers.
A second top, ``mwanza_iqc_deep``, holds 512 samples per channel in each capture
RAM instead of 256 and is otherwise the same block, on the same partition. What
differs is described once, under `Deep-capture top`_, and the rest of this
specification holds for both tops wherever that section does not say otherwise.
Ports and registers are listed in :doc:`interface`, and the review findings in
:doc:`design_review`.

.. contents::
   :local:
   :depth: 1

Parameters and numeric formats
------------------------------

``IMAGE_TAPS`` (written N below) is the number of complex taps on the
conjugate branch, from 2 to 6. The centre offset is ``D = (N - 1) div 2``.
The chosen value and the synthesis run that chose it are given under `Sizing`_.

All samples and coefficients are two's complement. Two helper functions define
every rounding and saturation in the data path:

* ``rnd(x, k) = floor((x + 2**(k-1)) / 2**k)`` for k of 1 or more, so halves
  round towards plus infinity, and ``rnd(x, 0) = x``.
* ``satW(x)`` clamps x to the range of a W-bit signed number.
* ``sat14s(x)`` clamps x to the symmetric range -8191 to +8191.

=================  ======  =====================================================
quantity           bits    format
=================  ======  =====================================================
ADC sample         12      integer, full scale 2048
internal sample    16      Q1.15, the ADC sample shifted left by 4
``a``, ``b_k``     16      Q2.14 per component, 1.0 is 16384
``mu``             16      Q1.15 fractional delay, -1.0 to just under 1.0
output sample      14      Q1.13
=================  ======  =====================================================

Channel data path
-----------------

Sample n is the n-th sample taken by the partition's ADC input register. Each
sample carries an input valid bit (the channel enable as registered with it)
and a set tag (see `Coefficient sets`_). All arithmetic below is per sample
and exact unless ``rnd`` or ``sat`` says otherwise.

DC offset removal
~~~~~~~~~~~~~~~~~

Each component has its own 32-bit accumulator ``acc``, cleared by reset. With
``x = adc << 4`` and ``k = cfg_dc_shift``:

* ``mean = sat17(acc >>> k)`` (an arithmetic shift, so it rounds down; the
  clamp acts only when k was lowered while the accumulator held a large value)
* ``d = x - mean``, an 18-bit result
* ``u = sat16(d)`` is the stage's output
* ``acc <= acc + x - (acc >>> k)``, with the mean taken before the clamp,
  only for samples whose input valid bit is 1

With ``cfg_dc_enable`` at 0 the output is ``x``, and ``acc`` is held at 0.
The DC fields of CH_CTRL are meant to be written while the channel is
disabled. A change while it is enabled takes effect within 4 samples, and
outputs computed across the change are not defined. The partition takes the
DC fields on its own clock, so a change made and undone while its gate is
closed has no effect.
The time constant is ``2**k`` samples. We expect k of 8 to 14 in use. The
accumulator cannot overflow, because ``|acc|`` stays below ``2**(15+k)``.

Farrow interpolator on Q
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``q(n)`` be the DC-free Q sample and ``i(n)`` the DC-free I sample. The
interpolator fits a cubic Lagrange polynomial through
``p_m = q(n-3)``, ``p_0 = q(n-2)``, ``p_1 = q(n-1)`` and ``p_2 = q(n)``,
taken at t = -1, 0, 1 and 2, and evaluates it at ``t = mu``. The four
sub-filters give six times the polynomial coefficients, so that every constant
is a small integer:

* ``f0 = p_0``
* ``f1 = -2*p_m - 3*p_0 + 6*p_1 - p_2``
* ``f2 = 3*p_m - 6*p_0 + 3*p_1``
* ``f3 = -p_m + 3*p_0 - 3*p_1 + p_2``

Horner evaluation runs in Q6.10 (16 bits, 1.0 is 1024), with ``mu6``, the
set's ``mu`` divided by six (see `Coefficient sets`_):

* ``h3 = rnd(f3, 5)``
* ``h2 = sat16(rnd(f2, 5) + rnd(mu * h3, 15))``
* ``h1 = sat16(rnd(f1, 5) + rnd(mu * h2, 15))``
* ``y(n) = sat16(f0 + rnd(mu6 * h1, 12))``

With ``mu = 0`` the result is exactly ``q(n-2)``. Positive ``mu`` takes Q
from a later instant, so it moves the Q stream earlier against I. The interpolator's output is the complex sample
``z(n) = i(n-2) + j*y(n)``, so I takes the same two-sample centre delay.
``mu`` and ``mu6`` come from the set named by sample n's tag.

Widely-linear FIR
~~~~~~~~~~~~~~~~~

The FIR adds a direct complex gain on the centre sample to N complex taps on
the conjugate of the interpolated samples:

``w(n) = a * z(n-D) + sum over k = 0 .. N-1 of b_k * conj(z(n-k))``

``a`` and every ``b_k`` come from the set named by sample n's tag. Each real
product is a 16 x 16 multiply with a 32-bit result (Q3.29), and the two sums
(real and imaginary) are exact. The output is ``out(n) = sat14s(rnd(W, 16))``
for each component W of ``w(n)``, so both components lie between -8191 and
+8191. The beamformer forms a channel's conjugate by negating its Q component,
and -8192 has no 14-bit negation. The clamp is a compare on the 14-bit result
register ahead of the output register, so it adds no cycle. Releases 1.0 and
1.1 clamp with ``sat14`` and can give -8192. Release 1.2 added the symmetric
clamp as a metal-only ECO, and from release 1.3 on it is part of the RTL.

Output valid
~~~~~~~~~~~~

Output n is valid when samples n-N-2 to n all had input valid 1 and sample
n-N-2 was taken at or after the swap of the latest enable reload. Before the
first enable no output is valid. This is the
history of the Farrow (3 samples) and of the FIR (N-1 samples) refilled with
the channel enabled and a fresh set loaded. An output that is not valid drives
0 on both components, and ``out_valid`` and ``bfC_valid`` are 0 with it.

Latency
~~~~~~~

An ADC sample applied at the ADC port in cycle t appears through the direct
term at the beamformer port in cycle ``t + 20 + D``, which is 20 cycles at
the chosen N of 2 (22 cycles for N of 5 or 6). That is 18 register stages (16 in the partition, the top's
transport register and the beamformer output register) and the centre delays
of the Farrow (2) and the FIR (D). Every channel has the same latency. The
limit is 24.

Coefficient sets
----------------

Word layout
~~~~~~~~~~~

A set for one band is four 64-bit words at RAM address ``band * 4 + word``.
Bits 31 to 0 live in the RAM ``u_coef_ram_lo`` and bits 63 to 32 in
``u_coef_ram_hi``.

====  ===============  ===============  ===============  ===============
word  bits 15:0        bits 31:16       bits 47:32       bits 63:48
====  ===============  ===============  ===============  ===============
0     ``a`` real       ``a`` imaginary  ``mu``           unused, kept
1     ``b_0`` real     ``b_0`` imag.    ``b_1`` real     ``b_1`` imag.
2     ``b_2`` real     ``b_2`` imag.    ``b_3`` real     ``b_3`` imag.
3     ``b_4`` real     ``b_4`` imag.    ``b_5`` real     ``b_5`` imag.
====  ===============  ===============  ===============  ===============

Taps at N or above are stored but not used. ``mu6 = rnd(mu * 43691, 16)`` is
computed when a set is loaded, since 43691 / 65536 is two thirds and ``mu6``
has two more fraction bits than ``mu``.

Register sets and tags
~~~~~~~~~~~~~~~~~~~~~~

Each partition holds three register sets (0, 1 and 2) of ``a``, ``mu``,
``mu6`` and the N taps. Every sample carries the number of the set that was
current when the ADC input register took it, and the Farrow and the FIR use
the set that their newest sample names. A reload fills a set that neither the
current tag nor any sample in flight names, so the Farrow and the FIR never
read a set while it is written. Reset clears the tag to 0 but not the sets:
the enable reload fills a set before any output can be valid.

With a swap at sample n0, outputs n0 to n0+N-2 combine new coefficients with
older interpolated samples: the FIR's window for output n0+j still holds
``z(n0-1)`` and earlier, which were interpolated with the previous ``mu``.
The model follows the same rule, and the bench checks it.

Reload
~~~~~~

A reload reads the four words of band ``band_sel`` into the free set and then
swaps: the free set becomes current for the sample that the ADC input register
takes on the swap edge and every later one. A reload starts on any of these:

* a ``band_load`` pulse at the partition, which the top sends for every write
  of a channel's BAND register;
* a rising ``cfg_enable``;
* the end of a commit of the write buffer to the band on ``band_sel``.

An enable reload that no other start meets swaps at sample m+8, where m is the
first sample taken with the channel enabled, so ``out_valid`` first rises N+26
cycles after ``cfg_enable`` (28 cycles for N of 2). If the top writes the BAND
register at edge E, ``band_sel`` changes after edge E+1, the RAM takes the
first address at E+2 and the others at E+3 to E+5, each word is registered at
the RAM's pins one edge later, and the swap is edge E+7. The first sample that
uses the new set is therefore the one taken at edge E+7.

A start two or more edges before the swap edge of a reload restarts it with the
latest ``band_sel``, and a later start begins a new reload after the swap. A
BAND write at E starts at E+1, a rising ``cfg_enable`` at m+1, and a commit at
the edge where the RAM takes its last word.

The band change time is the count of ``clk_dsp`` edges from E to the edge that
takes the first sample with the new set, so it is 7 for every BAND write that
does not wait, against the limit of 8. The testbench places E from the ring
ports: the ring node raises its request on the ``clk_ring`` edge after the one
that takes the frame's last byte, the ``clk_dsp`` side takes the request on its
third edge after that ring edge, and the BAND register takes the new value on
the fourth, which is E. A request that follows another is raised once the ring
node sees the previous acknowledge low, and E counts from the ``clk_ring`` edge
that raises it. A synchronizer that resolves late moves E later and never
earlier, so a count from this E is an upper bound.

If all three sets are in use (two swaps within the 12 samples that the
partition takes while a sample passes from its input register to the FIR),
the reload waits until one is free. The partition takes no samples while the
channel's gate is closed, so the count stops then. Which free set a reload
takes does not show at the ports.

A BAND write taken at E waits when the channel's last two swaps before edge
E+3 both came on edge E-8 or later, and can wait when it is taken at most 14
edges after the CH_CTRL write of an enable that follows a BAND write or
coefficient requests to the disabled channel. In the first case it swaps 18
edges after the earlier of the two swaps, and in either case its band change
is at most 14. Register writes come at least 7
edges and more than 440 ns apart, because the ring carries a response and the
next request between them. Of three band writes to a channel, the third
therefore waits when it is taken at most 15 edges after the first, which needs
a ``clk_dsp`` period over 110 ns, and its band change is then at most 11. At
either rated period no BAND write waits.

A coefficient request to a disabled channel opens its gate only while the
request is open. A reload that a commit starts then stops half done when the
gate closes, and the samples taken while the gate was open keep naming the
sets that were current then. An enable reload after such requests can
therefore wait for a free set, which delays the first valid output by at most
7 cycles, or by at most 5 if no BAND write to the channel was taken since its
disable.

Enable and disable
~~~~~~~~~~~~~~~~~~

On disable (``cfg_enable`` falls), samples take input valid 0 from the next
edge, so no later output is valid. ``cfg_enable`` falls on the edge after the
CH_CTRL write, so for a write taken at edge E the sample taken at E+2 is the
first with input valid 0. The top closes the channel's regional gate
20 edges after ``cfg_enable`` falls, once the pipeline has drained, and keeps the egress running
until every channel's output is invalid. The DC accumulators and all sets keep
their contents while the clock is stopped.

On enable the top opens the channel's gate first and raises ``cfg_enable`` once
the gate is open: three cycles after the CH_CTRL write when the gate was
closed, and two cycles after it when the gate was already open (for a
coefficient request, say). The partition reloads the current band, and
outputs become valid as `Output valid`_ says: the first valid output is
sample n0+N+2, where n0 is the enable reload's swap sample.

Write buffer and commit
~~~~~~~~~~~~~~~~~~~~~~~

Coefficient writes are collected in a buffer of four words in each partition,
so that a set reaches the RAM as a whole. A write of word 0, 1 or 2 of band b
stores the word in the buffer and is acknowledged at once; if the buffer held
words of another band, they are dropped first. A write of word 3 stores it and
commits: every stored word is written to the RAM in word order, and the write
of word 3 is acknowledged when the commit ends. A reload of band b during the
commit takes the stored words from the buffer and the rest from the RAM, so it
sees the complete new set. A reload during the filling of the buffer reads
only the RAM, so it sees the complete old set. A commit to the band on
``band_sel`` starts a reload when it ends, and the buffer is empty after every
commit. Reads always read the RAM.

Coefficient port
~~~~~~~~~~~~~~~~

The RAM port of a partition serves, in this order of priority: the reload,
the commit, and reads from the top. The top keeps one request per partition
open (``coef_req`` high with its fields held until ``coef_ack``) and itself
orders LMS and ring requests (writes before reads, the LMS before the ring).

==========================  =====================================================
request                     longest wait from ``coef_req`` to ``coef_ack``
==========================  =====================================================
write of word 0 to 2        2 cycles
write of word 3             13 cycles: a reload (4 RAM cycles) and the commit (4)
read                        10 cycles: a reload (4) and the read with its register
==========================  =====================================================

A request to a disabled channel whose gate has closed first opens the gate,
which adds 1 cycle before ``coef_req`` rises. A band write during the wait
restarts the reload and adds 7 cycles each time,
and band writes are at least 7 cycles apart.

Top
---

Egress
~~~~~~

Each channel's ``out_*`` pass through a transport register in the strip above
its partition and the beamformer output register that drives ``bfC_*``. The
same depth serves every channel.

Calibration run
~~~~~~~~~~~~~~~

A run is started by writing CAL_CTRL with ``start`` set and a non-zero channel
mask while no run is busy. The start clears ``done``, ``aborted`` and the
skipped bits, and latches the channel mask, TONE_INC and LMS_SHIFT for the
run. A start with a zero mask is ignored and changes no status bit. The run
goes through these steps:

1. ``tone_req`` rises. The run waits for ``tone_ack`` high and then for a
   cycle in which ``tone_sync`` and ``tone_ack`` are both high.
2. Capture starts at that cycle, T. Every masked channel's BAND value as it
   was in cycle T is latched.
   The raw capture RAM of channel C takes, at address n, the ADC sample applied
   at ``adcC_*`` n cycles after the ``tone_sync`` cycle. The corrected capture
   RAM takes, at the same address, the output that carries that sample through
   the direct term, ``20 + D`` cycles later. Both take 256 words. A channel
   disabled during the capture stops its ADC input register once its gate
   closes, so its later raw words repeat that register with ``raw_valid`` 0.
   Only the masked channels' capture RAMs are written, and the others keep
   their contents. After T the run ignores ``tone_ack`` and ``tone_sync``.
3. ``tone_req`` falls after the last corrected word is written, on the edge
   that ends cycle T + 276 + D, one cycle after the beamformer port carried
   the last corrected output (cycle T + 275 + D).
4. A masked channel whose 256 corrected words were not all valid is skipped:
   its bit in CAL_STATUS is set at the end of the run, with ``done``, and
   nothing is written for it.
5. For each masked channel that is not skipped, in channel order, the
   correlator runs over its corrected capture, and then the LMS reads its
   latched band's set, updates the centre image tap ``b_D`` and writes the
   four words back. The CORR registers of a channel change only when its
   correlation completes.
6. CAL_STATUS shows ``done``.

A write that a masked channel's BAND register takes on edge T or on any later
edge before W, the edge where the LMS raises its first write request, aborts
the run: ``aborted`` is set, with the skipped bits when the capture had
already ended, nothing is written and ``tone_req`` falls. An abort during the
capture stops it, and later words keep their old contents. An abort cancels a
correlation in progress, so CORR keeps only the results completed before it. A
band write taken on edge W or later lets the run finish into the latched band,
and so does one taken on edge T - 1, whose band the run latches. If every
masked channel is skipped, the run ends on the edge after ``tone_req`` falls,
and that edge takes the place of W. From capture start to the end of the run, the ring's
coefficient writes to a masked channel are refused with status BUSY, which
keeps ring and LMS words out of each other's sets and out of the shared write
buffer. Words that the ring stored in a masked channel's buffer before capture
start, without their word 3, are dropped by the LMS write-back.

The sequencer keeps the channel in process as a one-hot register for each group
of selects that it drives (the capture stream, the correlator's results, and
the LMS's read data and requests), so that each copy can stand beside its
selects. The LMS takes the requests to the four coefficient arbiters from
registers loaded with its own one-hot state.

Capture words
~~~~~~~~~~~~~

=========  ==============  ============  ==============  ==========
RAM        bits 15:0       bits 30:16    bit 31          rest
=========  ==============  ============  ==============  ==========
raw        I in 11:0       Q in 27:16    ``raw_valid``   zero
corrected  I in 13:0       Q in 29:16    ``out_valid``   zero
=========  ==============  ============  ==============  ==========

Each of the eight capture RAMs takes its select and write enable from
registers of its own.

Tone NCO
~~~~~~~~

The NCO's phase for capture address n is ``n * TONE_INC`` modulo 2**16, so
the phase is zero at the ``tone_sync`` sample. Its top 8 bits k index a
quarter-wave table ``T(i) = round(2047 * sin(2*pi*i / 256))`` for i = 0 to 64:

* ``sin(k)`` is ``T(i)``, ``T(64-i)``, ``-T(i)`` or ``-T(64-i)`` for the
  quadrants ``k div 64`` = 0, 1, 2 and 3, with ``i = k mod 64``;
* ``cos(k) = sin((k + 64) mod 256)``.

Correlator
~~~~~~~~~~

For each channel the correlator forms, over the 256 corrected words
``y(n) = yr + j*yi`` and the tone ``e(n) = cos + j*sin``:

* ``Dacc = sum of y(n) * conj(e(n))``, the desired tone;
* ``Iacc = sum of y(n) * e(n)``, the image.

The sums are exact. The results are ``D = sat16(rnd(Dacc, 18))`` and
``I = sat16(rnd(Iacc, 18))`` per component, and they stay readable in the
CORR registers until the next run.

Each product comes from radix-4 Booth partial products in a carry-save tree,
and each sum adds its two products through one carry-save row into a single
adder. The sums clear from registers of their own on the cycle after the
sequencer starts a pass.

LMS update
~~~~~~~~~~

With ``g = I * D`` (an exact complex product, 33 bits a component) and
``s = LMS_SHIFT``, each component of the centre image tap becomes
``b_D = sat16(b_D - rnd(g, s))`` (with s of 0 the shift is none). The other
fields of the set are written back as they were read. The update moves
``b_D`` against the gradient of the image power. For a tone of amplitude A
(in ADC codes) each run scales the image by about ``1 - A**2 / 2**(s+8)``, so
the loop converges while ``A**2 < 2**(s+9)``. The reset value of 14 converges
for every tone up to full scale and takes a full-scale tone most of the way
in one run.

The LMS forms the four products of g in turn on one 16 x 16 multiplier, whose
Booth partial products stay in carry-save form until the product's adder. The
half that ``rnd`` adds enters the adder of g with the first product of each
component, so the rounding itself is a shift, and the centre tap's new value
comes from a parallel-prefix subtractor.

Ring interface
--------------

The ring is byte-wide on ``clk_ring``. A frame is four bytes, each with
``ring_in_valid`` high; bytes of a frame may have gaps between them. The first
byte is the header: bits 7 to 4 hold the hop count and bits 3 to 0 the code.

======  ===========================================
code    meaning
======  ===========================================
0x1     read request
0x2     write request
0x8     response OK
0x9     response NOT_READY (``clk_dsp`` side in reset)
0xA     response BUSY (refused: see the calibration run and CAP_DATA)
0xB     response ERROR (unknown code or unmapped address)
======  ===========================================

Bytes 2 and 3 are the register address (high byte first) and byte 4 is the
data, which a read request carries but the node ignores. Codes 0x8 to 0xB are responses, and every other code is a request. The
node forwards every byte of a frame that is not for it one cycle later: a
response unchanged, and a request with its hop count decremented. A request
with hop count 0 and a code other than read or write is answered ERROR, or
NOT_READY while the ``clk_dsp`` side is in reset. A request with hop count 0
is for this node: it is consumed, performed once, and answered with a response
frame (hop count 0, the address echoed, and the read data or the written data)
on four consecutive cycles. A response other than OK carries data 0. The ring
master keeps at most one frame on the ring, and every frame that reaches the
node while it still owes a response is dropped. A frame whose first byte
arrives by the edge that sends the response's last byte is dropped whole.
Ring timing is checked at the ports against 16 ns budgets.

The crossing into ``clk_dsp`` is a four-phase request and acknowledge. The held
fields (code, address, write data, read data and status) have no reset, and
each side takes them on the edge where its synchronized request or acknowledge
first reads 1. A request that the ``clk_dsp`` side has taken completes once,
with the fields it was issued with. That side holds the address and code in
decoded form, as one-hot register selects and a command class that the
register file loads on the same edge. The read data is then an AND-OR of each
register with its select, formed by group, and each write enable is a select
with the access strobe, so no later cycle decodes the address.

Clocks, resets and modes
------------------------

======================  ==========  ==============================================
clock                   period      drives
======================  ==========  ==============================================
``clk_dsp``             6.06 ns     data path, calibration, registers
``clk_ring``            40 ns       ``ring_if``'s ring side, asynchronous to clk_dsp
``clk_scan``            40 ns       both trees, in shift mode only
======================  ==========  ==============================================

Release 2.0 builds each level's layout at 6.06 ns (165 MHz), and the same
layout is signed off at 6.667 ns (150 MHz) as well. The SDCs keep 6.667 ns as
their default, and the flow passes the faster period to every stage.

``clk_dsp`` comes from the front end's sample-clock divider, which the chip
controls. Every period of 6.06 ns or longer works, and the divider may lengthen
the period, or stop the clock while it is low, at any time and for any length,
as long as each phase lasts at least 3.03 ns. A ``rst_dsp_n`` reset must then
still span 24 edges of the clock as it runs, and ``clk_dsp`` must give at least
one rising edge while ``rst_ring_n`` is asserted. Every register keeps its state
while the clock is stopped, and nothing is taken at the ADC ports, so the
channels' throughput follows the clock. The ring side has no time-out. A
request that the ``clk_dsp`` side has taken is answered when its access ends,
however long that takes. When a ring reset drops such a request, the
``clk_dsp`` side still performs the access once and its response is lost, and a
request that the ring side sends after the reset is taken only once the dropped
access has ended, and is answered with its own result. The ``clk_dsp`` side
learns of the drop only from an edge that samples the ring side's request low,
which is what the edge during the ring reset gives. Without one the new request
looks like the old one still held, and it is answered with the dropped access's
result. At 150 MHz the dropped
access always ends first, because the next request needs at least 400 ns to
cross after a reset of minimum length, and the longest access takes under 45
cycles.

The ``clk_dsp`` trunk passes through eight regional gates beside its root in the
strip: ``ch0`` to ``ch3`` for the partitions, and ``calib`` (NCO, correlator,
LMS), ``capture``, ``egress`` and ``control`` (register file, gate controller
and the crossing's ``clk_dsp`` side). The control gate's enable is tied high.
Each gate's enable comes from a ``gate_ctrl`` register through at most two
gates.

==========  ==================================================================
gate        open while
==========  ==================================================================
chC         channel C is enabled, or drains (20 cycles after disable), or
            ``rst_dsp_n`` is asserted or its partition's synchronizer has not
            released, or a coefficient request to channel C is open
calib       a calibration run is busy
capture     a run is busy, or a ring read of a capture RAM is open
egress      any channel gate is open, and two cycles after the last one closes
control     always
==========  ==================================================================

The trunk is built for about 3.5 ns of insertion delay. Its limits hold in
both modes at every corner, measured flat from the clock port (``clk_dsp`` in
func, ``clk_scan`` in shift) through the partitions' own trees: 5.1 ns of
insertion delay to every flop and RAM, 0.6 ns of skew within a partition and
0.8 ns across the block. The ``clk_ring`` tree is not part of the trunk. It is
held to the insertion limit alone, since its registers never exchange data
with the trunk's in the same clock's cycle. Each gate's enable launches at a leaf of the tree and is
captured at the gate one period after the gate's early arrival, so placing the
``gate_ctrl`` registers beside the gates keeps that path short.

Every gate, regional and leaf, is also open while its domain's synchronized
reset is asserted, so that every register sees clock edges during reset. A
register then clears even in a simulation that starts from random values with
the reset already low, where no falling reset edge occurs. The three leaf
gates of the ring crossing's held fields, the register selects among them, are
the exception: those fields have no reset, and a response that the ring side
has acknowledged must keep its contents through a ``clk_dsp`` reset.

Idle means every channel disabled and no run busy. Only the root, the eight
gates, the control region and ``clk_ring`` then toggle, and idle standard-cell
power must be at most 15% of the power at full load (all four channels
enabled). Both figures come from the workload run on the routed netlists,
with every net's activity from that run.

Resets
~~~~~~

``rst_dsp_n`` and ``rst_ring_n`` are asserted asynchronously and released
through a two-flop synchronizer in each domain and level. The registers that
drive a RAM's enables and addresses are cleared by a reset that is also
asserted through two flops, so that every bit of them clears on one edge and a
reset never lands in a RAM's sampling window.

==============  ==========  =================================================
reset           minimum     what it does alone
==============  ==========  =================================================
``rst_dsp_n``   160 ns      Every ``clk_dsp`` control register clears:
                (24         channels disabled, tags zero, calibration
                cycles of   idle, outputs 0 and not valid, all registers at
                clk_dsp)    their reset values. RAM contents stay. The ring
                            node answers every request with NOT_READY until
                            the ``clk_dsp`` side is out of reset, and a
                            request it had taken completes at most once. It
                            is answered OK only if it was performed, and
                            NOT_READY if it was not. A coefficient write
                            answered NOT_READY may have written some or all
                            of its words, so it is sent again.
``rst_ring_n``  160 ns      The ring side clears: ``ring_out_valid`` is 0, a
                (4 cycles   partly received frame is dropped and no response
                of          is owed. A request that the ``clk_dsp`` side had
                clk_ring)   taken completes once there, and its response is
                            lost. Registers keep their values.
==============  ==========  =================================================

A reset ends three edges after its pin rises: the ring node takes a frame whose
first byte arrives at the third ``clk_ring`` edge after ``rst_ring_n`` rises,
and the ``clk_dsp`` side leaves reset at the third ``clk_dsp`` edge after
``rst_dsp_n`` rises. The ring side sees that release through its own two-flop
synchronizer, so a request whose first byte arrives at the fourth ``clk_ring``
edge after that ``clk_dsp`` edge, or later, is served. An earlier request is
served or answered NOT_READY without effect. The minimum lengths cover the
synchronizers, the opening of the channel gates, the two-flop clear of the RAM
controls and the return of the crossing's request to 0 on both sides.

Modes
~~~~~

In ``func`` mode, ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1: a clock mux at each root selects ``clk_scan``, ``test_mode`` forces every
regional gate open, ``scan_en`` forces every leaf gate open, each reset mux
passes its pin straight to the domain, and every RAM's ``A_MEN`` is held low.

Scan
----

Full scan uses four chains in each partition and four at the top. Chains 4C to
4C+3 run through partition C, and chains 16 to 19 are the top's, with chain 19
holding the ``clk_ring`` domain. No chain crosses between clock trees or
levels, and none ends on a synchronizer's first stage. Leaf clock gates are the
kit's test-enabled gate, ``sg13g2_slgcp_1``.

Floorplan
---------

The floorplan follows the data flow. Samples enter each partition on its
south edge and leave on its north edge, and the strip above the partitions
carries the egress registers, the capture RAMs and the calibration units.

===========================  ==========================  =========================
item                         size                        notes
===========================  ==========================  =========================
partition ``iqc_channel``    646.56 x 1217.16 um         0.787 mm2, placed four times
die ``mwanza_iqc``           2702.88 x 1659.42 um        4.485 mm2, 1.63:1
channels between partitions  25.44 um                    limit 30 um
channel under the strip      40.32 um                    partition north pins
port band under partitions   11.34 um                    ADC input buffers
strip                        full width, 343.98 um       capture RAMs, calibration
===========================  ==========================  =========================

The partition's outline is derived in ``flow/iqc_channel/floorplan.tcl`` from
the synthesized cell area: the scan flops' extra area is added, then 15% for
the clock tree and repair, and the sum is taken at 62% of the core less the
RAMs and their halos. The tree and repair added about 8% rather than 15%, so
the placed cells fill 57.9% of that area (``runs/signoff_channel.rst``).

Utilization in this project means that count: standard cells, without fill
and decap, over the core less the RAMs. The floorplan check reads it on the
placed design before the clock tree, and takes off the RAMs' outlines and the
placement blockages beside them but not their halos, which the DEF does not
hold, so it reads about 0.6 points under the sizing count. It accepts 47% to
64%. The top end is the target and 2 points for the rounding of the outline to
rows and sites. The bottom end is the target less the whole 15-point allowance
for the tree and repair, which passes a placement without them (62/1.15, or
53.9%) from a synthesis up to 13% smaller than the one the outline was sized
on. The layout tool's own figure counts cells and RAMs over the whole core. On
release 2.1's partition the check reads 58.4% as placed and 59.9% routed, and
the layout tool 64.5% routed (``runs/slew_2_1.rst``).

The width is solved so that four partitions under the strip give the block a
1.67:1 outline (``flow/block.tcl``), but that solution takes the partition's
height as its core area over its width. The partition's own core margins, the
rounding to rows and the port band under the partitions are left out of it,
and they add about 35 um to the block's height, so the block came out at
1.63:1. The outline is frozen with the RTL, so it stays as built.

In each partition the two coefficient RAMs stand in the north-east corner
with their pins facing down, and a band of rows 75.6 um tall between them
holds the registers and tie cells at the upper RAM's pins. Its first 100 um
from the west, where every wire to those pins enters, is kept at 40% density.
A channel 24 um wide, free of cells, runs between the RAMs and the east edge,
so that wires between the rows in the gap and the logic under the lower RAM
can pass either end of it. The RAMs block Metal1 to Metal4, so every
north pin but the clock stands west of them: the sample outputs first, then
the control, scan and coefficient ports. The clock pin is in the middle of the
north edge and the ADC pins are spread along the south edge under the
ingress. Partition signals use Metal2 to Metal5. Its grid has TopMetal1 straps
(4 um at 50 um) with pins on TopMetal1, and Metal5 straps (2 um at 20 um)
across the RAMs' Metal4 supply pins. At both levels the vias from the Metal1
rails to the TopMetal1 straps are four cuts wide rather than the strap's ten,
which leaves the lower layers' tracks along each strap free for signals; four
cuts carry more than a rail may.

At the top each channel's two capture RAMs stand stacked over the east part of
its partition, so the partition's north pins face a free column of the strip.
The band under each pair and the gap between its RAMs, which the RAM pins face,
are 49.1 and 51.3 um tall, and the band over the pair, which no pin faces,
6.0 um, the RAM's halo and a routing band without rows.
The clock root and the eight regional gates sit in the free middle column with
the ``gate_ctrl`` registers fenced beside them, and ``ring_if`` and
``regfile`` stand at the west end next to their pins. Top signals use Metal2
to TopMetal1. TopMetal1 straps (pairs of 4 um at 56 um) bring the supply down
to the strip's rails, one pair up the middle of each channel between the
partitions; at that pitch no pair stands at the west end of a RAM pair, where
the wires into its bands enter. TopMetal2 carries the top's supply straps, 4 um wide at a 30 um
pitch, which join the partitions' TopMetal1 pins. No TopMetal2 line is wider
than 5 um, so the kit's TM2.bR spacing never applies, and ``checks/`` measures
that on the layout.

The static drop limit of 3% is shared as 1.5% in each level. Sign-off feeds
the top at both ends of every TopMetal2 strap and each partition where those
straps cross its TopMetal1 pins (``flow/power_sources.py``).

Clock trunk as built
--------------------

``clk_dsp`` enters in the middle of the north edge and runs to the root mux in
the strip's middle column. Each regional gate drives its own tree: the four
channel gates drive the partitions' clock pins, behind which each partition
has its own tree of 8-sink clusters, and the top's gates drive the strip's
registers and RAMs. ``clk_ring`` has its root mux beside the ``clk_dsp`` root.
In shift mode both trees run on ``clk_scan``, and the ``clk_ring`` tree is
delayed at its root only as far as its registers need to meet the mean arrival
of ``clk_scan`` there, so that the paths between the two trees hold.

The partition's clusters are driven by buf_2 cells aiming at 0.2 ns of slew at
the slow corner, about 0.11 ns at the typical corner, against the limit of
150 ps there. A buf_2 carries eight clock pins and their wire, and the flops'
clock-pin power does not rise with a slew up to 0.3 ns, so the tree draws half
of what buf_8 and buf_16 leaves drew for the same flops (``runs/power_2_1.rst``).
The strip keeps the tree builder's own leaves, because smaller ones moved the
block's mean clock arrival.

Every RAM's clock arrives ahead of the registers that take its read data. The
RAM's clock-to-output takes 5.1 to 5.5 ns of the 6.06 ns period at the slow
corner, so the read needs that lead, while the paths into the RAMs have time to
spare. The capture RAMs' clocks are built into the strip's tree 0.4 ns early.
In the partition, the coefficient RAMs' output registers take a buf_2 ahead of
their clock pins on each leaf net after the tree is built, which puts them 0.1
to 0.17 ns behind the RAM, because a RAM built in early made the builder delay
every other sink. The partition's port ``band_load`` reaches a RAM's address
within the half period that a port path gets, and the lead comes out of that.

Three budgets ride on the tree and are checked after the tree and after every
later stage that changes cells, and the stage fails when one is broken: each
RAM leads its output registers by at least 0.05 ns (partition) or 0.3 ns
(capture RAMs) at the slow corner; the partition's mean clock arrival stays
within 0.05 ns of release 2.0's at the slow corner, which cells at its clock
root hold; and the block's ports and the partitions' pins are budgeted from the
means that the tree gives (``reports/*.budgets``, ``flow/tree_budgets.tcl``).
The final timing lists each RAM's clock arrival against its output registers'
and the slack on both sides of it (``reports/6_final_func.rams``).

Layout flow
-----------

Repair in the partition keeps 10% of the kit's slew and load limits in hand.
At the top it keeps 60% and 70% (1.0 ns, and 90 fF on an x1 cell), at
placement and again on the global routes, because the top's control paths run
through small gates on long wires across the strip. Repair adds no x1 buffer
at either level. Setup repair aims at 0.05 ns in the partition (0.1 ns on the
tree) and at 0.1 ns at the top on the routes (0.15 ns on the placement and the
tree), which covers the difference between the flow's extraction and
sign-off's at the top. The half-period budgets of the partitions' input pins
are set once a stage has its wires' parasitics, at both ends: no signal may
reach a partition's input before the partition's mean clock arrival, nor later
than half a period after it, in both modes and at both corners. ``PLACE_VARIANT`` gives another
placement of the same netlist from a new seed of the global placer.

The partition's 10% rests on an estimate that did not hold. On release 2.1's routed layout 46 of
its nets and 80 of the top's have data edges over 1.0 ns at the slow corner, all of the
partition's behind x1 drivers, and its worst setup path passes an inv_1 with a 1.107 ns edge on
176 fF (``runs/slew_2_1.rst``). The next layout change will therefore hold 0.75 ns of data slew at
the slow corner in design repair at both levels, 30% of the kit's 2.507 ns. By the kit's slow
tables an x1 inverter stays within 0.75 ns up to about 120 fF and an x2 up to about 240 fF, so
repair must size or split every such net, and extraction adds about 10% to the placement's
estimate, which leaves the routed edges under about 0.85 ns. A trial repair on the routed
databases put that at 90 buffers in the partition and 129 at the top. Release 3.1's layouts
keep the old margins, and on them 48 of the partition's nets and 87 of the top's have edges over
1.0 ns. Every stage extracts with the kit's cut resistances, so our timer reads the top's worst
edges within 0.05 ns of sign-off (2.089 ns against 2.061 ns on the worst pin).

Spare cells and decoupling
--------------------------

Each level carries spare cells for fixes in metal after routing. They come in
clusters of ten: two NAND2, two NOR2, two inverters, a MUX2, an AO21, an OAI21
and a scan flop (``sg13g2_sdfrbpq_1``), which together can build any small
function of two or three inputs and one register. A grid of clusters over the
logic, at least 10 um from any macro, holds 1% of the level's logic cells: 27
clusters in each partition and 15 at the top. On top of the grid, the
register groups that a functional fix is most likely to touch get clusters of
their own, so that every register of the group has a spare within 100 um. In
the partition these are the output registers (one cluster) and the coefficient
control (five), and at the top the gate controller (one) and the ring port,
whose registers spread along the strip's west half (six). The
floorplan check holds every group to that reach.

The spares' inputs are tied, the flop's clock, data and scan inputs low and
its reset high, and the logic cells are kept from repair. The flop stays free,
because the tree builder stops on a flop that may not be touched, and it stands
on no scan chain. Spares are left out of the cell counts that are compared
with the planned size. Routed wires must leave every spare pin reachable, so
one via position on each free spare output keeps its Metal2 clear from the
last global route to the final stage, and ``make check-spares`` fails on any
spare pin without a clear via position in the routed database. A fix gives
spare cells new functions and reroutes only the touched nets
(``eco/README.rst``, ``make eco``).

Decap cells (``sg13g2_decap_8`` and ``_4``) fill the free sites within 40 um of
each level's clock root and in the three rows under every RAM's pins, where the
clock and the RAMs draw their largest currents. They go in before detailed
routing, because decap cells placed after routing break Metal1 spacing beside
some cells.

RTL freeze
----------

The RTL is frozen at commit 074f104, with ``IMAGE_TAPS`` of 2. The outlines
above, which 62% partition utilization gives, are fixed with it: the
partition is 646.56 x 1217.16 um (786,967 um2) and the die 2702.88 x
1659.42 um (4,485,213 um2). After the freeze an RTL change needs a reason from
a report, a review or a failing test.

Sizing
------

``IMAGE_TAPS`` is set in ``rtl/lib/iqc_config_pkg.sv``, which both levels and
the Makefile read. The plan sized the partition for 5 taps and 27,000 cells as
placed, and the rule was to take the tap count from 2 to 6 whose placed
partition comes nearest that count. The first synthesis (``runs/synth_first.rst``)
placed the partition at each of the two smallest counts:

==========  =================  =================
taps        synthesized cells  placed cells
==========  =================  =================
2           25,189             27,403
3           30,919             33,449
5           42,136             45,432
==========  =================  =================

Spare cells are not in these counts. Two taps is the nearest, so N is 2 and D is 0: the image branch has taps
``b_0`` and ``b_1``, the LMS updates ``b_0`` (word 1, bits 31:0), and words 2
and 3 are stored but unused. Each real multiplier costs about 1,000 cells
here, and a complex tap needs four of them, so a tap adds about 5,700 cells.

Deep-capture top
----------------

Release 3.0 adds the top ``mwanza_iqc_deep`` for arrays whose calibration tone
reaches the ADCs weaker. Its eight capture RAMs hold 512 samples per channel
and kind instead of 256, so each correlation averages twice as many samples
and its noise falls by 3 dB. It is built from the same RTL with the define
``MWANZA_IQC_DEEP``, which names the module ``mwanza_iqc_deep`` and sets
``CAPTURE_DEPTH`` to 512, and its file list takes the 512-word capture RAM
wrapper (``rtl/capture_512``) where the base's takes the 256-word one
(``rtl/capture_256``). Both wrappers are the module ``iqc_capture_ram`` with
the macro instance ``u_macro``, so the base's instance names and netlist do not
change. Both tops use the same partition layout as it stands.

Ports, clocks, modes, the 20 scan chains, the port budgets, the latency of 20
cycles in every channel and the band change of 7 cycles are the base's, and so
is every behaviour that this section does not name.

================================  ===============================  ===============================
item                              ``mwanza_iqc``                   ``mwanza_iqc_deep``
================================  ===============================  ===============================
capture RAM                       256 x 32, 416.64 x 118.78 um     512 x 32, 416.64 x 191.34 um
capture words per channel, kind   256                              512
capture RAM read                  one cycle                        two cycles
correlator stream                 one word a cycle                 one word every two cycles
``Dacc``, ``Iacc``                34 bits                          35 bits
results ``D``, ``I``              ``sat16(rnd(sum, 18))``          ``sat16(rnd(sum, 19))``
``tone_req`` falls at the end of  cycle T + 276 + D                cycle T + 532 + D
capture word address              8 bits (CAP_ADDR)                9 bits (CAP_ADDR_HI[0], CAP_ADDR)
capture RAM clock                 0.4 ns ahead of its registers    balanced with its registers
die                               2702.88 x 1659.42 um             2702.88 x 1803.06 um
================================  ===============================  ===============================

Two-cycle read
~~~~~~~~~~~~~~

The capture RAMs of the deep top are the kit's
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (0.0797 mm2). The kit's Liberty gives it
6.27 to 6.69 ns from clock to output at the slow corner, and up to 7.02 ns
with the 5% derate, which is longer than the period of either grade (6.667
and 6.06 ns). Read data therefore cannot be taken on the edge after the read
is issued, and every read of a capture RAM, by the correlator or by the ring,
takes two cycles:

========  ============================================================
edge      capture RAM
========  ============================================================
k         takes a read (``A_MEN`` high, read)
k+1       takes no access
k+2       its output register loads, at no other edge after the read
========  ============================================================

The output register's leaf gate opens on the read alone. In the base it also
opens while the reset is asserted, like every other gate, but here that would
load the register at k+1 with a moving output when a reset falls in the middle
of a read. The output registers have no reset and need no edge during one, so
in the deep top they are a further exception to the rule that every gate opens
in reset. A reset during a read drops that read. The register may still load
at k+2 after the reset, which does no harm because nothing takes the word.

The functional SDC gives the path from each capture RAM's clock pin to its
output registers a multicycle of 2 for setup (``set_multicycle_path``), with
the hold check kept at the launching edge. Hold is safe there, since the
kit's fast corner gives at least 1.86 ns from clock to output. An assertion in
``capture.sv``, in a generate branch that exists only at a depth of 512, checks
the rule on every capture RAM in every simulation, and it is the evidence for
that multicycle. The base's early clock for the capture RAMs is not used. Their
clocks are balanced with their output registers, so the address, data and
enable paths into the RAMs get the whole period, and the 0.3 ns lead under
`Clock trunk as built`_ is the base top's alone. Writes stay one per cycle
during a capture, because a write drives no output and the kit gives no cycle
time beyond the 0.4 ns minimum clock pulse.

Capture and correlation
~~~~~~~~~~~~~~~~~~~~~~~

The capture is the base's over 512 words. Raw word n is the ADC sample
applied n cycles after the ``tone_sync`` cycle T, and corrected word n is the
output that carries that sample, 20 + D cycles later, at the same address.
``tone_req`` falls on the edge that ends cycle T + 532 + D, one cycle after the
beamformer port carried the last corrected output (cycle T + 531 + D). At the
chosen N of 2 that is edge T + 532, so the front end holds the tone 256 cycles
longer than for the base. A masked channel whose 512 corrected words were not
all valid is skipped.

The correlator streams a channel's 512 corrected words at one word every two
cycles, as the two-cycle read allows, and the NCO advances at the same rate,
so that word n still meets the tone at phase ``n * TONE_INC``. The sums stay
exact and gain one bit:

===============================  =======================  =======================
quantity                         ``mwanza_iqc``           ``mwanza_iqc_deep``
===============================  =======================  =======================
product, per component           26 bits                  26 bits
``Dacc``, ``Iacc``, per word     two products             two products
``Dacc``, ``Iacc``, whole sum    34 bits, 256 words       35 bits, 512 words
results ``D``, ``I``             ``sat16(rnd(sum, 18))``  ``sat16(rnd(sum, 19))``
===============================  =======================  =======================

A product of a corrected sample (at most 8191) and the tone (at most 2047) is
under 2**24 in magnitude, so a word adds under 2**25 to each component, 256
words stay under 2**33 and 512 words under 2**34. Rounding by one more bit
keeps the results at the base's scale, the sum over N words divided by
``N * 2**10`` in both tops. The LMS update, its ``LMS_SHIFT`` and its scaling
of the image per run (about ``1 - A**2 / 2**(s+8)``) are therefore unchanged.
For example, a capture that holds the same 256 words twice gives exactly the
base's D and I, and the model checks this at both depths.

Calibration run
~~~~~~~~~~~~~~~

A run follows the base's steps, and only its length changes. After the capture
each channel that is not skipped takes a correlation of about 2 x 512 cycles
and its pipeline, and then the LMS read, update and write-back, which take the
base's cycles. With the coefficient port free, the run reaches these edges,
measured in simulation of both tops with N of 2,
where edge T + j is the edge that ends cycle T + j, as for ``tone_req``'s fall:

======================================================  ===============  ===============
event                                                   ``mwanza_iqc``   deep top
======================================================  ===============  ===============
``tone_req`` falls                                      T + 276 + D      T + 532 + D
CORR of the first channel that is not skipped changes   T + 539 + D      T + 1563 + D
the LMS raises its first write request                  T + 556 + D      T + 1580 + D
CAL_STATUS shows ``done``, one channel not skipped      T + 604 + D      T + 1628 + D
each further channel that is not skipped                326 more         1094 more
======================================================  ===============  ===============

The abort window for band writes is the base's, from edge T up to the edge
before W, the LMS's first write request, which is edge T + 1580 + D above. A
write that a masked channel's BAND register takes in that window aborts the
run, and one taken on edge W or later lets the run finish into the latched
band. If every masked channel is skipped, no write request is raised, and
the edge after ``tone_req`` falls takes the place of W. As in the base, ring
coefficient writes to a masked channel are refused with BUSY from capture
start to the end of the run, and so are ring reads of CAP_DATA while a run is
busy, so ring reads never meet the correlator's stream.

Capture address
~~~~~~~~~~~~~~~

The capture word address has nine bits. Bit 8 is bit 0 of CAP_ADDR_HI at
0x00E2, a register that only the deep top has. The base top leaves 0x00E2
unmapped and answers it ERROR, as in release 2.2. A CAP_DATA read at 0x00E4
reads the word at ``{CAP_ADDR_HI[0], CAP_ADDR}`` of the RAM that CAP_SEL names.
It follows the two-cycle rule, so it takes one cycle more inside the ``clk_dsp``
side than in the base, which changes no frame on the ring. The register is
listed in :doc:`interface`.

Floorplan of the deep top
~~~~~~~~~~~~~~~~~~~~~~~~~

The deep top keeps the base's arrangement. The four partitions stand in a row
on the port band at the base's places, each channel's two capture RAMs stand
stacked over the east part of its partition with their pins down, the root and
``gate_ctrl`` sit between the inner pairs, and ``ring_if`` and ``regfile`` stand
at the west end. Eight 512x32 RAMs side by side would need 3333.12 um of the
strip's 2702.88 um row, so the stacked pair sets the strip's height.

The RAM pins face the band under the pair and the gap between its RAMs, and
each of these must be at least 48.66 um tall, which the floorplan check holds.
The band over the pair faces no pins and needs only the RAM's 3.78 um halo.
The RAM origins snap to the 3.78 um rows. The lower RAM stands a whole number
of rows up from the strip's bottom edge, and the upper RAM on the first row at
least one band above the lower RAM's top. A 512x32 RAM is 50.62 rows tall, so
the gap comes out 1.44 um taller than the band under the pair, and the band
over the pair takes what is left:

==========================  ===========================  ===========================
item                        ``mwanza_iqc``               ``mwanza_iqc_deep``
==========================  ===========================  ===========================
two RAMs                    2 x 118.78 = 237.56 um       2 x 191.34 = 382.68 um
band under the pair         49.14 um (13 rows)           49.14 um (13 rows)
gap between the RAMs        51.32 um                     50.58 um
band over the pair          5.96 um                      5.22 um
strip                       343.98 um (91 rows)          487.62 um (129 rows)
die                         2702.88 x 1659.42 um         2702.88 x 1803.06 um
die area                    4.485 mm2, 1.63:1            4.873 mm2, 1.50:1
strip utilization           61.3%                        53.8% as placed
==========================  ===========================  ===========================

The floorplan takes the band over the pair as a setting, and the band under
the pair is half of the strip's height less the two RAMs and that setting,
rounded down to whole rows. The base's setting of 7.56 um would leave only 12 rows (45.36 um)
under the pair in the deep top's 129 rows, under the 48.66 um that the pins
need, and keeping 7.56 um over the pair with 13 rows under it takes 130 rows.
The deep top's setting is 5.22 um, the halo and 1.44 um more, which gives the
pin bands of the table in 129 rows.
The die is 38 rows (143.64 um) taller than the base's, at the same width.
The strip's cells no longer set its height, so its utilization falls to 53.8%
as placed, by the floorplan check's count.

The kit's LEF allows the RAM in R90 as well. Rotated, a pair stands side by
side over about 480 um of the partition's 646.56 um, with its Metal2 pins
facing sideways into a shared band, and the strip needs about 113 to 116 rows
(about 4.71 to 4.74 mm2, 1.55:1). Its pin access and the Metal5 straps over
the RAMs' Metal4 supply stripes then run the other way, so the two arrangements
are compared at global route, and the one that routes without overflow and
meets timing with less area is kept. The limits hold the stacked outline as a
ceiling on the die area (4,873,500 um2), which the rotated one would come
under. In the trial the rotated pairs needed 119 rows, not 113, since the
strip's cells then set its height (61.8% placed, against the check's ceiling
of 62%), which gives 4.771 mm2. At global route they left one RAM's address
pins 0.024 ns short of hold, where the stacked pairs met setup and hold with
no overflow, so the stacked pairs are kept (``runs/deep_floorplan_trial.rst``).

Neither arrangement reaches the 1.7:1 that the requirements ask for, which
the base comes near at 1.63:1. The deep top departs from it because eight
taller RAMs must fit over a row of partitions whose width and places are the
base's, and only the strip can grow. The die's width, the partitions' places,
the ADC pins and the x position of every north pin are the base's, so a chip
can take either top on the same bus positions. The north pins move up with the
edge, by 143.64 um for stacked pairs, and the west pins keep the base's
places.

Clock tree and data slew of the deep top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk is the base's. The root stands two rows under the north edge with
the eight regional gates beside it and the ``gate_ctrl`` registers beside the
gates. The partitions are 143.64 um further from the root, which we estimate
adds about 0.1 ns of insertion (about 4.1 ns in shift, against the 5.1 ns
limit), and the gate enables keep their two-gate limit with about 1.75 ns of
slack by the same estimate.

The deep top takes two changes that the base top does not:

* The strip's registers are balanced against each partition's mean clock
  arrival, the origin of the partition's port budgets, and not against its
  latest clock path. The block mean is the mean arrival of ``clk_dsp`` from the
  block's clock port at every flop and RAM of the flat block, partitions
  included, at the slow corner in func (the block row of the trunk report,
  2.423 ns on the base top). For the deep top it is 2.370 ns, and
  every stage from the clock tree on holds it within 0.05 ns of that figure and
  fails outside. The flow reads it with each partition's registers at the mean
  of the partition's timing view (1.362 ns from its pin). The trunk report
  times each partition's own tree in place, where its registers come about
  0.03 ns later, and reads 2.410 ns on the routed layout of
  ``runs/kit_cuts.rst``, inside the same window, which the report also
  holds. The root takes delay cells until the flow's reading is within
  0.02 ns of the figure.
* Design repair in the strip holds 0.75 ns of data slew at the slow corner.
  The deep top's functional SDC sets that limit (``set_max_transition``), so
  sign-off's electrical check holds it on sign-off's own extraction, pins
  driven from a partition's output pin included. ``make slew-report-deep``
  gives our timer's and sign-off's readings of the deep top's worst nets side
  by side.

The partition keeps its repair settings, so its own data slew is not held to
0.75 ns.

The deep top's limits are the base's, level for level and grade for grade,
with the die area above as a ceiling. Calibration is off at full load, so the
larger RAMs add no switching power there, and the goals of 143.8 mW (150 MHz)
and 158.4 mW (165 MHz) stand. The deep top has its own sign-off configurations
at both grades (``signoff/mwanza_iqc_deep.toml`` and
``signoff/mwanza_iqc_deep_165.toml``), its own flat timing with the partition,
trunk report and equivalence proof, and its hand-off views carry the cell name
``mwanza_iqc_deep``.
