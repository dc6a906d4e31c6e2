Run r34: release run of the mended releases
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
1940294 beside the project's lock, with an empty build folder, from 02:41
to 06:57 UTC on 2026-12-24 (4 h 16 min, 8 threads a tool). It built
release 1.1 from its own RTL and scripts, checked 1.1's routed netlist
against ``doc/release_1.1.rst`` (``eco-start``), made the change of 1.2.3
on it, kept 1.1's column, laid out 1.3.1, 1.4.1 and 1.5.1 at both levels,
ran the sign-off command's release run on the eight levels in turn, every
own check of the four products and the hand-offs. CI ran beside it at the
lowest priority.

Since r31, commit db362a3 recorded the three columns built again for the
mend, and commits c51a586 to d810011 added the held-access check (run
r32). The design files are those of b6816d5.

It ended "162 passed, 0 failed".

Sign-off
--------

All eight levels gave SIGNOFF PASS as release runs, with the lock and the
record compared and the pending list holding only release 1.1's rows::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_kept: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_1250: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    SIGNOFF PASS txpc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txpc_compact_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_compact_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  =======  ===============  ===============  =========  ========
level                          time     setup SS, ps     hold FF, ps      drop       power mW
=============================  =======  ===============  ===============  =========  ========
``txpc_eco``                   636 s    +49.0            +6.5             0.68%      59.6
``txpc_column_kept``           1046 s   +70.0            +39.5            0.91%      238.6
``txpc_1250``                  629 s    +49.3            +13.5            0.74%      67.0
``txpc_column_1250``           1056 s   +47.8            +40.2            1.03%      268.1
``txpc_compact``               636 s    +35.2            +12.4            0.60%      59.5
``txpc_column_compact``        971 s    +66.8            +42.3            1.09%      238.0
``txpc_compact_lp``            808 s    +34.9            +6.7             0.55%      55.4
``txpc_column_compact_lp``     1078 s   +85.6            +38.4            1.02%      221.9
=============================  =======  ===============  ===============  =========  ========

Figures are from the sign-off reports' figures (``report.json``). They
equal r31's at every level, and so the README's.

Rebuilds
--------

- ``final.v``, ``final.def`` and ``final.spef`` of all ten layouts (1.1's
  block and column, 1.2.3's block and kept column, and the six new
  layouts) equal r31's byte for byte, and so r30's.
- Every ``.txt``, ``.rpt`` and ``.csv`` file that the own checks wrote
  (183 files in the four check folders) equals r31's byte for byte.
- 1.5.1's hand-off equals r33's in every file but the GDS and the sign-off
  reports; the GDS is equal by ``strmcmp`` (exit 0, same size).
- The Liberty views and abstracts in the hand-offs equal the committed
  copies in ``views/``. The fast views carry the fast corner's delays
  (clock to ``out_valid`` of 1.5.1: 187.3 ps at FF, 246.4 at TT, 350.5 at
  SS, first table entry), since each corner's view is written in a session
  of its own.

Own checks and hand-offs
------------------------

The own checks of 1.2.3 (30: r31's 28 and ``eco-apb-reset-held`` with its
spoiled case), 1.3.1 (30), 1.4.1 (34) and 1.5.1 (44) all passed; their
spoiled cases failed as they must, and the FAIL lines of those cases in
the log are their expected output. The hand-off step gathered all four
hand-offs; their sums are in the release notes (``doc/release_1.2.3.rst``
to ``doc/release_1.5.1.rst``).

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 1940294, at the lowest
priority beside this run: 29 passed, 0 failed, in 1,221 s.
On a fresh clone of 8facbd4, which adds this record and the documents,
alone: 29 passed, 0 failed, in 1,290 s.

Not run
-------

The held-access bench runs on 1.2.3's tree alone in this run; run r35 ran
it on the other two trees outside the release run. Release 1.1's own level
is not signed off (its bench and gate-level rows stand in ``tb/pending``);
it is not a product.
