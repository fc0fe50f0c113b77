Integration notes
=================

Mwanza-IQC is delivered as one hardened block. Its ports are listed in
:doc:`interface`, and this page covers what the chip around it must provide and
how software brings it up.

Clocks and resets
-----------------

``clk_dsp`` must come from the front end's sample-clock divider at 150 MHz,
in phase with the ADC data, because the ADC inputs are timed against it with a
2.4 ns input delay. ``clk_ring`` runs at up to 25 MHz and has no phase relation
to ``clk_dsp``. ``clk_scan`` is used only with ``test_mode`` high.

Both resets are active low and may be asserted at any time. Each must stay low
for at least 160 ns. They may be released in any order, and the ring node
answers NOT_READY until the ``clk_dsp`` side is out of reset.

Bring-up
--------

After reset every channel is disabled and its outputs are 0 with
``bfC_valid`` low. A typical sequence over the ring is:

1. Write the coefficient sets of every band that will be used, four words per
   band, through COEF_DATA, COEF_ADDR and COEF_CMD. This works with the
   channels disabled.
2. Write CH_BAND, and CH_CTRL with the DC settings and the enable bit.
3. Outputs become valid once the enable reload has swapped the set in and
   the filter history has refilled, a few cycles later.

A band change is a write of CH_BAND. The new set is in use from the seventh
``clk_dsp`` cycle after the register is written, at a sample boundary.

Calibration
-----------

Software sets TONE_INC to the tone's frequency (the phase step per sample, in
units of 2**-16 of a cycle), LMS_SHIFT to the step size, and starts a run with
CAL_CTRL. The block asks for the tone with ``tone_req`` and needs ``tone_ack``
high and a ``tone_sync`` pulse at the tone's phase zero. The run updates the
centre image tap of each masked channel's current band and reports the result
in CAL_STATUS and the CORR registers. A channel whose output was not valid
through the capture is skipped and flagged. Repeating the run moves the tap
closer to its optimum, and the convergence bound on LMS_SHIFT is given in
:doc:`spec`.

Test
----

With ``test_mode`` and ``scan_en`` high the block shifts on ``clk_scan``
through 20 chains, ``scan_in[j]`` to ``scan_out[j]``. Every clock gate is
forced open, the resets pass straight from the pins, and no RAM is enabled, so
the RAM contents survive a scan test. In functional operation both test inputs
must be tied low.
