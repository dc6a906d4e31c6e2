Release 1.4.1
=============

Release 1.4.1 of ``txpc`` is the compact derivative at 1.125 GHz in 181.44 x 90.72 um. It is release 1.4
(commit fac9e55) with ``in_ready`` and ``s_apb_pready`` held low at
the edge where their domain takes its reset, and nothing else changes in
function, register map, REVISION (``0x0102``), clock, outline, pins or
pin order. The levels are ``txpc_compact`` and ``txpc_column_compact``. The release
commit is 1940294, which releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1 share.
Its design files are those of b6816d5; the commits between add an own
check (``make eco-apb-reset-held``), the columns' sign-off record and
documents.

Run r30 (``runs/r30_reset_window.rst``) made the change and built it in the
development build. The release run r34 (``runs/r34_release.rst``) ran
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 1940294 with
an empty build folder and ended "162 passed, 0 failed": SIGNOFF PASS with
``--release`` on all eight levels of the four mended releases, every own
check of them, and the hand-offs (``make compact-handoff`` for this release).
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
r22 and r23); 1.4.1's come from the release run r34 and equal r31's.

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

The hand-off of the release run r34 has these sums.

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``final.spef``                  07e84d2865619ca8e589ed4fb79dd7b5399d854102edec199cb9942fc7bba7b5
``final.v``                     c350c8350795df485b0941178792dc2d8636033724da05a4565b506ce3c3a319
``txpc.lef``                    ace8bc1c10aed714d1b843208dae99f025de8b8cfc5cd6c27beb571deca8c43d
``txpc_FF.lib``                 c8d0607ae2cf234276355ae06285865bb6487f985b8e8830426a42aedac7d5b8
``txpc_SS.lib``                 1e9ebb9c5c4f55de16658678d8828c907e2885b9a81239b51a2e3d17a71757aa
``txpc_TT.lib``                 8f79c9efa6f7824c33c2b4a3515e8541d4af1ea17f983514d622b1550c2b073e
``txpc_func_FF.sdc``            cc1c4c1edf9fdb78823e39695003b46d949c7d72da4075d4f110352166d0ba7f
``txpc_func_SS.sdc``            c7cec27f609c95f5e0cb901364fc6db5f14e514f3e6c5b02fb09b72d1b327c77
``txpc_func_TT.sdc``            8061417002d5c81fdb25495c4174d53ffd5413dc061d45b94749df871eb5327a
``txpc_pins.csv``               1e8e4fc12dd6daf2f6d02b408771d5bb5a32b310da69fb42a8e0c3aca9db3a16
``txpc_shift_FF.sdc``           4496b51ebf2cbc780a16fe4640a9e7d38c105a467bad8500bd96604679083837
``txpc_shift_SS.sdc``           5b0af7f343ad5dd841db7d1cd133ac1314c314cd420ea884f59c216061fca285
``txpc_shift_TT.sdc``           c5653e25361968c39621151164c1cd4b80384c61fde75c9f80c9de66c6dec07c
``txpc_spares.csv``             72a8f928797ffa84ae98ecc909b4abc52aef06f0fe91f69fe50593fdccdecc51
==============================  ================================================================

What was not checked
--------------------

- The predecessor's list stands (``doc/release_1.4.rst``).
- Release 1.1's own level keeps its RTL and fails the bench's reset rule,
  listed in ``tb/pending``; it is not a product.
- The column bench of an access held through an APB reset (``make
  eco-apb-reset-held``) runs in ``make signoff`` and CI on 1.2.3's tree
  alone. Run r35 ran it on the trees of 1.3.1, 1.4.1 and 1.5.1 (42 cases
  each, pass), outside those lists.
