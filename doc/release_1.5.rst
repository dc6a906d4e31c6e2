Release 1.5
===========

Release 1.5 of ``txpc`` is a low-power revision of the compact derivative
of release 1.4. It has the function, register map, ``clk``-domain cycle
counts at the ports, REVISION ``0x0102``, clock (888.9 ps at SS, 0.63 V,
100 C), outline (181.44 x 90.72 um), pins, abstract and column frame
(193.536 x 375.84 um) of release 1.4, and its cells draw 11.8% less power
on the workload. The levels are ``txpc_compact_lp`` and
``txpc_column_compact_lp``. A chip takes it in place of 1.4 with the
changes that the integration notes list (``doc/integration.rst``, section
Release 1.5).

The plan is the subsection "Low-power revision" of ``doc/spec.rst``, and
its review is "Review of release 1.5" in ``doc/design_review.rst`` (P1 to
P8, R-L1 to R-L8, D5). The figures come from these runs:

- r24 (``runs/r24_power_1.4.rst``) measured release 1.4 rebuilt.
- r25 (``runs/r25_lowpower_trials.rst``) laid out each means and measured
  it with sign-off's own power check.
- r26 (``runs/r26_lowpower_signoff.rst``) built the revision at both
  levels in the development build and gave SIGNOFF PASS on both with
  ``--record``, with every own check passing.
- r27 (``runs/r27_lowpower_preflight.rst``) ran the release flow on the
  revision's two levels alone in a fresh clone of 0cf18e7: SIGNOFF PASS
  with ``--release`` on both, with the lock and the record compared, every
  own check passing and the hand-off gathered, equal to r26's.
- r28 (``runs/r28_release.rst``) is the release run. ``make signoff
  SIGNOFF_FLAGS=--release`` in a fresh clone of the release commit
  2d2a004 with an empty build folder ended "156 passed, 0 failed" in
  3 h 31 min: SIGNOFF PASS with ``--release`` on all eight levels of
  releases 1.2.2, 1.3, 1.4 and 1.5, every own check of the four products
  and the four hand-offs. 1.5's hand-off has the sums below, and those of
  1.2.2, 1.3 and 1.4 equal their release notes (GDS by ``strmcmp``).

Commits after 2d2a004 add proofs and records only. r29
(``runs/r29_unit_proof.rst``) proved the two changed modules equal to
1.3's and added ``lp-equiv-units`` and ``lp-skid-reads`` to the
revision's own checks and to CI.

.. image:: txpc_compact_lp_layout.png
   :width: 600

The picture (``make lp-picture``) is now the routed block of release 1.5.1
(run r30), with 1.5's floorplan and macro places and the same colours as
1.4's. Release 1.5's own picture of run r26 is the file at commit 2d2a004.

Power
-----

Sign-off's power at TT on the locked workload window, in mW:

===========================  ======  ======  ===========  ======
figure                       1.4     1.5     change       goal
===========================  ======  ======  ===========  ======
``clock_power_mw``           6.847   5.735   -1.112
``sequential_power_mw``      16.578  14.006  -2.572
``combinational_power_mw``   9.261   9.079   -0.182
``cell_power_mw``            32.686  28.820  -3.866       29.42
``macro_power_mw``           26.703  26.703  0
``power_mw``, copy           59.389  55.523  -3.866       56.12
``power_mw``, column         237.74  222.29  -15.45       224.8
===========================  ======  ======  ===========  ======

The register clock pins fell from 10.771 to 8.468 mW, the data and scan
side of the registers from 5.807 to 5.538 mW, and the tree with its gates
from 6.847 to 5.735 mW. By unit the FIR lost 1.82 mW, the interpolator
1.01, the rotator 0.32, the input and skid buffers' cells 0.36 and 0.31;
the units' table with 1.2.2 beside it is in ``doc/spec.rst``. The SRAM
figures rest on typical-only views and the fixed 1.8 mW each, so they are
estimates, as in 1.4.

What changed and why
--------------------

- **Synthesis** (``tools/synth_power.tcl``). Release 1.4 kept every
  register by name, constants included, so 896 registers with a tied data
  pin and 587 that load only sums of such registers were clocked on every
  cycle. The revision drops registers that can load only a constant: 1,483
  fewer, 8,952 in all, worth 3.04 mW of cells in trial E1. 102 of them
  have no partner for sign-off's rtl check and stand under
  ``[[retimed]]`` in ``signoff/txpc_compact_lp.toml``.
- **Clock tree** (``lowpower/settings.tcl``). LVT buffers in place of
  SLVT, 0.34 mW in trial E3, for 21 ps more insertion.
- **RTL** (``lowpower/rtl.patch``). The four banks' read registers and the
  skid buffer's read word load only when a read returns, so their clocks
  are gated: 0.18 mW in trial E8. The breakdown of 1.4 showed 320 such
  bits clocked on every cycle without a change.
- **Scan chain ends** (``lowpower/settings.tcl``). The chain ends are kept
  off registers that load unreset words after reset, which the bench's
  four-state run saw as an unknown ``n_scan_out``.
- **Column constraints** (``constraints/txpc_column_compact_lp_*.sdc``).
  The virtual clocks take the revision's measured mean arrivals, 8.3 ps
  later at SS than 1.4's.
- **Records.** The global route stage writes the overflow measured on the
  router's grid, and ``make congestion-map`` draws the usage by gcell
  (``doc/txpc_compact_congestion.png`` for 1.4,
  ``doc/txpc_compact_lp_congestion.png`` for 1.5). ``make
  power-breakdown`` and ``make stage-power`` split and estimate the power.

Tried and left out, each in r25: power recovery on slack (0.02 mW), RVT
tree buffers (279 ps of insertion), clock gates held at ICGx1 (+3.6 mW),
a slower slew aim at the leaves (0.02 mW), synthesis weighted by the
workload's power (stopped at the scan stitch), and clock gates on the
SRAMs (the cells bind on their own, design review P1 and P8).

Timing, clock, density and drop
-------------------------------

====================================================  ===============  ===============
figure (limit)                                        1.4 (r22)        1.5 (r26)
====================================================  ===============  ===============
setup at SS, block, sign-off (0)                      +41.4 ps         +31.9 ps
hold at FF, block, sign-off (0)                       +13.3 ps         +12.0 ps
setup / hold, column, sign-off (0)                    +65.8 / +44.9    +53.0 / +40.5
flat timing, setup SS / hold FF (0)                   +35.7 / +13.6    +22.8 / +12.5
copy's clock insertion / skew (270 / 60 ps)           230.0 / 50.5     240.5 / 57.5
column's clock insertion / skew (350 / 80 ps)         295.3 / 58.8     305.7 / 65.6
SRAM-input hold at FF                                 +14.8 ps         +17.0 ps
static drop, copy (1.2%)                              0.48 / 0.54%     0.50%
static drop, column (1.8%)                            1.05 / 1.09%     1.02%
idle against full-load cells (15%)                    3.02%            3.05%
SLVT share of cells (35%)                             4.22%            3.69%
placed cells                                          47,412           43,026
placed cells over free rows after repair (74%)        71.5%            64.0%
global route overflow, first routes / final           1,814 / 0        3,036 / 0
Liberty against flat timing (10 ps)                   0.51 ps          0.93 ps
====================================================  ===============  ===============

The block's tightest ``clk`` path is still a CORDIC stage adder. The
copy's latest register sits behind one of the read registers' new gates
(``u_input_buffer.bank_read[1][39]``, 240.5 ps) and its earliest is a
spare register (183.0 ps).

Abstract and pins
-----------------

The revision's ``txpc_pins.csv`` and ``txpc.lef`` are byte-equal to
release 1.4's (``views/compact/``), so no obstruction changed on any
layer, implants included (``lp-pin-order``). The REVISION tie partners
follow the placement and lie up to 5.4 um from 1.4's, so the spare list
differs from 1.4's in those 16 rows.

Hand-off
--------

``make lp-handoff`` gathers the hand-off in
``build/txpc_compact_lp/handoff`` from a ``make signoff`` run, only with
SIGNOFF PASS at both levels. r26's development build has these sums, and
r27 and the release run r28 gathered hand-offs with the same ones; the GDS
carries its date of writing, and r27's and r28's equal r26's by
``strmcmp``:

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``final.spef``                  462671c13270fd6a2bc6d7a699afbfcad316deedf2f88f747d866a4310c51708
``final.v``                     87e00a4b45a5b8f1b7394a6ce431f1b1d1e205a4219220ed7e8afd7e91ca11a2
``txpc.lef``                    ace8bc1c10aed714d1b843208dae99f025de8b8cfc5cd6c27beb571deca8c43d
``txpc_FF.lib``                 2e0c27a797114f5364d53149e62b236cbf7da06aec2b05551f9f6847d3686ebd
``txpc_SS.lib``                 a23a43d4fb7acfddb4d31dea631f32aad8ffc6538fd5e18661555e3cf56ff118
``txpc_TT.lib``                 249bd1b476a57ec8f934588af77ce9fc754d6202c242127a82cbab6b434bb70d
``txpc_func_FF.sdc``            c6c8785ec8bcab07576e6f2cece52cd8d4acbc37973cc60f614ac2d0b425d921
``txpc_func_SS.sdc``            641d3447dee43e9181341b5b1a114eb619d0e0eda584dd746b05c03da5f3fc84
``txpc_func_TT.sdc``            840b2d8c62cb1060cc4c9c32216c0fc0432b64f26db3f16cb6f60e88d972a4eb
``txpc_pins.csv``               1e8e4fc12dd6daf2f6d02b408771d5bb5a32b310da69fb42a8e0c3aca9db3a16
``txpc_shift_FF.sdc``           5780c6eb00ce00d907091a70e34776a64d2da984475385412bc5e357ebc2c42e
``txpc_shift_SS.sdc``           9c965bd2ce1d93285d3a043c3a772b75586658037c56045240e1e96227aba3c1
``txpc_shift_TT.sdc``           025632d925a1377356d388f2c6709fd214730e407c41e63093d4c62066e04c75
``txpc_spares.csv``             1b6722e09da3a94af5ffbf38b54ae1ab71388ddedd86d4d2f96965647b0e8edf
==============================  ================================================================

What was not checked
--------------------

- The whole block has no proof against 1.3's tree. eqcheck ended
  INCONCLUSIVE three times (1,200 s free, 1,500 s from reset, and from
  reset with the unset registers coupled). After the release commit, run
  r29 (``make lp-equiv-units``, commit 9825e4e) proved the two changed
  modules equal to 1.3's at their ports from reset, and showed that the
  trees differ in those two files alone. The skid buffer is proved with
  its clock gate held open; with the gate free the proof found no answer.
  That the gate never holds an edge with a skid read in flight is
  checked in every bench run (``make lp-skid-reads``, 19,701 such edges
  in four runs), not proved. Scan mode is not covered.
- Sign-off's rtl check rests 427 of 29,605 compare points on 20,000 random
  cycles, with 102 dropped constant registers under ``[[retimed]]``.
- The copy's skew is 57.5 ps against the plan's 60 ps, and about 0.3 mW of
  the power margin is layout spread (one layout, no second seed).
- The rule for chain ends is a list of register names, and CI runs no
  four-state check of the stitched netlist; the four-state checks run in
  ``make signoff``.
- As in 1.4: typical-only SRAM views (power, drop and every path at the
  SRAMs are estimates), a sampled DRC deck (38 of 190 windows in the
  block), no judgement of current density, scan-enable windows derived and
  not simulated, the capture edge of a STATUS read measured in RTL only,
  ``s_presetn`` above 3 fF, and REVISION ``0x0102`` in four products.
- Four mutants survive the block's sign-off benches, as four did in 1.4;
  the two lists were not compared one by one.
