First synthesis of both levels
==============================

RTL at e45ff7b, ``IMAGE_TAPS`` 5, slow corner, 8 threads, ``make synth-channel synth-top``.
Counts come from ``flow/count_cells.py`` on ``build/<level>/1_synth.v``. Logic cells leave out
buffers and tie cells; the top's count is its own cells, with the four partitions as black boxes.

=============  ======  ===========  =====  ===========  ==================  ============
level          cells   logic cells  flops  clock gates  cell area (um2)     plan
=============  ======  ===========  =====  ===========  ==================  ============
iqc_channel    42,136  41,099       3,243  21           532,962             27,000
mwanza_iqc     13,056  12,650       2,334  53           214,509             18,000
=============  ======  ===========  =====  ===========  ==================  ============

Synthesis reports the partition met with 0.16 ns to spare and the top with 0.01 ns, by its own
estimate of the layout::

    Note: [FLOW-040] 42138 cells, 3243 of them registers, area 631781.6; the clock of 6.67 ns is met with 0.16 ns to spare
    Note: [FLOW-040] 13068 cells, 2334 of them registers, area 611088.5; the clock of 6.67 ns is met with 0.01 ns to spare

Sizing
------

The partition is 56% over its estimate at 5 taps, so we synthesized it at every allowed tap count
and placed the two smallest, each in its own scratch folder (``build/flow-taps<N>``). Placed counts
are the components of the placed DEF, with the two RAMs and the repair buffers but before the
clock tree.

==========  ================  ==================  =====================
IMAGE_TAPS  synthesized cells placed components   partition outline (um)
==========  ================  ==================  =====================
2           25,189            27,403              650.40 x 1224.72
3           30,919            33,449              696.48 x 1338.12
4           36,457            not placed
5           42,136            45,432              778.56 x 1534.68
6           47,675            not placed
==========  ================  ==================  =====================

Two taps comes nearest 27,000 cells as placed, so that is the value the sizing rule picks. It has
to change in the Makefile and as the default of ``iqc_channel``'s parameter together, because the
top instantiates the partition without an override. Until then the flow runs at 5, and the
outlines follow the synthesized area, so the block is about 3231 x 1977 um instead of the planned
2955 x 1765 um.
