Run r33: release-mode sign-off of 1.5.1 alone
=============================================

The release run r31 failed 1.5.1's column on sign-off's record check
alone, and commit db362a3 recorded the new figures of the three columns
that the mend built again. Run r33 then ran the release flow of ``make
signoff`` on 1.5.1's two levels alone, as r27 did for 1.5, in a fresh clone
of db362a3 beside the project's lock with an empty build folder, from
00:23 to 01:17 UTC (54 min, 8 threads a tool, beside r31's own checks).
``scripts/signoff.sh`` took the revision's lists::

    SIGNOFF_BUILDS="lp-layout lp-column-layout"
    SIGNOFF_LEVELS="txpc_compact_lp txpc_column_compact_lp"
    SIGNOFF_CHECKS=<the 44 of LP_SIGNOFF_CHECKS> SIGNOFF_HANDOFF=lp-handoff
    SIGNOFF_FLAGS=--release

It ended "49 passed, 0 failed":

=================================  ======  =======  ======================
step                               result  time     sign-off
=================================  ======  =======  ======================
lp-layout, lp-column-layout        PASS
signoff_txpc_compact_lp            PASS    730 s    SIGNOFF PASS, 30 passed
signoff_txpc_column_compact_lp     PASS    824 s    SIGNOFF PASS, 30 passed
44 own checks                      PASS
handoff                            PASS    2 s
=================================  ======  =======  ======================

Both sign-off runs were release runs with the lock and the record
compared. The column gave setup +85.6 ps and hold +38.4 ps, drop 1.02% and
221.9 mW; the block's figures are r30's. It is not the release run of the
eight levels, so 1.5.1 is not signed off by it.
