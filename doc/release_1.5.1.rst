Release 1.5.1
=============

Release 1.5.1 of ``txpc`` is the low-power revision of 1.4.1 in 181.44 x 90.72 um. It is release 1.5
(commit 2d2a004) with ``in_ready`` and ``s_apb_pready`` held low at
the edge where their domain takes its reset, and nothing else changes in
function, register map, REVISION (``0x0102``), clock, outline, pins or
pin order. The levels are ``txpc_compact_lp`` and ``txpc_column_compact_lp``. The release
commit is 1940294, which releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1 share.
Its design files are those of b6816d5; the commits between add an own
check (``make eco-apb-reset-held``), the columns' sign-off record and
documents.

Run r30 (``runs/r30_reset_window.rst``) made the change and built it in the
development build. The release run r34 (``runs/r34_release.rst``) ran
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 1940294 with
an empty build folder and ended "162 passed, 0 failed": SIGNOFF PASS with
``--release`` on all eight levels of the four mended releases, every own
check of them, and the hand-offs (``make lp-handoff`` for this release).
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
- **Layout.** Laid out anew by release 1.5's flow from the patched tree,
  with the outline, pins and pin order of 1.5. Every layer of the block
  changes, and the scan chains are stitched anew (same lengths and output
  senses, other order and inverters).
- **Column.** The column SDCs take the arrivals measured on the new column
  (clk 264.8 / 202.1 / 167.7 ps and pclk 175.2 / 138.1 / 118.2 ps at SS /
  TT / FF, against 273.6 and 173.5 ps at SS before), and the column is
  built again from them.
- **Views.** ``views/compact_lp/`` holds the new Liberty, SDC and spare
  list; LEF and pin-order file are unchanged.

Figures
-------

The predecessor's figures are those of its release notes (runs
r26 and r28); 1.5.1's come from the release run r34 and equal r33's.

=========================================  ================  ================
figure                                     1.5               1.5.1           
=========================================  ================  ================
setup SS / hold FF, block, ps (sign-off)   +31.9 / +12.0     +34.9 / +6.7    
setup / hold, column, ps (sign-off)        +53.0 / +40.5     +85.6 / +38.4   
flat timing, setup SS / hold FF, ps        +22.8 / +12.5     +32.9 / +12.9   
column clock insertion / skew, ps          305.7 / 65.6      298.9 / 64.5    
SLVT share of cells (35%)                  3.69%             3.21%           
idle against full-load cells (15%)         3.05%             3.25%           
Liberty against flat timing, ps (10)       0.93              0.76            
static drop, block share                   0.50%             0.55%           
static drop, column share                  1.02%             1.02%           
workload power, cells, mW                  28.8              28.7            
workload power, copy, mW                   55.5              55.4            
workload power, column, mW                 222.3             221.9           
=========================================  ================  ================

Drop is one figure in the mended runs' reports, where the predecessor's
record gave VDD and VSS apart. Figures at the SRAMs rest on typical-only
views and are estimates.

Hand-off
--------

``make lp-handoff`` gathers the hand-off in ``build/txpc_compact_lp/handoff``
from a ``make signoff`` run, only with SIGNOFF PASS at both levels. The hand-offs
of r33 and of the release run r34 have these sums. The GDS carries its date of writing and is left
out, as are the sign-off reports, which carry their run's folder.

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``final.spef``                  43a271db03640fbc097d616d909d4bff16920da1b5f32e95ed3555df5853f345
``final.v``                     6b7a6f7fbe9be6a0ac0dac385b952f96ebfeac49e28a06a89244398b472bfda8
``txpc.lef``                    ace8bc1c10aed714d1b843208dae99f025de8b8cfc5cd6c27beb571deca8c43d
``txpc_FF.lib``                 180b0a3600605bab3874da3d23672f35517f60c2f26e9f7efe738ff47e487597
``txpc_SS.lib``                 8c1e680ca514506fc3a9e48314d99ee64444def6a63bc5c7ad5f024e9fd826e4
``txpc_TT.lib``                 81bfe15a4196072a0e13d7b9c0ea8e34542baa5c0555a07ff347e589ac8f6597
``txpc_func_FF.sdc``            494d9d581295194848d4c3f5f0287813a9f810c56fe20d1d8f4994b8445f2d22
``txpc_func_SS.sdc``            5e810df14b820ad129e08987da74de4c96bfa0813eb1cb7cd9696f9708dd28af
``txpc_func_TT.sdc``            90de3f27da56d3ded45b21075e79b8156ce39532f42753cdf9199a480ed7385d
``txpc_pins.csv``               1e8e4fc12dd6daf2f6d02b408771d5bb5a32b310da69fb42a8e0c3aca9db3a16
``txpc_shift_FF.sdc``           e3f64a55aab233666bfee4b0caf3179525e6342aaec41e8bd0bf48da188ba43d
``txpc_shift_SS.sdc``           db367d48bc51db6f463a0315babda2138215cdaa676d29dc08660f9a618e25c0
``txpc_shift_TT.sdc``           6c7c37b4d2442358d0826064577a0aa54ef208da80229fb9e1453cd6069511b8
``txpc_spares.csv``             6ac178916b6a08872b8c74e202683b89cc8f4f7379391f1e9455a19473e19ed3
==============================  ================================================================

What was not checked
--------------------

- The predecessor's list stands (``doc/release_1.5.rst``), with the copy's
  skew now 56.3 ps against the plan's 60 ps.
- Release 1.1's own level keeps its RTL and fails the bench's reset rule,
  listed in ``tb/pending``; it is not a product.
- The column bench of an access held through an APB reset (``make
  eco-apb-reset-held``) runs in ``make signoff`` and CI on 1.2.3's tree
  alone. Run r35 ran it on the trees of 1.3.1, 1.4.1 and 1.5.1 (42 cases
  each, pass), outside those lists.
