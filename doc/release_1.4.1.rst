Release 1.4.1
=============

Release 1.4.1 of ``txpc`` is the compact derivative at 1.125 GHz in 181.44 x 90.72 um. It is release 1.4
(commit fac9e55) with ``in_ready`` and ``s_apb_pready`` held low at
the edge where their domain takes its reset, and nothing else changes in
function, register map, REVISION (``0x0102``), clock, outline, pins or
pin order. The levels are ``txpc_compact`` and ``txpc_column_compact``. The release
commit is b6816d5, which releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1 share.

Run r30 (``runs/r30_reset_window.rst``) made the change and built it in the
development build. The release run r31 (``runs/r31_release.rst``) ran
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of b6816d5 with
an empty build folder. It gave SIGNOFF PASS with ``--release`` on both of
this release's levels and passed every own check of the release. It
gathered no hand-off, because ``make`` gathers one only from a run with no
failed step (``make compact-handoff``), and the same run failed 1.5.1's column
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
- **Layout.** Laid out anew by release 1.4's flow from the patched tree,
  with the outline, pins and pin order of 1.4. Every layer of the block
  changes, and the scan chains are stitched anew (same lengths and output
  senses, other order and inverters).
- **Column.** Flat timing first failed the column because its SDC held
  1.4's arrivals (265.3 ps in the SDC against 257.6 ps measured at SS). The
  column SDCs take the measured arrivals (clk 257.6 / 199.8 / 168.6 ps and
  pclk 170.4 / 135.5 / 116.8 ps at SS / TT / FF), and the column is built
  again from them.
- **Views.** ``views/compact/`` holds the new Liberty, SDC and spare list;
  LEF and pin-order file are unchanged.

Figures
-------

The predecessor's figures are those of its release notes (runs
r22 and r23); 1.4.1's come from the release run r31.

=========================================  ================  ================
figure                                     1.4               1.4.1           
=========================================  ================  ================
setup SS / hold FF, block, ps (sign-off)   +41.4 / +13.3     +35.2 / +12.4   
setup / hold, column, ps (sign-off)        +65.8 / +44.9     +66.8 / +42.3   
flat timing, setup SS / hold FF, ps        +35.7 / +13.6     +31.2 / +13.6   
column clock insertion / skew, ps          295.3 / 58.8      287.1 / 58.0    
SLVT share of cells (35%)                  4.22%             5.21%           
idle against full-load cells (15%)         3.02%             3.08%           
Liberty against flat timing, ps (10)       0.51              0.62            
static drop, block share                   0.48 / 0.54%      0.60%           
static drop, column share                  1.05 / 1.09%      1.09%           
workload power, cells, mW                  32.7              32.8            
workload power, copy, mW                   59.4              59.5            
workload power, column, mW                 237.7             238.0           
=========================================  ================  ================

Drop is one figure in the mended runs' reports, where the predecessor's
record gave VDD and VSS apart. Figures at the SRAMs rest on typical-only
views and are estimates.

Hand-off
--------

``make compact-handoff`` gathers the hand-off in ``build/txpc_compact/handoff``
from a ``make signoff`` run, only with SIGNOFF PASS at both levels. The GDS carries its date of writing and is left
out, as are the sign-off reports, which carry their run's folder.

No run has gathered this hand-off yet, so no sums are given.

What was not checked
--------------------

- The predecessor's list stands (``doc/release_1.4.rst``).
- Release 1.1's own level keeps its RTL and fails the bench's reset rule,
  listed in ``tb/pending``; it is not a product.
- The column bench of an access held through an APB reset (``make
  eco-apb-reset-held``, run r32) was added after the release commit and
  did not run in r31.
