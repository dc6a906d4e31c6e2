r08: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 3d1bc02, with no build
folder. It rebuilt the block and the column to GDS, ran the sign-off
command on each level and then every own check. Its summary::

    layout                       PASS               77 s
    column-layout                PASS               15 s
    signoff_txpc                 PASS              695 s  SIGNOFF PASS
    signoff_txpc_column          PASS             1256 s  SIGNOFF PASS
    check-reset                  PASS                3 s
    check-scan                   PASS               77 s
    check-slvt                   PASS                5 s
    check-clock                  PASS               36 s
    check-power                  PASS              241 s
    check-views                  PASS              143 s
    check-floorplan              PASS                6 s
    flat-timing                  PASS               21 s
    check-column-reset           PASS                8 s
    check-column-scan            PASS              923 s
    check-column-clock           PASS                5 s
    15 passed, 0 failed

Both sign-off runs compared their figures with ``runs/signoff.csv`` and
passed the record check (29 checks passed at each level). The rebuilt
block and column DEFs and netlists were identical to those of r06 and r07,
so the flow repeats exactly at a pinned thread count. The whole target took
58.5 minutes on this machine.

In that commit the idle-power check still read the synthesized netlist
(0.80%); the next commit moved it to the final netlist with its SPEF
(1.89%), which was run as a target of its own on the same layout. The
spoiled variants of the own checks are not part of ``make signoff`` and
were run separately.
