r19: release 1.3
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
b238062 with an empty build folder, from 23:08 on 2026-12-21 to 01:08 UTC
on 2026-12-22 (2 hours 0 minutes, 8 threads a tool). It built release 1.1
at both levels from its own RTL and scripts, checked 1.1's routed netlist
against ``doc/release_1.1.rst`` (``eco-start``), made the change of
release 1.2 on it and kept 1.1's column with the copies of 1.2, as in r17.
It then built the speed grade at both levels from its patched tree
(``grade-layout``, ``grade-column-layout``), ran the sign-off command's
release run on the four levels in turn, with the gate of the kept column
in front of its run, every own check of both products and both hand-offs.
A ``.ci/run`` of the same commit (below) ran beside it for ten
minutes of its first hour. Its summary, as printed at its end::

    layout                       PASS               89 s
    column-layout                PASS               18 s
    eco-start                    PASS                1 s
    eco                          PASS               68 s
    eco-gds                      PASS                6 s
    eco-views                    PASS               21 s
    eco-synth                    PASS               14 s
    eco-column-kept              PASS                7 s
    grade-layout                 PASS               95 s
    grade-column-layout          PASS               16 s
    signoff_txpc_eco             PASS              595 s  SIGNOFF PASS
    gate_txpc_column_kept        PASS                0 s
    signoff_txpc_column_kept     PASS              923 s  SIGNOFF PASS
    signoff_txpc_1250            PASS              559 s  SIGNOFF PASS
    signoff_txpc_column_1250     PASS              915 s  SIGNOFF PASS
    eco-check-reset-rtl          PASS                0 s
    eco-check-gates              PASS                3 s
    eco-mutants                  PASS                3 s
    eco-stall-sweep              PASS                1 s
    eco-check-reset-synth        PASS                0 s
    eco-check-reset-final        PASS                2 s
    eco-check-scan               PASS               44 s
    eco-check-slvt               PASS                3 s
    eco-check-clock              PASS               24 s
    eco-check-power              PASS              462 s
    eco-check-views              PASS              191 s
    eco-check-lef                PASS               45 s
    eco-check-handoff-sdc        PASS               29 s
    eco-mutant-proof             PASS                3 s
    eco-integration-figures      PASS               10 s
    eco-check-revision-metal     PASS               19 s
    eco-flat-timing              PASS               45 s
    eco-check-column-reset       PASS                5 s
    eco-check-column-scan        PASS              793 s
    eco-check-column-clock       PASS                4 s
    eco-column-abutment          PASS               15 s
    eco-check-spares             PASS                2 s
    eco-views-equal              PASS                1 s
    eco-pin-caps                 PASS                1 s
    eco-column-start             PASS                0 s
    eco-column-start-spoiled     PASS                1 s
    eco-signoff-gate-spoiled     PASS                1 s
    eco-column-ready             PASS                3 s
    grade-eco-check-reset-rtl    PASS                0 s
    grade-eco-check-gates        PASS                5 s
    grade-eco-stall-sweep        PASS                1 s
    grade-eco-mutants            PASS                4 s
    grade-check-reset-synth      PASS                0 s
    grade-check-reset-final      PASS                3 s
    grade-check-scan             PASS               56 s
    grade-check-slvt             PASS                3 s
    grade-check-clock            PASS               28 s
    grade-check-power            PASS              527 s
    grade-check-views            PASS              267 s
    grade-check-lef              PASS               49 s
    grade-check-spares           PASS                2 s
    grade-check-floorplan        PASS                6 s
    grade-check-handoff-sdc      PASS               33 s
    grade-integration-figures    PASS                9 s
    grade-check-revision-metal   PASS               19 s
    grade-mutant-proof           PASS                4 s
    grade-flat-timing            PASS               59 s
    grade-check-column-reset     PASS                7 s
    grade-check-column-scan      PASS              857 s
    grade-check-column-clock     PASS                6 s
    grade-column-abutment        PASS               17 s
    grade-views-equal            PASS                1 s
    grade-pin-caps               PASS                1 s
    grade-pin-caps-spoiled       PASS                2 s
    grade-equiv-release          PASS               65 s
    grade-equiv-release-spoiled  PASS              136 s
    grade-eco-stall-sweep-spoiled PASS                1 s
    grade-eco-stall-monitor-spoiled PASS                1 s
    handoff                      PASS                4 s
    74 passed, 0 failed

Every level gave SIGNOFF PASS as a release run, with the lock compared and
nothing pending::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_kept: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_1250: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The speed grade's record check compared the rebuilt figures with r18's
rows in ``runs/signoff.csv``, and its rebuilt check found the twelve
committed views of ``views/1250/`` equal to the rebuilt ones.

Release 1.2.2 rebuilt byte for byte
-----------------------------------

- ``eco-start`` found 1.1's routed netlist equal to the sum in
  ``doc/release_1.1.rst``, and the gate of the kept column found the
  column's netlist, DEF and parasitics equal to ``eco/column_start.sha256``.
- The hand-off of 1.2.2 (``build/txpc_eco/handoff``) has the same SHA-256
  sums as r17's in every file but the GDS. Its GDS differs only in the
  header date: ``strmcmp`` against r17's exits 0, as it does for the
  kept column's GDS.

Speed grade rebuilt
-------------------

The speed grade's synthesis netlist, routed netlist, DEF, SPEF and all
twelve views came out equal to r18's development build, byte for byte,
and its GDS and the column's GDS equal by ``strmcmp``. The figures are
therefore r18's: block setup +31.5 ps at SS and hold +12.5 ps at FF,
column +40.1 / +40.5 ps, flat timing +14.2 / +12.7 ps, column clock
291.2 / 57.8 ps, idle 3.07%, drop 0.84% / 0.70% in the block and 0.91% /
1.02% in the column. The hand-off of 1.3 is ``build/txpc_1250/handoff``,
whose sums stand in ``doc/release_1.3.rst``.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of b238062 ended "17 passed,
0 failed" in 594 s, with the speed grade's lock, design and bench items,
its flow through placement with the floorplan check, the equivalence of its
placed netlist and its early sign-off. On c19d53f it also passed, 17 of 17
in 574 s.

Not run: a second release run of 1.3 for repeatability (r18 and r19 are two
builds that agree), and the older releases' own release runs.
