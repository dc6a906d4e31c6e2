r17: release 1.2.2
==================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
3edc65f with an empty build folder, from 20:45 to 21:40 UTC on 2026-12-21
(54 minutes 31 seconds, 8 threads a tool, at most 8.2 GB resident). It
built release 1.1 at both levels from its own RTL and scripts, checked
1.1's routed block netlist against ``doc/release_1.1.rst`` (``eco-start``),
made the change of release 1.2 on it, built its views and the resynthesized
patched netlist, copied 1.1's column with the copies of 1.2
(``eco-column-kept``), ran the sign-off command's release run on the changed
block, then the gate of the column (``eco-column-start``), the release run
on the column, every own check and the hand-off. Its summary, as printed at
its end (``build/signoff_steps/closing.txt`` holds the count)::

    layout                       PASS               87 s
    column-layout                PASS               14 s
    eco-start                    PASS                1 s
    eco                          PASS               61 s
    eco-gds                      PASS                7 s
    eco-views                    PASS               21 s
    eco-synth                    PASS               14 s
    eco-column-kept              PASS                5 s
    signoff_txpc_eco             PASS              562 s  SIGNOFF PASS
    gate_txpc_column_kept        PASS                1 s
    signoff_txpc_column_kept     PASS              926 s  SIGNOFF PASS
    eco-check-reset-rtl          PASS                0 s
    eco-check-gates              PASS                3 s
    eco-mutants                  PASS                4 s
    eco-stall-sweep              PASS                0 s
    eco-check-reset-synth        PASS                1 s
    eco-check-reset-final        PASS                2 s
    eco-check-scan               PASS               41 s
    eco-check-slvt               PASS                3 s
    eco-check-clock              PASS               25 s
    eco-check-power              PASS              461 s
    eco-check-views              PASS              177 s
    eco-check-lef                PASS               46 s
    eco-check-handoff-sdc        PASS               32 s
    eco-mutant-proof             PASS                3 s
    eco-integration-figures      PASS               10 s
    eco-check-revision-metal     PASS               17 s
    eco-flat-timing              PASS               43 s
    eco-check-column-reset       PASS                5 s
    eco-check-column-scan        PASS              673 s
    eco-check-column-clock       PASS                4 s
    eco-column-abutment          PASS               12 s
    eco-check-spares             PASS                2 s
    eco-views-equal              PASS                1 s
    eco-pin-caps                 PASS                1 s
    eco-column-start             PASS                1 s
    eco-column-start-spoiled     PASS                0 s
    eco-signoff-gate-spoiled     PASS                1 s
    eco-column-ready             PASS                2 s
    handoff                      PASS                2 s
    40 passed, 0 failed

Both release runs passed with the lock compared and nothing in
``signoff/pending``::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_kept: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

In the block's run ``lock`` passed 1 of 1, ``frozen`` 17 of 17, ``goals`` 16
of 16 with 0 cells added, removed, resized and moved, ``rebuilt`` 12 of 12
and ``record`` 21 of 21. In the column's run ``lock`` passed 1 of 1,
``levels`` found the block's passing run, ``record`` passed 15 of 15, and
``frozen`` and ``goals`` were not applicable ("the configuration freezes
nothing", "no [[goal]] has a bound"), since the column's configuration has
no frozen frame from this release on.

The gate ran just before the column's sign-off::

    build/txpc_column/final.v: OK
    build/txpc_column/final.def: OK
    build/txpc_column/final.spef: OK
    build/txpc_column_kept/final.v: OK
    build/txpc_column_kept/final.def: OK
    build/txpc_column_kept/final.spef: OK
    PASS the rebuilt column and the copies that sign-off reads are release 1.1's column

Both spoiled runs of the column's start failed as they must, among the own
checks::

    FAIL build/checks/eco/column_spoiled.def is not release 1.1's column
    FAIL gate eco-column-start of txpc_column_kept: the run stops, and the sign-off of txpc_column_kept is not run
    PASS make signoff stopped at the gate and ran no sign-off of txpc_column_kept

Figures
-------

Equal to r16's: block setup +49.0 ps at SS and hold +7.3 ps at FF, 48,016
placed cells, drop 0.68%, power 59.6 mW, mutants 28 of 30 and 18 of 20,
lines and branches 100% (sign-off, ``txpc_eco``); column setup +69.9 ps at SS
and hold +39.5 ps at FF, drop 0.91%, power 238.6 mW, mutants 28 of 30 and 20
of 20 (sign-off, ``txpc_column_kept``); flat timing +43.6 ps setup at SS and
+10.6 ps hold at FF with every copy +45.0 ps as the block alone
(``eco-flat-timing``); column clock 294.9 / 57.3 ps
(``eco-check-column-clock``); idle power 3.12% (``eco-check-power``); views
within 0.85 ps (``eco-check-views``); ``out_k_ready`` paths +102.3 ps setup
at SS and +48.6 ps hold at FF with the block of 1.2 (``eco-column-ready``).

Hand-off
--------

``make eco-handoff`` gathered ``build/txpc_eco/handoff``. The netlist,
SPEF, Liberty at SS, TT and FF, the six SDCs and the spare list equal
those of release 1.2's hand-off (r14) by SHA-256, and the LEF and
pin-order file those of release 1.1. The GDS differs from r14's only in
the date of its writing: ``strmcmp`` of the two ended with exit 0, and so
did the same comparison of the column's GDS with r16's. The sums are in
``doc/release_1.2.2.rst``.

CI
--

``.ci/run`` in a fresh clone of 3edc65f with an empty HOME ran beside the
release run, from 20:45 to 20:52 UTC, and ended "11 passed, 0 failed" in
388 seconds.

Not run
-------

The older releases' own release runs (r10, r12, r14, r16) were not
repeated.
