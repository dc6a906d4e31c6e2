Run r27: release-mode sign-off of the low-power revision alone
==============================================================

Run r27 ran the release flow of ``make signoff`` on release 1.5's two
levels alone, to find what a release run would trip on before the run of
all eight levels. It is not that release run. In a fresh clone of commit
0cf18e7 beside the project's lock, with an empty build folder, from 22:57
to 23:47 UTC (50 min 13 s, 8 threads a tool), ``scripts/signoff.sh`` took
the revision's lists of ``make signoff``::

    SIGNOFF_BUILDS="lp-layout lp-column-layout"
    SIGNOFF_LEVELS="txpc_compact_lp txpc_column_compact_lp"
    SIGNOFF_CHECKS=<the 40 of LP_SIGNOFF_CHECKS> SIGNOFF_HANDOFF=lp-handoff
    SIGNOFF_FLAGS=--release

It ended "45 passed, 0 failed":

=================================  ======  =======  ======================
step                               result  time     sign-off
=================================  ======  =======  ======================
lp-layout                          PASS    80 s
lp-column-layout                   PASS    15 s
signoff_txpc_compact_lp            PASS    662 s    SIGNOFF PASS, 30 passed
signoff_txpc_column_compact_lp     PASS    870 s    SIGNOFF PASS, 30 passed
40 own checks                      PASS    1,376 s
handoff                            PASS    1 s
=================================  ======  =======  ======================

Both sign-off runs were release runs with the lock compared (``lock`` 3 of
3) and the figures compared with ``runs/signoff.csv`` (``record``). The
longest own checks were the column's scan shift (507 s) and the idle power
check (402 s). ``lp-handoff`` gathered the hand-off, and every file in it
but the GDS has the SHA-256 sum that ``doc/release_1.5.rst`` lists from
r26. The GDS, which carries its date of writing, equals r26's by
``strmcmp``.

Not run: releases 1.2.2, 1.3 and 1.4 in the same run, and so their
rebuilds from this commit. The release run of all eight levels remains
to be made.
