Release 1.3.1
=============

Release 1.3.1 of ``txpc`` is the speed grade at 1.25 GHz in 199.854 x 99.9 um. It is release 1.3
(commit b238062) with ``in_ready`` and ``s_apb_pready`` held low at
the edge where their domain takes its reset, and nothing else changes in
function, register map, REVISION (``0x0102``), clock, outline, pins or
pin order. The levels are ``txpc_1250`` and ``txpc_column_1250``. The release
commit is 1940294, which releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1 share.
Its design files are those of b6816d5; the commits between add an own
check (``make eco-apb-reset-held``), the columns' sign-off record and
documents.

Run r30 (``runs/r30_reset_window.rst``) made the change and built it in the
development build. The release run r34 (``runs/r34_release.rst``) ran
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 1940294 with
an empty build folder and ended "162 passed, 0 failed": SIGNOFF PASS with
``--release`` on all eight levels of the four mended releases, every own
check of them, and the hand-offs (``make grade-handoff`` for this release).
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
r18 and r19); 1.3.1's come from the release run r34 and equal r31's.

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

The hand-off of the release run r34 has these sums.

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``final.spef``                  5fa977d36e99b4a9837251ee85cd8d5df6cacf110897c69f985172dd18ebc271
``final.v``                     0f918d97c59adc3ec0b8ba9b2a0ec4c8cbb49688d015e7ee6626618504f2103e
``txpc.lef``                    8b391baa8017940aefabcaab5e08f3f42c210a67e372175d24b3fce876c8c889
``txpc_FF.lib``                 a36781e285499bf2a0c311ecb825935dd8ab6ffdf38dcffd374685bf2144622d
``txpc_SS.lib``                 3d07f684b5151276622393bf4e358deb5a20d81c12124a3197167040f5edd52c
``txpc_TT.lib``                 49ef571a7033c77a091c6048e77ee625b069e554f4b033084cf25b93093618c8
``txpc_func_FF.sdc``            3ddd24429a736e053e84a5fa2277c8f81095b77ce429513eddffb11ece5bdf39
``txpc_func_SS.sdc``            5bc9049fab60dd93dc2f55500462760eb842c4fc077aeeb4f7c6a0374790a5a3
``txpc_func_TT.sdc``            b1d15f7a385567aeac000d7acb2c43e3debb3960aaafe3719f4ab4471dafb550
``txpc_pins.csv``               7881dba7f705b5dbf663445fa4f6bfc8cbbc4b70c2f906bcbe47c4ec5d1b3209
``txpc_shift_FF.sdc``           d038bcf8d8240fc0a66e272b7a7cf019773dc2265c4caf984292eb3acef9ef34
``txpc_shift_SS.sdc``           acf2649b2e08ddeee550eaf80a75473eebc9fb9dc0525b0a09429ad39f214016
``txpc_shift_TT.sdc``           fd4a55cd5f2398b0c21a4bc344c0197ffaa74fda810500d6aa29d7dad683036f
``txpc_spares.csv``             a48ae3f175a9e7efde50bf44f8d3ceb08cd8ee4e207144937d7a49e699f1db44
==============================  ================================================================

What was not checked
--------------------

- The predecessor's list stands (``doc/release_1.3.rst``).
- The column SDC keeps 1.3's arrivals, 1.5 ps above the new mean at SS.
- Release 1.1's own level keeps its RTL and fails the bench's reset rule,
  listed in ``tb/pending``; it is not a product.
- The column bench of an access held through an APB reset (``make
  eco-apb-reset-held``) runs in ``make signoff`` and CI on 1.2.3's tree
  alone. Run r35 ran it on the trees of 1.3.1, 1.4.1 and 1.5.1 (42 cases
  each, pass), outside those lists.
