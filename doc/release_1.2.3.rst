Release 1.2.3
=============

Release 1.2.3 of ``txpc`` is the block at 1.125 GHz in 199.854 x 99.9 um, a metal-only change on release 1.1's routed block in release 1.1's column. It is release 1.2.2
(commit 3edc65f) with ``in_ready`` and ``s_apb_pready`` held low at
the edge where their domain takes its reset, and nothing else changes in
function, register map, REVISION (``0x0102``), clock, outline, pins or
pin order. The levels are ``txpc_eco`` and ``txpc_column_kept``. The release
commit is 1940294, which releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1 share.
Its design files are those of b6816d5; the commits between add an own
check (``make eco-apb-reset-held``), the columns' sign-off record and
documents.

Run r30 (``runs/r30_reset_window.rst``) made the change and built it in the
development build. The release run r34 (``runs/r34_release.rst``) ran
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 1940294 with
an empty build folder and ended "162 passed, 0 failed": SIGNOFF PASS with
``--release`` on all eight levels of the four mended releases, every own
check of them, and the hand-offs (``make eco-handoff`` for this release).
Its layouts equal r30's and r31's byte for byte. The earlier release run
r31 of b6816d5 failed 1.5.1's column on its record check alone, before
commit db362a3 recorded the columns built again for the mend.

What changed and why
--------------------

The locked block bench now fails when ``in_ready`` is high at the third
``clk`` edge after ``s_rst_n`` falls, or ``s_apb_pready`` at the third
``pclk`` edge after ``s_presetn`` falls. That edge is where the domain takes
its reset, so a sample or an access completed there went into logic being
reset. The predecessor failed it in runs ``core_reset``, ``apb_reset`` and
``output_stall`` (run r30).

- **RTL** (``eco/rtl_reset.patch``, applied to every product's tree).
  ``txpc_reset_sync`` also gives its first plain flop, ``rst_early_n``,
  which falls one edge before ``rst_n``. ``in_ready`` loads ``space_ok &&
  rst_early_n`` and ``s_apb_pready`` loads 0 while ``rst_early_n`` is low.
  Both rise after a release at the same edge as before.
- **Ports.** ``in_ready`` and ``s_apb_pready`` are low from the third edge
  after the fall (``doc/interface.rst``, Resets). An access that has not
  completed by the second edge is dropped, and a requester that keeps
  ``psel`` has it served again after the release.
- **Layout.** The change is made again on release 1.1's routed block by
  ``flow/eco_plan.py`` and ``flow/eco.tcl``. Besides 1.2.2's nine spares and
  two REVISION ties it connects an INVx1 and a NOR2x1 in each of the two D
  paths, 13 spares in all, and the plan proves the new gates against the
  patched next values. The D net of ``in_ready`` reaches M6 in 1.1, so the
  change routes on M2 to M6 and touches M1 to M6 and V1 to V5 (1.2.2: M1 to
  M4, V1 to V3); ``[frozen]`` in ``signoff/txpc_eco.toml`` holds V6 to M9.
  40 of 53,248 nets changed; no cell was added, removed, moved or resized.
- **Column.** Release 1.1's column, unchanged (``make eco-column-start``),
  with the changed copies.
- **Views.** ``views/eco/`` holds the new Liberty, SDC and spare list; the
  LEF and the pin-order file are 1.1's.

Figures
-------

The predecessor's figures are those of its release notes (runs
r13 and r17); 1.2.3's come from the release run r34 and equal r31's.

=========================================  ================  ================
figure                                     1.2.2             1.2.3           
=========================================  ================  ================
setup SS / hold FF, block, ps (sign-off)   +49.0 / +7.3      +49.0 / +6.5    
setup / hold, column, ps (sign-off)        +69.9 / +39.5     +70.0 / +39.5   
flat timing, setup SS / hold FF, ps        +43.6 / +10.6     +43.7 / +10.6   
column clock insertion / skew, ps          294.9 / 57.3      294.9 / 57.3    
SLVT share of cells (35%)                  5.75%             5.75%           
idle against full-load cells (15%)         3.12%             3.12%           
Liberty against flat timing, ps (10)       0.85              0.85            
static drop, block share                   0.68 / 0.64%      0.68%           
static drop, column share                  0.81 / 0.91%      0.91%           
workload power, cells, mW                  32.9              32.9            
workload power, copy, mW                   59.6              59.6            
workload power, column, mW                 n/a               238.6           
=========================================  ================  ================

Drop is one figure in the mended runs' reports, where the predecessor's
record gave VDD and VSS apart. Figures at the SRAMs rest on typical-only
views and are estimates.

Hand-off
--------

``make eco-handoff`` gathers the hand-off in ``build/txpc_eco/handoff``
from a ``make signoff`` run, only with SIGNOFF PASS at both levels. The GDS carries its date of writing and is left
out, as are the sign-off reports, which carry their run's folder.

The hand-off of the release run r34 has these sums.

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``final.spef``                  820563a5dafd7cdcde9b9b7ff8b4eaf4b8525ce684bb238df95ff538f19aeaf3
``final.v``                     e86b537a30e3aa0c6ff7e568f9d9eec1b6ca3385985275cbed8614b008b66f10
``txpc.lef``                    8b391baa8017940aefabcaab5e08f3f42c210a67e372175d24b3fce876c8c889
``txpc_FF.lib``                 08d607f4b6d5f37baf70d7939979b560824a56c33cb120cd6ff802a88ea8c5eb
``txpc_SS.lib``                 5687b12026e1ece5b90203c1c14611a74e14d66cbf3f46c5b2e1551914406e06
``txpc_TT.lib``                 0a207710494c0cb07288538e19c53be8bce2142281254157a1c05c3c5c4eef10
``txpc_func_FF.sdc``            81d44639584140e6029a73a633d7364ded4b364f15b76b274e2ca1b434e7075b
``txpc_func_SS.sdc``            c61bae884265d3d5c77f9797a6f614f0217efbb8f63948be3b4a742485bfcf62
``txpc_func_TT.sdc``            df8fb48d2b85939ef10a7e386372f7bc1f4ab2470ca5e11cb3f5efe46a447c7a
``txpc_pins.csv``               7881dba7f705b5dbf663445fa4f6bfc8cbbc4b70c2f906bcbe47c4ec5d1b3209
``txpc_shift_FF.sdc``           d4d249d9831fc0439b8fa6e14700496408a853ee5c46fece9c57bf87e756d879
``txpc_shift_SS.sdc``           ef56e15cdb332cce8188850494f52a665cdbf945149c8151a4daea0409877b2e
``txpc_shift_TT.sdc``           1f3cac91900650fb3da9c5e0b7abfee09b0864826dc0088d74de138b6c482cef
``txpc_spares.csv``             65815e2bf4954e4bc7356c8622888f4e0f37b9852bfe9bcd7cda2168d3026578
==============================  ================================================================

What was not checked
--------------------

- The predecessor's list stands (``doc/release_1.2.2.rst``).
- Release 1.1's own level keeps its RTL and fails the bench's reset rule,
  listed in ``tb/pending``; it is not a product.
- The column bench of an access held through an APB reset (``make
  eco-apb-reset-held``) runs in ``make signoff`` and CI on 1.2.3's tree
  alone. Run r35 ran it on the trees of 1.3.1, 1.4.1 and 1.5.1 (42 cases
  each, pass), outside those lists.
