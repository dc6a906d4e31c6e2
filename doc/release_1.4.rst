Release 1.4
===========

Release 1.4 of ``txpc`` is a compact derivative for a modem whose column
beside the transmit front end is shorter. It is release 1.3's RTL
(``build/grade/tree``, unchanged) at the core clock of release 1.2.2,
888.9 ps at SS, 0.63 V and 100 C, laid out in an outline of
181.44 x 90.72 um as the level ``txpc_compact``. Four copies are abutted
in the column ``txpc_column_compact`` of 193.536 x 375.84 um. Function,
register map, ``clk`` cycle counts, STATUS[4] OUTPUT_STALL on a scan chain
and REVISION ``0x0102`` are those of release 1.3, and the pins keep the
names, order, edges and layers of release 1.1. The outline is 17.6%
smaller than 1.1's 199.854 x 99.9 um, and the column 16.8% smaller than
``txpc_column``.

The plan is the section "Compact derivative" of ``doc/spec.rst`` and of
``doc/floorplan.rst``, and its review is "Review of release 1.4" in
``doc/design_review.rst`` (C1 to C6, R-C1 to R-C6, D1 to D4). Three runs
made the figures below:

- r20 (``runs/r20_compact_trial.rst``) placed and routed 1.3's netlist
  in 1.1's floorplan scaled to the outline, and measured 1.1's layout at
  the same stages.
- r21 (``runs/r21_compact_floorplan.rst``) tried four floorplans at global
  route and built the final block and column in ``build/txpc_compact`` and
  ``build/txpc_column_compact``.
- r22 ran the sign-off command on both levels of r21 with ``--record``
  (``build/so_compact2``, ``build/so_column_compact2``) and every own
  check of the derivative.

The figures of 1.2.2 come from r13 and its release run r17
(``doc/release_1.2.2.rst``, ``doc/release_1.2.rst``) unless a run is
named. Release 1.4 is commit fac9e55: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of it signed off releases
1.2.2, 1.3 and 1.4 at all six levels and gathered the three hand-offs
(r23, ``runs/r23_release.rst``).

.. image:: txpc_compact_layout.png
   :width: 600

The picture is the routed block of r21 (``make compact-picture``), coloured
by unit as in the README's picture of 1.1. The four input banks stand on
the south edge, the coefficient store on the north edge above bank 3 and
the skid bank on the east edge.

Why a derivative
----------------

The six SRAMs keep their 3,872.4 um2 and their halos while the die loses
3,505 um2, so the rows left for standard cells shrink by about a quarter
(11,368.9 against 14,813.6 um2) and the cells do not. Cells, placement
density, routing around the banks' pin channels, drop and hold are where
the derivative could fail (review C1 and C2). The RTL is not changed,
because no timing or congestion report of r20 or r21 gave a reason to.

What changed
------------

- **RTL.** None. The derivative is built from 1.3's tree, and ``make
  compact-equiv`` proves r21's placed netlist equal to that tree.
  Sign-off's ``equiv`` and ``rtl`` checks passed on it (r22).
- **Floorplan.** ``compact/floorplan.tcl`` runs 1.1's floorplan script
  with ``compact/settings.tcl`` read after 1.1's settings. The input banks
  keep their row on the south edge with 8 um pin channels, and the skid
  bank stays on the east edge. The store moves from 6 um above bank 3 to
  the north edge. That joins the rows between the bank row and the store
  into one area for the timing control and the coefficient logic and adds
  50.6 um2 of rows. The overflow of the first routes fell from 2,081
  tracks to 1,976 with this move alone (e3) and to 1,814 with the
  placement density below (r21). Partial blockages over the pin channels
  were tried (e1, e2 and e4) and dropped. They pushed the logic away from
  the macros' pins, raised the overflow by 30% in e1 and cost 10 to 16 ps
  of setup.
- **Placement density.** The placer raised 1.1's setting of 0.60 to 0.79
  by itself in the trial, so the derivative sets 0.80, just above the
  0.794 that r21's free rows need. The floorplan stage stops on a netlist
  whose synthesized cells fill more than 61.2% of the free rows, the most
  at which the padded cells still fit 0.80 (review R-C3). r21's netlist
  fills 60.7%.
- **Pins.** The band for the north and south pins runs from bank 3's halo
  to the skid bank's, 34.576 um or 5.54 M5 tracks a pin pair, so those
  pins stand at a pitch of five tracks (0.240 um) where 1.1 had six
  (0.288 um). Every south pin keeps the x of its north twin.
- **Clock.** A copy's insertion is held to 270 ps where 1.1 held 295 ps,
  so that the column's trunk with its late derate (1.05 x 76 ps) still
  fits in 350 ps (``compact-check-clock``, review R-C1).
- **Column.** The frame keeps 1.1's strips (6.048 um west and east,
  6.48 um south and north). The copy height, 90.72 um, is 42 x 2.16 um,
  so every copy origin falls on one M4 track pattern. The M8 pitch is a
  tenth of the copy height (9.072 um), so one M8 pair straddles each
  copy's mid-height as in 1.1. The chip's bump arrays keep their place
  against the column's centre (``compact/column_bumps.py``), because with
  1.1's origins the VSS array lost its east column of bumps (review D2).
- **Port clocks of the column.** The virtual clocks of
  ``constraints/txpc_column_compact_*.sdc`` take the mean register
  arrivals that flat timing measured on the final column: 265.3, 205.7
  and 173.6 ps for ``clk`` and 171.4, 135.9 and 117.1 ps for ``pclk`` at
  SS, TT and FF. The trial's values were 9.5 ps early at SS, and flat
  timing of the derivative now fails when the two differ by more than
  1 ps (review R-C4).
- **Limits.** The locked limits are 1.1's at 888.9 ps with each SRAM at
  1.8 mW, with the outline as goals on width, height and area, the column
  at most 194.4 x 380.16 um, and the 3% of drop per rail shared 1.2% in a
  copy and 1.8% in the column (review C2 and C6). The bench runs take the
  bench's defaults at 888.9 ps, as in 1.2.2 (review C3).
- **Checks.** The derivative's own checks run in the sub-make of
  ``compact/compact.mk`` and ``compact/checks.mk``:

  - ``compact-pin-order`` holds the pins' names, order, edges, layers and
    directions to 1.1's pin-order file and the LEF and pin file to
    ``views/compact/``, in place of 1.3's byte compare with 1.1 (C5).
  - ``compact-check-floorplan`` adds the outline, the store on the north
    edge and a window of 60 to 80% of the free rows to 1.1's floorplan
    check (D1).
  - ``compact-check-density`` holds the design after repair to 74% of the
    free rows, 76% in each large region, 80% in each macro channel and 85%
    in the highest bin of 12 x 6 (R-C5).
  - ``compact-check-spares`` holds each kind of spare to the reach that
    1.1's fabric has.
  - ``compact-pin-caps`` holds every pin that an abutted copy drives to the
    3 fF its driver is timed with, as for 1.3.

  Each has a spoiled case that must fail.
- **Flow.** 1.1's flow files are unchanged. ``compact/run.tcl`` reads the
  derivative's settings after 1.1's, and its cases stand in
  ``compact/cases`` so that the patched trees of 1.2 and 1.3 keep their
  sums (C4, D3).

Sign-off
--------

Both levels were first signed off in the development build (r22,
``runs/r22_compact_signoff.rst``)::

    SIGNOFF PASS txpc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txpc_column_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The column's first run failed ``levels``, because the block had been
rebuilt after its own run and the GDS carries the date of its writing, so
no block run had judged that GDS. That run also counted no current for the
copies. The block was signed off again on the rebuilt GDS, and the column
then passed with the copies' current. Both levels wrote their rows into
``runs/signoff.csv`` with ``--record``. The release run r23 gave SIGNOFF
PASS on both as release runs (30 passed each), with the same figures.

The own checks of ``COMPACT_SIGNOFF_CHECKS`` in ``compact/checks.mk``
passed on r21's layout (r22), and their spoiled cases failed as they must,
``compact-check-clock`` among them at 270 ps. The column's shift simulation passed 128 bits through every
chain of the four copies (``compact-check-column-scan``).

Figures beside release 1.2.2
----------------------------

Both products run at 888.9 ps. The figures are the sign-off command's,
but the clock of copy and column, flat timing, SLVT, idle power, the views
and density, which come from the own checks of those names, and the
floorplan figures, which come from r20 and r21. 1.2.2's density and
congestion are those of 1.1's layout, which 1.2.2 keeps cell for cell,
measured in r20.

========================================  ============  ==========================  ==========================
figure (specification)                    limit         release 1.2.2 (r13, r17)    release 1.4 (r21, r22)
========================================  ============  ==========================  ==========================
outline, block                            1.4: goal     199.854 x 99.900 um         181.440 x 90.720 um
                                                        (19,965.4 um2)              (16,460.2 um2)
outline, column                           1.4: 194.4    211.950 x 412.560 um        193.536 x 375.840 um
                                          x 380.16 um
cells and macros over the die,            54%, 1.4:     53.4%                       64.6%
synthesis                                 65%
cells over free rows, after repair        1.4: 74%      55.1% (r20)                 71.5%
padded cells, global placement            1.4: 80%      61.2% (r20)                 79.4% (r21)
highest bin of 12 x 6, after repair       1.4: 85%      60.8% (r20)                 81.8%
overflow of the first routes              none          2,380 tracks (r20)          1,814 tracks (r21)
overflow after the router's passes        0             0                           0
routing usage, all layers (M3)            none          18.2% (28.9%)               20.9% (32.6%)
worst setup at SS, block                  0 ps          +49.0 ps, CORDIC stage 5    +41.4 ps, CORDIC stage 5
                                                        to 6                        to 6
hold at FF, block                         0 ps          +7.3 ps, ``in_data[24]``    +13.3 ps, ``skid_ready``
                                                        to ``port_data[24]``        to a scan input
setup at SS / hold at FF, column          0 ps          +69.9 / +39.5 ps            +65.8 / +44.9 ps
flat timing, setup SS / hold FF           no violation  +43.6 / +10.6 ps            +35.7 / +13.6 ps
clock insertion / skew, column            350 / 80 ps   294.9 / 57.3 ps             295.3 / 58.8 ps
clock insertion / skew, copy              see text      226.5 / 48.6 ps             230.0 / 50.5 ps
clock latency / skew, block (sign-off)    none          205.3 / 18.0 ps             207.0 / 19.3 ps
SLVT share of cells                       35%           5.75%                       4.22%
cells after synthesis / placed            about 50,000  42,868 / 48,016             42,414 / 47,412
scan flops in a copy                      full scan     10,366, flag outside        10,367, flag on chain 5
workload power, copy (TT)                 none          59.6 mW                     59.39 mW
cell power, full load / idle (TT)         none          33.7 / 1.053 mW             33.49 / 1.011 mW
idle against full-load cell power         15%           3.12%                       3.02%
static IR drop, copy, VDD / VSS           1.0%, 1.4:    0.68% / 0.64%               0.48% / 0.54%
                                          1.2%
static IR drop, column, VDD / VSS         2.0%, 1.4:    0.81% / 0.91%               1.05% / 1.09%
                                          1.8%
latency, empty block / largest            36 cycles     29 / 31                     29 / 31
throughput                                1 per cycle   1.0                         1.0
Liberty views against flat timing         10 ps         0.85 ps                     0.51 ps
line / branch coverage, block             90%           100% / 100%                 100% / 100%
mutants, block: all / control             85% / 70%     28 of 30 / 18 of 20         28 of 30 / 18 of 20
mutants, column: all / control            85% / 70%     28 of 30 / 20 of 20         28 of 30 / 20 of 20
========================================  ============  ==========================  ==========================

Notes on the rows:

- Synthesis gives 10,637.1 um2 of cells and macros for 1.4 and 10,665.2
  um2 for 1.1 (``synth_cells.rpt``). For this product 65% replaces the
  specification's 54%.
- The density rows are ``scripts/placement_density.py`` on each DEF: the
  movable cells over the rows less fixed cells, fill and decap left out,
  "padded" with the placer's site on each side. The bars of 1.4 are
  ``compact-check-density``'s and the placement density setting.
- Overflow is in tracks on gcell edges after the router's first routes
  (1,554 edges in r21, 1,769 in 1.1). No congestion map exists for either
  layout (What was not checked). The tightest area of r21 is the south
  end of bank 2's channel at 107% of what detailed routing can fill, where
  1.1's was over bank 0 at 105%.
- The copy's clock limits are 295 / 60 ps in 1.2.2 and 270 / 60 ps in
  1.4. The column's figures come from ``compact-check-column-clock``.
- The 1.4 column's timing is sign-off's against the copies' Liberty views.
  Its worst setup path enters at ``out3_ready`` and its worst hold path at
  ``s_apb_pwdata[29]``.
- The copy's power counts each SRAM at 1.8 mW on top of its view (26.70 mW
  of the 59.39 mW). The column draws 237.7 mW on the workload, four copies
  and the frame's cells.
- The column's drop rose from 0.81% and 0.91% to 1.05% and 1.09%, within
  the 1.8% share. The copies draw the same current in a column 9% shorter,
  through 17 M7 pins a rail where 1.1 had 19, and the worst points lie
  on the middle of copy 0 (VDD) and copy 3 (VSS).

Where a figure moved, the reason:

- Cells over free rows rose from 55.1% to 71.5%, because the rows shrank
  by 23% and the cells by 0.5%. Synthesis at 888.9 ps gives 454 fewer cells
  than 1.1's netlist, and placement 604 fewer.
- The worst setup path is the CORDIC stage adder of 1.2.2, and it lost
  7.6 ps. It is a local path in the NCO, east of the bank row, where the
  rows shrank by 36%, and no floorplan that r21 tried moved it. After the
  clock tree the worst path was ``out_ready`` to the skid buffer's head
  count, at +11.1 ps, and the repairs after global routing lifted it
  (r21).
- The worst hold path at FF now runs from the skid buffer's
  ``skid_ready`` into the scan input of the store's ``strobe_mark[5]``.
- The drop in a copy fell although its cell current per area of free rows
  rose by about 31%. The worst point lies at the ``bank_read[1][14]``
  register beside bank 1, at (57.05, 6.75) um. The peak follows where a
  strong cell sits between two M7 straps more than it follows the mean
  density (``doc/spec.rst``).

Flat timing judged every copy equal to the block alone in both modes at
SS, TT and FF, and the hops between copies keep at least +351.3 ps of
setup at SS and +77.7 ps of hold at FF (r22). The column's worst flat
setup path enters at ``out_k_ready`` and ends at the skid buffer's head
count, through the frame's input buffer.

Hand-off
--------

``make compact-handoff`` gathers the derivative's hand-off in
``build/txpc_compact/handoff``, with the sums of its files in
``SHA256SUMS``, and only with SIGNOFF PASS at both levels. It holds:

- ``final.gds``, ``final.v`` and ``final.spef`` of the routed block,
- ``txpc.lef``, ``txpc_SS.lib``, ``txpc_TT.lib`` and ``txpc_FF.lib``,
- ``txpc_pins.csv`` and ``txpc_spares.csv``,
- the stand-alone SDC of each mode and corner, ``txpc_func_SS.sdc`` to
  ``txpc_shift_FF.sdc``,
- ``signoff/`` with both levels' reports and summaries and the own checks'
  results (``own_checks.txt``).

The LEF, Liberty, SDC, pin-order file and spare list are committed in
``views/compact/``, and the block's sign-off found the built ones equal to
them (``rebuilt``, r22 and r23). The release run r23 gathered the hand-off
on commit fac9e55 with these sums, every file but the GDS equal to r21's
development build and the GDS equal to it by ``strmcmp``:

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``final.gds``                   3a874e3b7ef2ff3619859946b6bd26ed4db78abaee4a9c034e0e3606519d3583
``final.spef``                  abe1ad7fea22ac2ed09d1396e9c1b3d2c1c8fe5e13237017081495aa469f466e
``final.v``                     d26a6a44e47919439e1fa8a69fa8dd10592288fba072c36894d38daac242fae7
``txpc.lef``                    ace8bc1c10aed714d1b843208dae99f025de8b8cfc5cd6c27beb571deca8c43d
``txpc_FF.lib``                 b75e107e2049f1716cb21297f74ea303d27366dcce0752d6c175da12cf1cbe06
``txpc_SS.lib``                 a3239e4e6583b6d33aa97a7b8806d6ae3c076a83ac3f956fa45446992427d10d
``txpc_TT.lib``                 6c86d665054db0c2f1a28c7d141ee14e4f9b523b4a5bcf0a93a0d0b06a1a725c
``txpc_func_FF.sdc``            83e9c943d208752539a474abdfcfbe799a8c6794f33ad48e1e3f50c7b90e6ce6
``txpc_func_SS.sdc``            8c57cc5991062d2c9aef95f8a6faf8b026adae91e9cc17c0b10a7a75cf124c47
``txpc_func_TT.sdc``            60f5427bb4da1b529ab0db93e6d78e2b7dec423ba7aaff824d950abc4c6abd83
``txpc_pins.csv``               1e8e4fc12dd6daf2f6d02b408771d5bb5a32b310da69fb42a8e0c3aca9db3a16
``txpc_shift_FF.sdc``           409f3964fc9769c8ef26a885d51cf5443ba2ad1637e5a4f7db20502aefef41d3
``txpc_shift_SS.sdc``           7b095d149282ca2533c1a37ceb6ade42feedae7f122f041e46d4b66fdb79a999
``txpc_shift_TT.sdc``           d00cc77463853b296b2f2cb6c8ca27c2be6c95d630c35bf93a19c81b942e70fb
``txpc_spares.csv``             4d0937780ca4b39ef03f6717b3a65666d096b1b7e30330d8b03e0922e0f088cc
==============================  ================================================================

What was not checked
--------------------

- No congestion map was read. The router writes none once its passes
  clear the overflow, and the route after timing repair prints no overflow
  of its own, so overflow after repair is known only from the clean
  detailed route (review D4). The density bins measure cell area, not
  routing demand.
- The SRAMs have typical-only timing views, used at every corner with a 10%
  derate, so every path into or out of them and their minimum period are
  estimates, the thinnest being 14.8 ps of hold at FF
  (``compact-integration-figures``). The GDS holds them as empty cells, so
  DRC and LVS inside them were not run.
- Power is an estimate. The SRAMs count 1.8 mW each on top of their
  typical views, and the activity comes from a run without cell delays, so
  glitch power is left out.
- The kit's DRC deck reads a sample of windows (38 of 190 in the block, 152
  of 760 in the column).
- Current density and electromigration are not judged, since the kit gives
  no limits.
- Shift mode is timed by sign-off and flat timing alone. The tester's
  scan-enable windows at 888.9 ps are derived from the figures
  (``doc/integration.rst``) and were not simulated.
- The capture edge of a STATUS read (edge 8 or 9) was measured in RTL
  simulation only (``compact-eco-stall-sweep``). The first STATUS read
  after a core reset still ends with PSLVERR and is not judged.
- The equivalence proofs of the synthesized and placed netlists with 1.3's
  RTL hold scan off, leave the scan outputs out and pair no registers one
  to one. Sign-off's proof leaves 482 of 31,686 compare points to 20,000
  random cycles.
- The same four mutants survive the block's sign-off benches and the
  same two the column's as in 1.2.2 and 1.3.
- ``s_presetn`` presents 3.18 fF at SS and 3.30 fF at FF, above the 3 fF
  of the other driven pins. It is reported only, because its feedthrough
  is timed end to end across the column (``compact-pin-caps``).
- The hand-off SDC gives ports up to 15.3 ps less slack than the project's
  constraints at SS (``compact-check-handoff-sdc``).
- REVISION reads ``0x0102`` in 1.2.2, 1.3 and 1.4, so software cannot tell
  the three products apart by it.
