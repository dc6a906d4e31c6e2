Release 1.3.1
=============

Release 1.3.1 of ``txpc`` is the speed grade at 1.25 GHz in 199.854 x 99.9 um. It is release 1.3
(commit b238062) with ``in_ready`` and ``s_apb_pready`` held low at
the edge where their domain takes its reset, and nothing else changes in
function, register map, REVISION (``0x0102``), clock, outline, pins or
pin order. The levels are ``txpc_1250`` and ``txpc_column_1250``. The release
commit is b6816d5, which releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1 share.

Run r30 (``runs/r30_reset_window.rst``) made the change and built it in the
development build. The release run r31 (``runs/r31_release.rst``) ran
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of b6816d5 with
an empty build folder. It gave SIGNOFF PASS with ``--release`` on both of
this release's levels and passed every own check of the release. It
gathered no hand-off, because ``make`` gathers one only from a run with no
failed step (``make grade-handoff``), and the same run failed 1.5.1's column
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
- **Layout.** Laid out anew by release 1.3's flow from the patched tree,
  with the outline, pins and pin order of 1.3. Every layer of the block
  changes, and the scan chains are stitched anew (same lengths and output
  senses, other order and inverters).
- **Column.** Built again by 1.3's column flow. Its SDC keeps the
  arrivals measured on 1.3's column, 1.5 ps above the new mean at SS
  (260.7 against 259.2 ps); the speed grade's flat timing holds no
  tolerance on them.
- **Views.** ``views/1250/`` holds the new Liberty, SDC and spare list; LEF
  and pin-order file are unchanged.

Figures
-------

The predecessor's figures are those of its release notes (runs
r18 and r19); 1.3.1's come from the release run r31.

=========================================  ================  ================
figure                                     1.3               1.3.1           
=========================================  ================  ================
setup SS / hold FF, block, ps (sign-off)   +31.5 / +12.5     +49.3 / +13.5   
setup / hold, column, ps (sign-off)        +40.1 / +40.5     +47.8 / +40.2   
flat timing, setup SS / hold FF, ps        +14.2 / +12.7     +26.1 / +13.5   
column clock insertion / skew, ps          291.2 / 57.8      290.6 / 59.7    
SLVT share of cells (35%)                  5.98%             8.90%           
idle against full-load cells (15%)         3.07%             3.12%           
Liberty against flat timing, ps (10)       0.78              0.80            
static drop, block share                   0.84 / 0.70%      0.74%           
static drop, column share                  0.91 / 1.02%      1.03%           
workload power, cells, mW                  n/a               37.4            
workload power, copy, mW                   66.7              67.0            
workload power, column, mW                 n/a               268.1           
=========================================  ================  ================

Drop is one figure in the mended runs' reports, where the predecessor's
record gave VDD and VSS apart. Figures at the SRAMs rest on typical-only
views and are estimates.

Hand-off
--------

``make grade-handoff`` gathers the hand-off in ``build/txpc_1250/handoff``
from a ``make signoff`` run, only with SIGNOFF PASS at both levels. The GDS carries its date of writing and is left
out, as are the sign-off reports, which carry their run's folder.

No run has gathered this hand-off yet, so no sums are given.

What was not checked
--------------------

- The predecessor's list stands (``doc/release_1.3.rst``).
- The column SDC keeps 1.3's arrivals, 1.5 ps above the new mean at SS.
- Release 1.1's own level keeps its RTL and fails the bench's reset rule,
  listed in ``tb/pending``; it is not a product.
- The column bench of an access held through an APB reset (``make
  eco-apb-reset-held``, run r32) was added after the release commit and
  did not run in r31.
