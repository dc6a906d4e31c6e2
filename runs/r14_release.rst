r14: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
6ce1ef5 with an empty build folder, from 15:25 to 16:49 UTC on 2026-12-21
(84 minutes, 8 threads a tool). It built release 1.1 at both levels from
its own RTL and scripts, checked that 1.1's routed netlist is the one in
``doc/release_1.1.rst`` (``eco-start``), made the change of release 1.2 on
it, built the views, the resynthesized patched netlist and the column of
1.2, ran the sign-off command's release runs on both levels of 1.2, every
own check on the change and the hand-off. Its summary
(``build/signoff_steps/steps.txt``)::

    layout                       PASS              149 s
    column-layout                PASS               22 s
    eco-start                    PASS                1 s
    eco                          PASS               85 s
    eco-gds                      PASS                9 s
    eco-views                    PASS               30 s
    eco-synth                    PASS               17 s
    eco-column-layout            PASS               23 s
    signoff_txpc_eco             PASS              866 s  SIGNOFF PASS
    signoff_txpc_column_eco      PASS             1465 s  SIGNOFF PASS
    eco-check-reset-rtl          PASS                0 s
    eco-check-gates              PASS                9 s
    eco-mutants                  PASS                7 s
    eco-check-reset-synth        PASS                1 s
    eco-check-reset-final        PASS                5 s
    eco-check-scan               PASS               70 s
    eco-check-slvt               PASS                5 s
    eco-check-clock              PASS               39 s
    eco-check-power              PASS              689 s
    eco-check-views              PASS              269 s
    eco-check-lef                PASS               62 s
    eco-check-handoff-sdc        PASS               40 s
    eco-mutant-proof             PASS                3 s
    eco-integration-figures      PASS               13 s
    eco-check-revision-metal     PASS               26 s
    eco-flat-timing              PASS               63 s
    eco-check-column-reset       PASS               11 s
    eco-check-column-scan        PASS             1012 s
    eco-check-column-clock       PASS                7 s
    eco-column-abutment          PASS               21 s
    eco-check-spares             PASS                3 s
    eco-views-equal              PASS                1 s
    eco-pin-caps                 PASS                1 s
    handoff                      PASS                2 s
    34 passed, 0 failed

Both release runs ended with SIGNOFF PASS and nothing pending::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_eco: 30 passed; not applicable: antenna, rebuilt, goals, faults

In the block's run the lock check compared both locked files, ``frozen``
passed 17 of 17 items (ports, placement, base layers, clock tree, pins, pin
order, outline, and V4 to M9 unchanged from 1.1's routed DEF), ``goals``
passed 16 of 16 with 0 cells added, removed, resized and moved, ``rebuilt``
found the 12 views of ``views/eco/`` equal to the ones just built, and
``record`` found the 21 main figures equal to ``runs/signoff.csv``, which
holds those of r13. The column's ``frozen`` passed 15 of 15, its ``levels``
check found the block's passing run, and its ``record`` 15 of 15.

The netlist, SPEF and DEF of the changed block and the DEF of the 1.2
column are bit for bit those of r13 (SHA-256 of ``final.v``
``1ebc3601...``, ``final.spef`` ``cd3289b2...``). The eco step took 85 s,
the plan, the edit with its incremental route and 1.1's final stage
together.

The figures are those of r13 (``runs/r13_eco.rst``), which the release
notes set beside 1.1's (``doc/release_1.2.rst``): block setup +49.0 ps at
SS and hold +7.3 ps at FF (7.345), column +69.9 / +39.5 ps, flat timing
+43.6 / +10.6 ps with every copy equal to the block alone, clock 226.5 /
48.6 ps in the block and 294.9 / 57.3 ps across the column, SLVT 5.75%,
idle power 3.12%, views within 0.85 ps, ten of ten mutants of the new logic
caught, REVISION 0x0102 moved to 0xFEFD by metal in the revision check.

The spoiled variants of the own checks are not part of ``make signoff``.
Those of release 1.2 (``eco-mutants-spoiled``, ``eco-pin-caps-spoiled``)
failed as they must in r13 and in CI. ``.ci/run`` in a fresh clone of
6ce1ef5 with an empty HOME ended "11 passed, 0 failed" in 9 min 47 s.
