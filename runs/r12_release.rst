r12: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
87291c6 with an empty build folder, from 10:58 to 12:17 UTC on
2026-12-21 (79 minutes, 8 threads a tool). It rebuilt the block and the
column to GDS, ran the sign-off command's release runs on both levels, every
own check and the hand-off. An earlier start of the same run was cut off by
a machine stop after both sign-off runs had passed; nothing of it is used
here, and the whole target was run again from an empty build folder. Its
summary (``build/signoff_steps/steps.txt``)::

    layout                       PASS              132 s
    column-layout                PASS               24 s
    signoff_txpc                 PASS              805 s  SIGNOFF PASS
    signoff_txpc_column          PASS             1411 s  SIGNOFF PASS
    check-reset                  PASS                3 s
    check-scan                   PASS               71 s
    check-slvt                   PASS                5 s
    check-clock                  PASS               35 s
    check-power                  PASS              690 s
    check-views                  PASS              281 s
    check-lef                    PASS               75 s
    check-spares                 PASS                3 s
    check-floorplan              PASS               10 s
    flat-timing                  PASS               84 s
    check-column-reset           PASS                8 s
    check-column-scan            PASS             1083 s
    check-column-clock           PASS                6 s
    check-handoff-sdc            PASS               44 s
    check-gates                  PASS                7 s
    mutant-proof                 PASS                4 s
    integration-figures          PASS               16 s
    check-revision-metal         PASS               34 s
    column-abutment              PASS               27 s
    handoff                      PASS                2 s
    24 passed, 0 failed

Both release runs ended with SIGNOFF PASS and nothing pending::

    SIGNOFF PASS txpc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

In the block's run the lock check compared both locked files, ``rebuilt``
found the 12 committed views (LEF, Liberty at three corners, pin order,
spare list and hand-off SDC) equal to the ones just built, ``goals`` passed
8 of 8, and ``record`` found the 21 main figures equal to
``runs/signoff.csv``, which holds those of r11. The column's ``record``
found its 15 figures equal too. The layout is therefore the one settled in
r11; the DEFs and netlists of r11 were not kept, so they were not compared
file by file.

The layout step took 132 s for the whole block flow: the per-stage times in
``build/txpc/stage_times.txt`` are those the layout and synthesis tools
reported for this run (synthesis 17 s, detailed routing 10 s).

======================================  ===================================
figure                                  r12
======================================  ===================================
block setup at SS / hold at FF          +49.0 / +7.4 ps (sign-off)
column setup at SS / hold at FF         +69.9 / +39.5 ps (sign-off)
flat timing, worst setup SS / hold FF   +43.6 / +10.6 ps across the
                                        column; the block alone and every
                                        copy +45.0 / +10.6 ps (flat-timing)
block power / column power              59.6 / 238.6 mW (sign-off)
synthesized cells / placed cells        42,868 / 48,016, 47,536 without the
                                        480 spares (sign-off, check-spares)
clock, block / column                   226.4 / 48.6 ps, 294.9 / 57.3 ps
                                        (check-clock, check-column-clock)
SLVT share, idle power                  5.75%, 3.12% (check-slvt,
                                        check-power)
views against flat timing               0.85 ps worst (check-views)
spare reach, worst kind                 19.79 um, NAND2 (check-spares)
worst SE transition at SS               104.3 ps (integration-figures)
======================================  ===================================

The spoiled variants of the own checks are not part of ``make signoff``;
they were run on the r11 layout (``doc/checks.rst``), and ``make ci`` runs
those of the gate bench and the mutant proof. The hand-off's SHA-256 sums
are in ``doc/release_1.1.rst``.
