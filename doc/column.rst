Column of txpc
==============

The modem carries four copies of ``txpc`` in ``txpc_column``, one per
transmit chain. The copies are stacked north to south in R0 with no gap, so
that the north pins of copy k land on the south pins of copy k+1. A thin
frame around the stack holds the port buffers, the two clock trunks and the
ties at the north end of the chains. The column has no register of its own.

Floorplan
---------

The frame widths are chosen so that every copy origin lies on the grids that
its pins and rows need:

- in x, on a multiple of 0.432 um, the least common step of the site
  (0.054 um) and the M5 track (0.048 um), so the north and south pins of
  every copy stay on M5 tracks,
- in y, copy 0 on a multiple of 2.16 um, the least common step of a row
  pair (0.54 um) and the M4 track (0.048 um), so the frame rows keep the
  rail order of the copies, and copy k exactly 99.9k um above it, on the
  row-pair grid but not on the 2.16 um one.

================  =====================  =================================
item              size                   derivation
================  =====================  =================================
copy              199.854 x 99.900 um    the block's abstract
west, east frame  6.048 um               14 x 0.432 um
south, north      6.480 um               3 x 2.16 um
column            211.950 x 412.560 um   6.048 + 199.854 + 6.048, and
                                         6.48 + 4 x 99.9 + 6.48
================  =====================  =================================

The copy height (99.9 um) is not a multiple of the M4 pitch, so copies 1 to 3
would have their west and east pins up to 24 nm off a single track pattern.
M4 therefore gets one track pattern for each copy, each starting at its
copy's origin, and one for each end frame. Port pins on the west and east
edges sit on the track of the copy pin that they face.

The frame contains:

- a ``BUFx4_ASAP7_75t_R`` on every switching port, halfway between the
  port and the copy pin (411 cells, scan enable included),
- the clock trunks of ``clk`` and ``pclk`` in the west frame,
- the ties that end the APB chain on copy 3's ``n_apb_pready``,
  ``n_apb_pslverr`` and ``n_apb_prdata``, in the north frame (34 cells,
  since repair gives each tied pin its own tie),
- taps at both ends of every row piece, and fill.

Rows stop two sites (0.108 um) short of the copies' sides and leave out the
row next to their south and north edges. A frame rail that touches a copy's
obstruction counts as a short, and two sites also keep the wells apart by
their horizontal spacing rule (54 nm).

The column is laid out from the block's delivered abstract and GDS
(``build/txpc/views/txpc.lef`` and ``build/txpc/final.gds``), and sign-off
reads the same files. The abstract's pins and obstructions end at the
outline, so no obstruction of one copy covers the pins of the copy next to
it or the wires that reach its edge pins (``check-lef``). An earlier
abstract reached 23 nm past the outline and the column read a clipped copy
of it. With the delivered abstract the column's DEF came out identical to
that of r07, and its GDS differs only in the date stamps of its cells. The
sign-off checks that read the abstract or the GDS (placement, grid, macros,
routing, lvs, levels, parasitics, slack, electrical, power and ir) passed
on it. The DRC deck was not run again, since the GDS content is unchanged.

Abutted pins meet edge to edge and need no routing. Each of the 390 nets
between two copies still gets one M5 stub inside its two pins, so that
extraction sees a wire. No layer of a copy's GDS reaches past its outline,
and the copies share no rail. ``make column-abutment`` reads the block's and
the column's DEF, places each copy's shapes within 0.54 um of its south and
north edges, and fails when two shapes of neighbouring copies meet or
overlap on different nets, or when a copy does not stand in ``N`` exactly
one copy height above the one below it. Its spoiled case moves copy 2 one
row south and must fail.

Grid
----

The copies' supply pins are their M7 straps (0.544 um at a 10.8 um pitch, 19
for each rail). The column adds:

=====  =========  =========  ======================================================
layer  width      pitch      purpose
=====  =========  =========  ======================================================
M1/M2  0.018 um   rows       rails of the frame rows
M7     0.544 um   one pair   at the west and east frame edges, joining every frame
                  each side  rail to M8
M8     2.0 um     9.99 um    across the whole column, one pair on every copy's
                             mid-height
M9     2.0 um     6.0 um     down the whole column; the column's supply pins with M8
=====  =========  =========  ======================================================

M8 and M9 are at the deck's maximum width of 2 um, and straps this long need
1 um of spacing, so M9 at 6.0 um is as dense as the deck allows.

The M8 pitch is a tenth of the copy height, so every copy sees the same
straps. A VSS strap is centred 1.5 um below and a VDD strap 1.5 um above each
copy's mid-height, which leaves 0.5 um of M7 between the mid-height and either
strap. The same offset keeps every M8 strap 0.5 um clear of the seams. The
copies' M7 straps end at the outline in the layout as in the abstract, so
adjacent copies' straps meet edge to edge at each seam, VSS on VSS and VDD
on VDD (``column-abutment``). The first pair starts at 14.97 um, because the pair at 4.98 um would overlap the end of the west
frame's VSS strap by only 67 nm.

Vias are made by the grid generator with these cut pitches, which keep the
via spacing rules of the kit's deck:

- M7 to M8: 0.078 um, which gives 7 x 26 cuts at every crossing,
- M8 to M9: 0.114 um,
- the stack from a frame rail up to a frame strap: 0.078 um.

The frame straps are M7 at the copies' strap width, so that they meet M8 by
the same via as the copies' pins. In the first layout they were M5 straps
stacked up to M8, and the deck found 65 M6 pads over its maximum width and
16 V7 cuts without enclosure there.

Bumps
-----

We feed the grid from bumps of 16 um at a pitch of 42 um for each rail, which
is seven M9 periods. The VDD array starts at (11.5, 6.78) um and the VSS
array is offset by half a pitch (21 um) in x and y, so the two rails form a
checkerboard with 29.7 um between neighbouring bumps, centred on the column
within 25 nm. Every bump is centred on an M9 strap of its rail, so every pad
covers three straps of its rail. We moved from 43.2 um to 42 um for that
reason, since 43.2 um does not divide into 6 um straps. The chip continues
the array past the column, and 50 VDD and 50 VSS pads reach into it.

Each bump feeds every strap of its rail under the pad at points 2 um apart,
eight a strap, and these 1185 points a rail are the ``power.sources`` of
sign-off. ``make column-bumps`` writes them into ``signoff/txpc_column.toml``
from the grid (``flow/column_bumps.py``), and must be run again whenever the
grid changes.

Static drop
-----------

Of the specification's 3% per rail, 1.0% is spent inside a copy and 2.0% in
the column's grid. We aim at 1.6% in the column to leave room for the spread
between runs. Each copy draws 59.3 mW on the workload (2.7 W/mm2 over the
column), so every rail carries 84.8 mA a copy and 339 mA in all, and a bump
about 6.8 mA.

Sign-off's solver hangs a copy's whole current on one node, tied to the
middle of each of its M7 pins, which is 4.5 mA a pin. In silicon that current
is spread over the copy, but the check counts from the midpoint, so the grid
must carry it from there. The drop then has two main parts:

- Along the pin to the nearest M8 strap. A 0.544 um pin has 0.74 ohm/um. In
  the first grid the nearest strap was up to 3.6 um away, and the drop map
  shows 2.2 mA over that length, or 6.0 mV. With the M8 pair 0.5 um away it
  is 3.8 mA over 0.39 ohm, or 1.5 mV.
- From that M8 line to the bump rows, up to 21 um away, through M9 and the
  copies' pins. A rail's M9 has 0.401 x 21.6 / 1.6 = 5.4 ohm a square at the
  first pitch and 0.401 x 6.0 / 2.0 = 1.2 at the new one, and the M7 pins add
  8.0 in parallel. Half of 0.4 mA/um running 21 um gives about 14 mV in the
  first grid and 4.4 mV in the new one.

The solver agrees with that split. On the first grid, an ideal M9 took the
worst drop from 17.7 to 11.6 mV and an ideal M8 to 14.0 mV, while ideal V7
or V8 cuts gained only 1 mV. The changes below were added one after another
and measured with the same solver on the grid stage's database. The first
and last rows are full sign-off runs.

==========================================================  =======  =======
grid                                                        VDD      VSS
==========================================================  =======  =======
first grid, three points a bump                             2.52%    2.39%
feed points over the whole pad                              2.49%    2.44%
and M8 pairs of 2 um at the copies' mid-heights             2.13%    1.97%
and M9 of 2 um at 6.0 um                                    1.00%    0.94%
and M7 to M8 cuts at 0.078 um                               0.95%    0.89%
and bumps at 42 um, on the straps                           0.81%    0.91%
==========================================================  =======  =======

The worst points are now copy 1 for VDD (5.65 mV) and copy 3 for VSS
(6.37 mV), against copy 2 (17.7 mV) and copy 1 (16.7 mV) before. The copies'
mid-heights sit at different distances from the bump rows, which is why the
copies differ by up to 1.9 mV.

Clock trunks
------------

``clk`` and ``pclk`` enter the west frame at mid-height, 0.48 um apart. Each
clock has its own trunk of three ``BUFx16f_ASAP7_75t_SL`` cells:

- a root at the midpoint of the four copy clock pins,
- a branch midway between copies 0 and 1 and one midway between copies 2
  and 3, each 99.9 um from the root,
- each branch drives its two copies' clock pins over 49.95 um of wire.

Every copy pin therefore sits behind the same cells and the same length of
wire. The cells are placed on exact sites and fixed, so that the legalizer
keeps the symmetry, and they carry dont_touch against later repair. The
``clk`` trunk runs at x = 4.0 um and the ``pclk`` trunk at x = 2.0 um.

The routed and extracted results at SS are:

==========================================  ========  ========  =====
figure                                      ``clk``   ``pclk``  plan
==========================================  ========  ========  =====
column trunk, port to copy pin              76.0 ps   73.3 ps   55 ps
copy to copy skew at the copy pins          0.3 ps    0.3 ps    20 ps
slew at the copy pins                       42 ps
insertion at the copies' registers (flat)   295.9 ps            350 ps
skew over the copies' registers (flat)      22.7 ps             80 ps
==========================================  ========  ========  =====

The trunk misses the plan's 55 ps by 21 ps. Two stages of ``BUFx16f`` at SS
cost about 50 ps, and the wire about 20 ps. One stage without branches gave
70 ps, but 15 ps of skew and 120 ps of slew at the far copies. The copies'
own trees came in at about 220 ps, well under their 295 ps share, so the
column still meets the specification's 350 ps and 80 ps.

Port clocks
-----------

The column's ports are timed against ``clk_virtual`` and ``pclk_virtual``,
whose source latency is the copies' mean register arrival, taken as
sign-off takes it (midway between early and late, rising-edge registers,
without SRAMs and clock gates). ``make flat-timing`` measures it on the
routed column with both levels' netlists and parasitics:

=======  ========================  =========================
corner   ``clk_virtual`` latency   ``pclk_virtual`` latency
=======  ========================  =========================
SS       266.3 ps                  171.9 ps
TT       206.9 ps                  136.6 ps
FF       174.8 ps                  117.7 ps
=======  ========================  =========================

The layout flow has one session for both corners and no corner role, so it
takes the SS figures. Hold at the ports is not repaired by the column's
clock tree stage for that reason, and the final stage reads the constraints
again with the FF figures to report hold at FF.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the block's routed netlist for each copy
and the column's own, links the column, reads the block's SPEF once for each
copy by its instance path and the column's SPEF, and times one mode at one
corner in each session. Besides the worst setup and hold slack it reports
each chain hop, from copy k's flops through its north pins into copy k+1's
flops. The copies' own crossing bounds and SRAM derates are added to the
column's constraints, since the block's file names the block's ports.

Each session also times the block alone with its own constraints, and every
copy's internal worst setup and hold must stay within 5 ps of it
(``doc/checks.rst``). Both are timed with sign-off's delay model
(``tools/flat_timing_model.tcl``).

=====  ======  ========  ========  ================  ================  ==================
mode   corner  setup     hold      worst hop setup   worst hop hold    worst copy against
                                                                       block alone
=====  ======  ========  ========  ================  ================  ==================
func   SS      20.3 ps   27.7 ps   334.8 ps          200.0 ps          0.0 / 0.0 ps
func   TT      172.6 ps  16.4 ps   507.6 ps          125.5 ps          0.0 / 0.0 ps
func   FF      238.8 ps  9.9 ps    607.1 ps          80.1 ps           0.0 / 0.0 ps
shift  SS      643.5 ps  27.7 ps   4445.9 ps         200.0 ps          0.0 / 0.0 ps
shift  TT      726.3 ps  16.4 ps   4618.7 ps         125.5 ps          0.0 / 0.0 ps
shift  FF      773.2 ps  9.9 ps    4718.2 ps         80.1 ps           0.0 / 0.0 ps
=====  ======  ========  ========  ================  ================  ==================

Every mode and corner passes (``make flat-timing`` on the column of run
r09). The worst setup path at SS lies inside a copy and has the same 20.3 ps
as in the block alone, and at TT and FF the worst path starts at a column
port. The layout timer's model of inputs that switch together, which
sign-off's timer does not have, once put copy 0 at 3.5 ps. It picks gates by
instance name, not by anything the trunk does (run r09), and the check
still prints the worst setup with it on. The measured mean arrivals of this
layout equal the latencies in the constraints to 0.1 ps.

What was not checked
--------------------

- The static drop counts each copy's current at the middle of its pins, as
  sign-off does. How it spreads inside a copy is left to the block's own run.
- Current density in the grid is not judged. The largest current in any
  segment is 6.9 mA (VDD), in the M9 under a bump.
- The deck checks a sample of the die's windows (185 of 924), so rule
  breaks in windows that it did not draw stay unseen.
