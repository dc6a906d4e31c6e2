r23: release 1.4
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
fac9e55 with an empty build folder, from 03:33 to 06:43 UTC on 2026-12-22
(3 hours 10 minutes, 8 threads a tool). It built release 1.1 at both levels from its
own RTL and scripts, checked 1.1's routed netlist against
``doc/release_1.1.rst`` (``eco-start``), made the change of release 1.2 on
it and kept 1.1's column with the copies of 1.2, as in r19. It then built
the speed grade and the compact derivative at both levels from the patched
tree (``grade-layout``, ``grade-column-layout``, ``compact-layout``,
``compact-column-layout``), ran the sign-off command's release run on the
six levels in turn, with the gate of the kept column in front of its run,
every own check of the three products and the three hand-offs. A
``.ci/run`` of the same commit ran beside it in its first 15 minutes
(below). Its summary, as printed at its end::

    layout                       PASS              120 s
    column-layout                PASS               18 s
    eco-start                    PASS                0 s
    eco                          PASS               77 s
    eco-gds                      PASS                8 s
    eco-views                    PASS               23 s
    eco-synth                    PASS               17 s
    eco-column-kept              PASS                9 s
    grade-layout                 PASS              108 s
    grade-column-layout          PASS               16 s
    compact-layout               PASS               88 s
    compact-column-layout        PASS               14 s
    signoff_txpc_eco             PASS              646 s  SIGNOFF PASS
    gate_txpc_column_kept        PASS                0 s
    signoff_txpc_column_kept     PASS             1013 s  SIGNOFF PASS
    signoff_txpc_1250            PASS              612 s  SIGNOFF PASS
    signoff_txpc_column_1250     PASS             1026 s  SIGNOFF PASS
    signoff_txpc_compact         PASS              632 s  SIGNOFF PASS
    signoff_txpc_column_compact  PASS              853 s  SIGNOFF PASS
    eco-check-reset-rtl          PASS                1 s
    eco-check-gates              PASS                3 s
    eco-mutants                  PASS                4 s
    eco-stall-sweep              PASS                1 s
    eco-check-reset-synth        PASS                0 s
    eco-check-reset-final        PASS                2 s
    eco-check-scan               PASS               59 s
    eco-check-slvt               PASS                3 s
    eco-check-clock              PASS               24 s
    eco-check-power              PASS              483 s
    eco-check-views              PASS              198 s
    eco-check-lef                PASS               45 s
    eco-check-handoff-sdc        PASS               30 s
    eco-mutant-proof             PASS                3 s
    eco-integration-figures      PASS               10 s
    eco-check-revision-metal     PASS               23 s
    eco-flat-timing              PASS               56 s
    eco-check-column-reset       PASS                6 s
    eco-check-column-scan        PASS              843 s
    eco-check-column-clock       PASS                6 s
    eco-column-abutment          PASS               20 s
    eco-check-spares             PASS                3 s
    eco-views-equal              PASS                1 s
    eco-pin-caps                 PASS                1 s
    eco-column-start             PASS                1 s
    eco-column-start-spoiled     PASS                0 s
    eco-signoff-gate-spoiled     PASS                1 s
    eco-column-ready             PASS                4 s
    grade-eco-check-reset-rtl    PASS                1 s
    grade-eco-check-gates        PASS                4 s
    grade-eco-stall-sweep        PASS                2 s
    grade-eco-mutants            PASS                4 s
    grade-check-reset-synth      PASS                1 s
    grade-check-reset-final      PASS                2 s
    grade-check-scan             PASS               68 s
    grade-check-slvt             PASS                4 s
    grade-check-clock            PASS               37 s
    grade-check-power            PASS              664 s
    grade-check-views            PASS              273 s
    grade-check-lef              PASS               55 s
    grade-check-spares           PASS                1 s
    grade-check-floorplan        PASS                6 s
    grade-check-handoff-sdc      PASS               35 s
    grade-integration-figures    PASS               10 s
    grade-check-revision-metal   PASS               24 s
    grade-mutant-proof           PASS                4 s
    grade-flat-timing            PASS               57 s
    grade-check-column-reset     PASS                6 s
    grade-check-column-scan      PASS              831 s
    grade-check-column-clock     PASS                5 s
    grade-column-abutment        PASS               15 s
    grade-views-equal            PASS                1 s
    grade-pin-caps               PASS                1 s
    grade-pin-caps-spoiled       PASS                1 s
    grade-equiv-release          PASS               66 s
    grade-equiv-release-spoiled  PASS              137 s
    grade-eco-stall-sweep-spoiled PASS                1 s
    grade-eco-stall-monitor-spoiled PASS                0 s
    compact-eco-check-reset-rtl  PASS                1 s
    compact-eco-check-gates      PASS                3 s
    compact-eco-stall-sweep      PASS                1 s
    compact-eco-mutants          PASS                4 s
    compact-check-reset-synth    PASS                1 s
    compact-check-reset-final    PASS                2 s
    compact-check-scan           PASS               56 s
    compact-check-slvt           PASS                2 s
    compact-check-clock          PASS               23 s
    compact-check-power          PASS              581 s
    compact-check-views          PASS              203 s
    compact-check-lef            PASS               51 s
    compact-check-handoff-sdc    PASS               36 s
    compact-integration-figures  PASS               11 s
    compact-check-revision-metal PASS               20 s
    compact-mutant-proof         PASS                3 s
    compact-check-spares         PASS                1 s
    compact-check-floorplan      PASS                7 s
    compact-flat-timing          PASS               62 s
    compact-check-column-reset   PASS                6 s
    compact-check-column-scan    PASS              848 s
    compact-check-column-clock   PASS                5 s
    compact-column-abutment      PASS               13 s
    compact-pin-order            PASS                0 s
    compact-pin-caps             PASS                0 s
    compact-check-density        PASS                1 s
    compact-pin-order-spoiled    PASS                2 s
    compact-pin-caps-spoiled     PASS                0 s
    compact-check-density-spoiled PASS                1 s
    compact-check-clock-spoiled  PASS               22 s
    compact-check-floorplan-spoiled PASS                6 s
    compact-check-spares-spoiled PASS                2 s
    compact-eco-stall-sweep-spoiled PASS                1 s
    compact-eco-stall-monitor-spoiled PASS                1 s
    handoff                      PASS                5 s
    112 passed, 0 failed

Every level gave SIGNOFF PASS as a release run, with the lock compared and
nothing pending::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_kept: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_1250: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's record checks compared the rebuilt figures with r22's
rows in ``runs/signoff.csv``, its rebuilt check found the twelve committed
views of ``views/compact/`` equal to the rebuilt ones, and the column's
``levels`` check found the block's run of the same GDS.

Rebuilds
--------

- Release 1.2.2. ``eco-start`` found 1.1's routed netlist equal to the sum
  in ``doc/release_1.1.rst``, and the gate of the kept column found the
  column's netlist, DEF and parasitics equal to
  ``eco/column_start.sha256``. The hand-off in ``build/txpc_eco/handoff``
  has the same SHA-256 sums as r19's in every file but the GDS, which
  ``strmcmp`` finds equal to r19's.
- Release 1.3. The hand-off in ``build/txpc_1250/handoff`` has the sums of
  ``doc/release_1.3.rst`` (r19) in every file but the GDS, which
  ``strmcmp`` finds equal to r19's.
- Release 1.4. The synthesis netlist, routed netlist, placed, routed and
  final DEFs, SPEF and the twelve views of ``txpc_compact``, and the
  netlists, DEF and SPEF of ``txpc_column_compact``, equal the
  development build of r21 and r22 byte for byte. Both GDS files differ
  only in their header date, and ``strmcmp`` finds them equal.
- Release 1.1's placed, legalized, globally routed and final DEFs, rebuilt
  here from an empty folder, equal those that r20 measured, so r20's
  figures of 1.1 hold for a rebuild.

The figures of the derivative are r22's: +41.4 ps setup at SS and +13.3 ps
hold at FF in the block, +65.8 and +44.9 ps in the column, drop 0.476% and
0.536% of 1.2% in a copy and 1.047% and 1.093% of 1.8% in the column,
59.39 and 237.74 mW, and in the own checks 230.0 ps and 50.5 ps of copy
insertion and skew, idle 3.02% and flat timing +36.9 ps and +13.6 ps for
every copy against the block alone.

The derivative's hand-off, ``build/txpc_compact/handoff``, has the sums
listed in ``doc/release_1.4.rst``.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of fac9e55 passed 22 of 22
steps in 15 min 11 s, at the lowest priority beside this run's first
quarter hour. On commit 64c8fb1, beside two sign-off runs, it took
25 min 42 s, above the aim of 20 minutes.

Not run
-------

- The DRC deck sampled windows, as in every sign-off run.
- The derivative's hop budget and scan-enable window are derived and were
  not simulated (``doc/integration.rst``).
