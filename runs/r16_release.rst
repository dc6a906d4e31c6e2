r16: release 1.2.1
==================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
2c14825 with an empty build folder, from 18:48 to 20:08 UTC on 2026-12-21
(80 minutes, 8 threads a tool). It built release 1.1 at both levels from
its own RTL and scripts, checked 1.1's routed block netlist against
``doc/release_1.1.rst`` (``eco-start``), made the change of release 1.2 on
it, built its views and the resynthesized patched netlist, checked 1.1's
column against ``eco/column_start.sha256`` and kept it with the copies of
1.2 (``eco-column-kept``), ran the sign-off command's release runs on the
changed block and that column, every own check and the hand-off. Its
summary, as printed at its end (``build/signoff_steps/closing.txt`` holds
the count)::

    layout                       PASS              141 s
    column-layout                PASS               23 s
    eco-start                    PASS                0 s
    eco                          PASS               94 s
    eco-gds                      PASS               12 s
    eco-views                    PASS               34 s
    eco-synth                    PASS               21 s
    eco-column-kept              PASS                9 s
    signoff_txpc_eco             PASS              835 s  SIGNOFF PASS
    signoff_txpc_column_kept     FAIL (exit 1)    1319 s  SIGNOFF FAIL
    eco-check-reset-rtl          PASS                1 s
    eco-check-gates              PASS                5 s
    eco-mutants                  PASS                5 s
    eco-stall-sweep              PASS                1 s
    eco-check-reset-synth        PASS                1 s
    eco-check-reset-final        PASS                2 s
    eco-check-scan               PASS               64 s
    eco-check-slvt               PASS                4 s
    eco-check-clock              PASS               33 s
    eco-check-power              PASS              703 s
    eco-check-views              PASS              249 s
    eco-check-lef                PASS               62 s
    eco-check-handoff-sdc        PASS               41 s
    eco-mutant-proof             PASS                4 s
    eco-integration-figures      PASS               16 s
    eco-check-revision-metal     PASS               27 s
    eco-flat-timing              PASS               74 s
    eco-check-column-reset       PASS                7 s
    eco-check-column-scan        PASS              945 s
    eco-check-column-clock       PASS                7 s
    eco-column-abutment          PASS               23 s
    eco-check-spares             PASS                4 s
    eco-views-equal              PASS                1 s
    eco-pin-caps                 PASS                1 s
    eco-column-start             PASS                0 s
    eco-column-ready             PASS                4 s
    handoff                      FAIL (exit 2)       2 s
    35 passed, 2 failed

The block's release run passed, with the lock compared, ``frozen`` 17 of
17, ``goals`` 16 of 16 with 0 cells added, removed, resized and moved,
``rebuilt`` 12 of 12 and ``record`` 21 of 21::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults

The column's release run failed on the check that stands in
``signoff/pending`` with a ``tool:`` reason, since ``--release`` fails any
open item. Every other check passed, ``levels`` found the block's passing
run and ``record`` found the 15 figures of ``runs/signoff.csv``::

    ERROR frozen       0 of 1 items passed, 2 s
    ERROR goals        0 of 5 items passed, 0 s
    SIGNOFF FAIL txpc_column_kept (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

``frozen`` stops with "frozen.start is the final layout itself", because
the column of the release is 1.1's byte for byte, and gives no figure, so
the five zero-change goals fail with it (``runs/r15_kept_column.rst``).
``eco-column-start`` stands in and passed: the column's netlist and DEF
equal 1.1's sums.

That reading was corrected in release 1.2.2 (``doc/release_1.2.2.rst``,
run r17): the refusal was sign-off working as intended, since a frozen
frame judges a change and the column has none, and the three ``tool:``
rows were withdrawn with the column's ``[frozen]`` table. The run's
outcome stands as recorded here. The hand-off then refused, as it must without SIGNOFF
PASS at both levels::

    FAIL txpc_column_kept: the verdict is SIGNOFF FAIL, not SIGNOFF PASS

Rebuilt files
-------------

The block's ``final.v``, ``final.spef``, ``final.def``, Liberty, LEF, SDC,
pin-order file and spare list equal those of r14 (release 1.2) and of the
development run r15 by SHA-256, and the column's ``final.v``, ``final.def``
and ``final.spef`` in ``build/txpc_column_kept`` equal 1.1's column of r12
and r14. The figures equal r15's: block setup +49.0 ps at SS and hold
+7.3 ps at FF, column +69.9 / +39.5 ps, column drop 0.91%, column mutants
28 of 30 and 20 of 20, flat timing +43.6 / +10.6 ps with every copy equal to
the block alone, column clock 294.9 / 57.3 ps, and the ``out_k_ready``
paths +102.3 ps setup at SS and +48.6 ps hold at FF (``eco-column-ready``).

CI
--

``.ci/run`` in a fresh clone of 2c14825 with an empty HOME ended "11
passed, 0 failed" in 9 minutes 40 seconds, with the capture-edge sweep and
its two spoiled runs in its ``eco_gates`` step.

Not run
-------

The older releases' own release runs (r10, r12, r14) were not repeated.
