r10: release 1.0
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
6775900, next to the locked limits and with an empty build folder. It
rebuilt the block and the column to GDS, ran the sign-off command's release
runs on both levels, every own check and the hand-off. Its summary::

    layout                       PASS              118 s
    column-layout                PASS               22 s
    signoff_txpc                 PASS              858 s  SIGNOFF PASS
    signoff_txpc_column          PASS             1316 s  SIGNOFF PASS
    check-reset                  PASS                3 s
    check-scan                   PASS               55 s
    check-slvt                   PASS                4 s
    check-clock                  PASS               31 s
    check-power                  PASS              697 s
    check-views                  PASS              256 s
    check-lef                    PASS               80 s
    check-floorplan              PASS                8 s
    flat-timing                  PASS               69 s
    check-column-reset           PASS                7 s
    check-column-scan            PASS              816 s
    check-column-clock           PASS                5 s
    check-handoff-sdc            PASS               39 s
    check-gates                  PASS                9 s
    mutant-proof                 PASS                6 s
    integration-figures          PASS               17 s
    handoff                      PASS                2 s
    21 passed, 0 failed

Both release runs ended with SIGNOFF PASS and nothing pending::

    SIGNOFF PASS txpc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

In the block's run the lock check compared both locked files, ``rebuilt``
found the 11 committed views equal to the ones just built, ``goals`` found
the die area (19,965.4 um2) and the frozen width and height, and ``record``
found the 21 main figures equal to ``runs/signoff.csv``.

The rebuilt block and column DEFs, netlists and SPEF files are identical to
those of r09. The block's GDS differs from r09's only in the date records of
its header; KLayout's layout comparison finds the two equal.

======================================  ===================================
figure                                  r10
======================================  ===================================
block setup at SS / hold at FF          +25.9 / +8.3 ps (sign-off)
column setup at SS / hold at FF         +73.9 / +32.5 ps (sign-off)
flat timing, worst setup SS / hold FF   +20.3 / +9.9 ps, every copy equal
                                        to the block alone (flat-timing)
block drop / column drop                0.72% / 0.81% VDD, 0.91% VSS
                                        (sign-off)
power, block workload / column          59.3 / 237.6 mW (sign-off)
mutants caught, block                   28 of 30 and 18 of 20 (sign-off)
clock, block / column                   227.7 / 48.2 ps, 296.0 / 57.0 ps
                                        (check-clock, check-column-clock)
SLVT share, idle power                  4.33%, 1.89% (check-slvt,
                                        check-power)
views against flat timing               0.57 ps worst (check-views)
======================================  ===================================

The whole target took 73 minutes. ``check-power`` took 697 s against 241 s
in r08, with nothing else running; its result is the same. The spoiled
variants of the own checks are not part of ``make signoff``; ``make ci``
runs those of the gate bench and the mutant proof, and the others were run
as separate targets in r09.
