Run r26: sign-off of the low-power revision
===========================================

Run r26 built release 1.5, the low-power revision of the compact
derivative, at both levels in the development build (``make lp-layout``
and ``make lp-column-layout`` on commit dcce103, files as in e2acf5a) and
ran the sign-off command on both with ``--record``::

    signoff run signoff/txpc_compact_lp.toml --record -j 8
    SIGNOFF PASS txpc_compact_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff run signoff/txpc_column_compact_lp.toml --record -j 8
    SIGNOFF PASS txpc_column_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The block's run took 11 min 21 s and the column's 14 min 58 s. These were
not release runs (``--release`` refuses ``--record``), and the lock was
compared (``lock`` 3 of 3 each). Every own check of the revision then ran
one after another (``make lp-...``, the list ``LP_SIGNOFF_CHECKS``).

Figures
-------

===========================================  =============  ===================
figure                                       1.4 (r22)      1.5 (r26)
===========================================  =============  ===================
setup at SS, block (sign-off)                +41.4 ps       +31.9 ps
hold at FF, block (sign-off)                 +13.3 ps       +12.0 ps
setup / hold, column (sign-off)              +65.8 / +44.9  +53.0 / +40.5 ps
flat timing, setup SS / hold FF              +35.7 / +13.6  +22.8 / +12.5 ps
hops, setup SS / hold FF (flat timing)       +351.3 / 77.7  +247.7 / +81.7 ps
cells (``cell_power_mw``, goal 29.42)        32.686 mW      28.820 mW
copy (``power_mw``, goal 56.12)              59.389 mW      55.523 mW
column (``power_mw``, goal 224.8)            237.74 mW      222.29 mW
idle against full-load cells (15%)           3.02%          3.05%
static drop, copy (1.2%)                     0.48 / 0.54%   0.50%
static drop, column (1.8%)                   1.05 / 1.09%   1.02%
copy's clock, insertion / skew (270 / 60)    230.0 / 50.5   240.5 / 57.5 ps
column's clock, insertion / skew (350 / 80)  295.3 / 58.8   305.7 / 65.6 ps
SRAM-input hold at FF                        +14.8 ps       +17.0 ps
Liberty against flat timing (10 ps)          0.51 ps        0.93 ps
SLVT share (35%)                             4.22%          3.69%
placed cells                                 47,412         43,026
global route overflow, first / final         1,814 / 0      3,036 / 0
===========================================  =============  ===================

The copy's goals hold with 0.60 mW to spare in cells and 0.60 mW in the
copy, the column's with 2.5 mW. The drop is a single figure in the
revision's report (``ir_drop_pct``, 3.50 mV at the worst node), where 1.4's
record gave the two rails. The hop figure of 1.4 is quoted from the release
notes, whose table named the worst hop over both modes; the revision's is
the worst ``hop_*_setup_slack_func_SS_ps`` of ``lp-flat-timing``, and the
two were not compared path by path.

Power by group
--------------

``make lp-power-breakdown`` reads the block's sign-off folder. Its groups
add up to sign-off's 55.523 mW exactly:

=============================  ======  ========  ======
group, mW                      1.2.2   1.4       1.5
=============================  ======  ========  ======
clock buffers and gates        6.843   6.847     5.735
register clock pins            10.763  10.771    8.468
register data and scan         5.808   5.807     5.538
logic                          9.485   9.261     9.079
SRAM views and fixed share     26.703  26.703    26.703
=============================  ======  ========  ======

1.2.2's column comes from its block rebuilt in this run (``make layout``
and ``make eco``) and sign-off's power check alone on it (``signoff run
signoff/txpc_eco.toml --only power``, 59.602 mW). The units are in
``doc/spec.rst`` (section Low-power revision).

The stage estimate (``make stage-power``) on the revision read 29.366 mW
of cells at the tree, 29.299 at global route and 29.080 at final, 1.9%,
1.7% and 0.9% above sign-off. Against 1.4's estimate at the tree (33.196)
it gives 3.83 mW less, and sign-off 3.87 mW less, so a choice made at the
tree would have been the same.

Congestion
----------

``make lp-congestion-map`` (``doc/txpc_compact_lp_congestion.png``) reads
the revision's global route: no gcell over capacity on any layer,
horizontal tracks 68.4% used and vertical 52.6% (1.4: 69.1% and 53.6%,
``doc/txpc_compact_congestion.png``). Sixteen gcells clear of the macros
are full in the horizontal direction, against two in 1.4: a column of
them against bank 1's west edge at x = 59.3 um from the south edge up to
y = 6.8 um, and two south of the store at x = 77.0 and 80.9 um. The first
routes overflowed 3,036 tracks against 1,814, and the router's passes
cleared them. Over the core the map is cooler than 1.4's, with fewer
gcells above 80%, and the channel west of bank 1 stays its hottest place.

Own checks
----------

All 40 passed: the RTL checks of the patched tree (reset, gate bench,
stall sweep, the ten mutants of 1.2's logic, all caught), reset on the
synthesized and final netlists, scan (128 bits through each chain), SLVT,
clock, power, views, LEF, hand-off SDC, integration figures, REVISION by
metal, mutant proof, spares, floorplan, flat timing, the column's reset,
scan, clock and abutment (921 meeting pairs), design sources, pin order,
pin capacitance, density after repair (64.0% of the free rows), the power
breakdown, ``lp-equiv`` and every spoiled case. ``lp-check-floorplan``
failed at first: it read a ``placed.def`` left from an earlier synthesis,
because the checks' sub-make takes the databases as they stand. With the
stale file removed it passed (design review D5).

Proofs
------

- ``make lp-equiv``: the placed netlist equal to the revision's RTL
  (eqcheck exit 0, registers not paired, scan held off).
- Sign-off's ``rtl``: passed with the 102 dropped constant registers under
  ``[[retimed]]``; 427 of 29,605 compare points rest on 20,000 random
  cycles. Without the list it failed on those 102 registers (first run).
- ``make lp-equiv-grade``: the placed netlist against release 1.3's tree
  ended INCONCLUSIVE (exit 2) after 1,200 s: 7,866 registers without a
  partner and no relation found. A second try from reset
  (``mode: reset``, both resets held 6 cycles, 1,500 s) and a third with
  the two designs' unset registers coupled (``unset_registers: coupled``)
  ended INCONCLUSIVE too, the search out of budget with no relation
  found. The patch is therefore covered by the benches on the patched tree
  (sign-off's bench 16 of 16, gate simulation 24 of 24, coverage) and by
  the design review's cycle trace, not by a proof against 1.3.

Rebuild and skew trial
----------------------

A fresh clone of e2acf5a with an empty build folder rebuilt both levels
(``make lp-layout lp-column-layout``): the block's ``final.v`` and
``final.spef``, all twelve committed views and the column's ``final.v``
and ``final.spef`` came out byte-equal to this run's.

Trial E9 set the tree's skew bound to 25 ps in place of 40 ps for the
copy's skew (57.5 of 60 ps, design review R-L2). The layout came out
identical, power and clock figures included: the tree builder's own skew
already lies under 25 ps, and the check's spread runs from the spare
registers on the tree's root (183.0 ps) to the leaves behind the read
registers' gates (240.5 ps), which the bound does not reach.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of e2acf5a ended 26
passed, 2 failed: the revision's sign-off items found no patched tree,
because CI built none before them. With ``lp-tree`` ahead of them and
mutants and coverage added to the revision's block (08c2a0b) it ended 29
passed, 0 failed, in 17 min 40 s beside two layout jobs.

Not run
-------

The release run of eight levels and the rebuilds of 1.2.2, 1.3 and 1.4 in
it; a second seed of the revision's layout; a change of the tree's
structure for the copy's skew.
