Release 1.2: symmetric output clamp
===================================

Release 1.2 changes one function of the channel partition. The beamformer conjugates a channel's
output by negating its Q component, and the code -8192 has no 14-bit negation, so both output
components now stay within -8191 to +8191 (``out = sat14s(rnd(W, 16))``). Every other output, the
raw capture path, the latency and the band-change timing are those of release 1.1.

The change is a metal-only ECO on release 1.1's routed partition. Bit 0 of each output register
now takes ``r[0] | (r[13] & ~|r[12:1])`` of its result register ``r``, which turns -8192 into
-8191 and leaves every other code as it is. 27 spare cells of four spare clusters carry it
(``iqc_channel.tcl`` names each one and its function). The cells, their places, the fill and
the base layers stay as they are, and the new wires use Metal1 to Metal4, so Metal5 and TopMetal1
keep release 1.1's wiring and grid. The top's own layout is release 1.1's. It is timed on the ECO
partition's views, and its GDS takes the ECO partition's GDS.

How it is built
---------------

``make flow`` still builds release 1.1. The targets of ``eco/eco.mk`` build release 1.2 on it:

============================  ======================================================================
target                        result
============================  ======================================================================
``eco-src``                   release 1.1's sources with ``patches/*.patch`` applied, in
                              ``build/eco/src`` (RTL, reference model, cases, testbench)
``eco-synth``                 synthesis of the patched RTL at both levels, for sign-off's comparison
``eco-partition``             the ECO on ``build/iqc_channel/final.odb`` (``flow/eco_metal.tcl``),
                              its timing, GDS and views, in ``build/iqc_channel_eco``
``eco-block``                 the top's timing on the ECO views and its merged GDS, in
                              ``build/mwanza_iqc_eco``
``eco-channel-equivalence``   the proof of the ECO netlist against the patched RTL
``eco-checks``                the project's own checks on the ECO layout (``eco-checks-antenna``
                              runs the stricter antenna deck)
``eco-sim``                   the patched testbench, every run
============================  ======================================================================

``signoff/iqc_channel_eco.toml`` and ``signoff/mwanza_iqc_eco.toml`` sign off the two levels,
with release 1.1's routed partition as the start of their ``[frozen]`` comparison. ``make
signoff`` signs off both releases.
