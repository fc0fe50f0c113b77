Antennas by the stricter deck
=============================

Sign-off's antenna check reads the technology LEF's rules, and of a partition it sees what the
partition's abstract states. The kit's own KLayout deck credits a diode anywhere on a net, even one
that only a higher metal joins, so it passes most faults on nets that cross into a partition. The
project's check ``checks/antenna.py`` (``make checks-antenna``, run by ``make signoff``) makes a
stricter copy of the kit's deck at run time, in which a diode counts only for the layers etched
after it joins, and runs it on the top's GDS with the four partitions merged in. It fails on a
ratio over 220 and on any report it cannot read, and it refuses its hand-made case
(``make checks-antenna-bad``: 300 um of Metal2 at 464.6, and a diode bridged in on Metal2 at
310.1).

A ratio up to 220 may stand on a net that has a diode somewhere: the kit's deck holds such a net to
the diode's own limit, so a strict reading over 200 is over the project's margin rather than over
the kit's rule. A net without a diode fails at 200, as in the kit's deck.

On the layout of 1b42c8e
------------------------

The deck found no marker on the top (11.9 minutes) or on the partition alone (5.8 minutes). Runs
of throwaway copies with the limits lowered showed how close it came: the highest strict reading
on a net into a partition was 107.5 (``coef_rdata[0]`` of partition 3 into a repeater), and the
highest anywhere 197.9 on a net inside the top. The partition's abstract does carry antenna values
on its 119 input pins (gate area and the metal of the stub inside), contrary to the flow's comment
of the time, so sign-off's check does see these nets.

Tracing each of the 472 pin diodes in that GDS found 42 that no longer guarded their pin. Hold
repair ran after the diodes were placed and put a buffer between the diode and the partition pin
(18 ``adc_i``, 21 ``adc_q``, 3 ``scan_in``), which left the diode on the net in front of the
buffer. Another 22 joined their pin only through Metal5, since the nearest row is about 30 um from
a partition's north pins. All of these nets still read under 50.

Fix
---

``flow/block_diodes.tcl`` now keeps every net into a partition from repair once its diode is in,
so hold buffers go in front of the net instead (the ADC ports' buffers take them). Nets that a
partition drives stay open to repair, because a buffer in front of a load leaves the diode on the
partition's net and guards the load with its own output. Hold at the top held: +0.074 ns in func
and +0.087 ns in shift at sign-off. A first try that also kept the driven nets from repair left the
egress registers' hold at +0.029 ns, and was dropped.

On the release layout
---------------------

::

    /var/cache/mwanza-iqc/build/mwanza_iqc/final.gds, cell mwanza_iqc: 2862336 GatPoly shapes, deck ran 12.9 min, threads 4
    no markers in any rule
    Antenna (strict deck): PASS

On the layout without global-route overflow (91e0aaa)
------------------------------------------------------

``make checks-antenna`` on the top's GDS of 91e0aaa::

    /var/cache/mwanza-iqc/build/mwanza_iqc/final.gds, cell mwanza_iqc: 2859580 GatPoly shapes, deck ran 10.3 min, threads 4
    no markers in any rule
    Antenna (strict deck): PASS

Not done
--------

The 22 Metal5 bridges were left: the rows over the channel are too far from the pins for a lower
join, and every such net reads under 60. A diode inside the partition at each input pin would
guard the stub whatever the top does, and was not added.
