Release 1.2.3
=============

Release 1.2.3 of ``txpc`` is the block at 1.125 GHz in 199.854 x 99.9 um, a metal-only change on release 1.1's routed block in release 1.1's column. It is release 1.2.2
(commit 3edc65f) with ``in_ready`` and ``s_apb_pready`` held low at
the edge where their domain takes its reset, and nothing else changes in
function, register map, REVISION (``0x0102``), clock, outline, pins or
pin order. The levels are ``txpc_eco`` and ``txpc_column_kept``. The release
commit is b6816d5, which releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1 share.

Run r30 (``runs/r30_reset_window.rst``) made the change and built it in the
development build. The release run r31 (``runs/r31_release.rst``) ran
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of b6816d5 with
an empty build folder. It gave SIGNOFF PASS with ``--release`` on both of
this release's levels and passed every own check of the release. It
gathered no hand-off, because ``make`` gathers one only from a run with no
failed step (``make eco-handoff``), and the same run failed 1.5.1's column
on its record. Its layouts equal r30's byte for byte. The release is not
signed off until a release run passes all eight levels.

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
r13 and r17); 1.2.3's come from the release run r31.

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

No run has gathered this hand-off yet, so no sums are given.

What was not checked
--------------------

- The predecessor's list stands (``doc/release_1.2.2.rst``).
- Release 1.1's own level keeps its RTL and fails the bench's reset rule,
  listed in ``tb/pending``; it is not a product.
- The column bench of an access held through an APB reset (``make
  eco-apb-reset-held``, run r32) was added after the release commit and
  did not run in r31.
