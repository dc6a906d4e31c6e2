r28: release 1.5
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
2d2a004 beside the project's lock, with an empty build folder, from 00:33
to 04:05 UTC on 2026-12-23 (3 hours 31 minutes, 8 threads a tool). It
built release 1.1 from its own RTL and scripts, checked 1.1's routed
netlist against ``doc/release_1.1.rst`` (``eco-start``), made the change of
release 1.2 on it and kept 1.1's column with the copies of 1.2. It then
built the speed grade, the compact derivative and the low-power revision
at both levels from the patched trees, ran the sign-off command's release
run on the eight levels in turn, with the gate of the kept column in front
of its run, every own check of the four products and the four hand-offs.
It ended "156 passed, 0 failed".

=================================  ======  =======  ==================================
steps                              result  time     sign-off
=================================  ======  =======  ==================================
14 layout and change steps         PASS    546 s
``signoff_txpc_eco``               PASS    567 s    SIGNOFF PASS, 31 passed
``gate_txpc_column_kept``          PASS    0 s
``signoff_txpc_column_kept``       PASS    938 s    SIGNOFF PASS, 29 passed
``signoff_txpc_1250``              PASS    564 s    SIGNOFF PASS, 30 passed
``signoff_txpc_column_1250``       PASS    943 s    SIGNOFF PASS, 29 passed
``signoff_txpc_compact``           PASS    555 s    SIGNOFF PASS, 30 passed
``signoff_txpc_column_compact``    PASS    822 s    SIGNOFF PASS, 30 passed
``signoff_txpc_compact_lp``        PASS    606 s    SIGNOFF PASS, 30 passed
``signoff_txpc_column_compact_lp`` PASS    784 s    SIGNOFF PASS, 30 passed
28 own checks of 1.2.2             PASS    1,517 s
30 own checks of 1.3               PASS    1,690 s
34 own checks of 1.4               PASS    1,585 s
40 own checks of 1.5               PASS    1,574 s
``handoff`` (four hand-offs)       PASS    6 s
=================================  ======  =======  ==================================

Every level gave SIGNOFF PASS as a release run, with the lock compared and
nothing pending::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_kept: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_1250: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txpc_compact_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_compact_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The spoiled cases among the own checks failed as they must; their FAIL
lines in the log are those cases' expected output. The longest own checks
were the four columns' scan shift (588 to 691 s).

Rebuilds
--------

Each hand-off was compared with the SHA-256 table of its release notes.
The GDS carries its date of writing, so it was compared by ``strmcmp``
with a GDS of the same product built elsewhere: for 1.2.2 and 1.3, fresh
builds at their own release commits (3edc65f with ``make layout eco
eco-gds``, 3 min; b238062 with ``make grade-layout``, 2 min); for 1.4,
the development build whose routed outputs equalled r22's; for 1.5,
r27's hand-off, equal to r26's. Each pair has the same size and differs
only in the date fields of its records (1,518 to 2,120 bytes).
``strmcmp`` of 1.4's GDS against 1.5's fails, as it must.

=======  ====================================  ==========================================
release  files equal to the release notes      GDS
=======  ====================================  ==========================================
1.2.2    14 of 14 (all but the GDS and the     equal by ``strmcmp`` to a build at 3edc65f
         five sign-off reports of r17)
1.3      14 of 14 (all but the GDS)            equal by ``strmcmp`` to a build at b238062
1.4      14 of 14 (all but the GDS)            equal by ``strmcmp`` to the development
                                               build
1.5      14 of 14, all listed                  equal by ``strmcmp`` to r27's
=======  ====================================  ==========================================

The sign-off reports in 1.2.2's hand-off hold the date and folder of
their run, so they differ from r17's sums, as they did in r19 and r23.
Their slack and drop figures equal the README's for 1.2.2 (+49.0 and
+7.3 ps in the block, +69.9 and +39.5 ps in the column). ``eco-start`` found 1.1's routed netlist equal
to the sum in ``doc/release_1.1.rst``. The gate of the kept column found
the column's netlist, DEF and parasitics equal to
``eco/column_start.sha256``. The block netlists, DEFs and SPEF and all
twelve views of 1.4 and 1.5, and the netlists, DEF and SPEF of 1.5's
column, equal the development build byte for byte (46 files of 1.4's
block, 49 of 1.5's block and 10 of 1.5's column).

The figures of 1.5 are r26's: +31.9 ps setup at SS and +12.0 ps hold at
FF in the block, +53.0 and +40.5 ps in the column, drop 0.50% of 1.2% and
1.02% of 1.8%, cells 28.82 mW, copy 55.52 mW and column 222.29 mW.

CI
--

``.ci/run`` with an empty HOME passed 29 of 29 steps on a fresh clone of
2d2a004 in 16 min 56 s alone (previous session). On a fresh clone of
859a3b4, which adds the unit proofs of r29 and their CI step, it passed
29 of 29 in 16 min 54 s at the lowest priority beside this run. On a
fresh clone of 62a257c, which adds this record, it passed 29 of 29 in
18 min 33 s alone; the revision's proof step now takes 75 s.

Not run
-------

- The DRC deck sampled windows, as in every sign-off run.
- ``lp-equiv-units`` and ``lp-skid-reads`` came after the release commit
  and are not among this run's own checks; r29 ran them.
- 1.4's column had no earlier build on this machine to compare with. Its
  sign-off compared its figures with r22's row in ``runs/signoff.csv``
  (``record``).
