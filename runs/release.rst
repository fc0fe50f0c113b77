Releases
========

Release 1.1
-----------

Release 1.1 is commit 5148cf5 and the layout that ``make`` builds from it. The sign-off runs below
ran on 91e0aaa and 75972cd; the two commits after those move the router's option for routing on
the layers' own tracks from the global-route stage into ``tools/``, and ``make flow`` at 5148cf5
rebuilt both routed DEFs equal byte for byte to those signed off. It replaces release 1.0
(344c04e): the RTL, the outlines, the block's pins and its supply straps are the same, and the
layout inside changed so that global routing ends without overflow (``route_overflow.rst``).

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at both levels, with ``--out build/signoff-release/LEVEL``, on the
layout that ``make gds-channel views gds-top`` built at 91e0aaa. The commits after it change no
layout stage but a comment in the top's settings, and the rebuild after that change gave DEFs and
GDS files equal byte for byte to those signed off. The top's configuration takes the partition's
power from the partition's run (33.6 mW)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 23 of 23 at each level),
which the runs with ``--record`` on the same layout wrote. Sign-off notes that a release of over
10,000 cells runs the kit's DRC deck without its extra rules and without the density check. The
project's own checks passed on the same layout (``make checks``: scan shift, reset outputs, trunk,
TopMetal2 spacing, flat timing), and so did the stricter antenna deck (10.3 minutes, no marker).
``make handoff`` collected 32 files, and the views check passed within 0.006 ns of flat timing.

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.376              +0.159
hold slack, fast (ns)          +0.054              +0.073
shift hold, fast (ns)          +0.054              +0.098
power at full load, typ (mW)   33.6                140.9
static drop (% of supply)      0.101               0.269
placed cells                   27,956              19,933
global route overflow          0                   0
mutants, all / control         26/30, 19/20        29/30, 17/20
=============================  ==================  ==================

CI
~~

``.ci/run`` in a fresh clone of 75972cd, with ``build`` a link to an empty folder, an empty home
folder and six threads, passed 10 of 10 steps in 10.0 minutes (599 s), the route check on both
levels' final global routes included. At 5148cf5 it passed 10 of 10 again, on eight threads, in
8.1 minutes (486 s).

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of 75972cd, with ``build`` a link to an empty folder and an
empty home folder, on eight threads. It rebuilt both levels from the RTL to GDS, ran ``signoff
run`` at both levels, the project's own checks and the stricter antenna deck, and ended with exit 0
after 33.4 minutes (2,003 s)::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    scan shift: PASS
    reset outputs: PASS
    trunk: PASS
    TopMetal2 spacing: PASS
    flat timing: PASS
    Antenna (strict deck): PASS

``lock`` had nothing to compare in a clone outside the project's working folder, and CI runs it;
``record`` passed at both levels. Both routed DEFs of the clean run equal, byte for byte, those of
the release sign-off above, and its figures are the same: setup +0.376 and +0.159 ns, hold +0.054
and +0.073 ns, static drop 0.101 and 0.269%, full load 33.6 and 140.9 mW. The antenna deck ran
10.5 minutes and found no marker.

Release 1.0
-----------

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run --release`` ran at both levels, with ``--out build/signoff-release/LEVEL``, on the
layout that ``make gds-channel views gds-top`` built at beb4277. No later commit changes a layout
stage: they add scripts, documents, the hand-off's resolved constraints and a CI step, and the top's
configuration takes the partition's power from the partition's last run (34.4 mW)::

    SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 23 of 23 at each level).
Sign-off notes that a release of over 10,000 cells runs the kit's DRC deck without its extra
rules and without the density check. The project's own checks passed on the same layout
(``make checks``: scan shift, reset outputs, trunk, TopMetal2 spacing, flat timing) and so did the
stricter antenna deck (12.9 minutes, no marker).

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.166              +0.190
hold slack, fast (ns)          +0.080              +0.074
shift hold, fast (ns)          +0.080              +0.087
power at full load, typ (mW)   34.4                144.0
static drop (% of supply)      0.050               0.275
placed cells                   28,085              19,729
mutants, all / control         26/30, 19/20        29/30, 17/20
=============================  ==================  ==================

Clean checkout
~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of 344c04e, the commit released as 1.0, with ``build`` a
link to an empty folder. It rebuilt both levels from the RTL to GDS, ran ``signoff run`` at both
levels, the project's own checks and the stricter antenna deck, and ended with exit 0 after 34.1
minutes (2,046 s)::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    scan shift: PASS
    reset outputs: PASS
    trunk: PASS
    TopMetal2 spacing: PASS
    flat timing: PASS
    Antenna (strict deck): PASS

``lock`` had nothing to compare in a clone outside the project's working folder, and CI runs it.
Both routed DEFs of the clean run equal, byte for byte, those of the release sign-off above, and
the clean run's figures are the same: setup +0.166 and +0.190 ns, hold +0.080 and +0.074 ns, full
load 34.4 and 144.0 mW, static drop 0.050 and 0.275%.
