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
- in y, on a multiple of 2.16 um, the least common step of a row pair
  (0.54 um) and the M4 track (0.048 um), so the frame rows keep the rail
  order of the copies.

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

The block's abstract bloats its obstructions 23 nm past the outline. That
bloat covers the pins of the copy abutted next to it and the last part of
every wire into a copy's edge pins. The column is therefore laid out with a
copy of the abstract whose obstructions are clipped to the outline
(``flow/column_copy_lef.tcl``), and sign-off reads the same copy.

Abutted pins meet edge to edge and need no routing. Each of the 390 nets
between two copies still gets one M5 stub inside its two pins, so that
extraction sees a wire.

Grid
----

The copies' supply pins are their M7 straps (0.544 um, 10.8 um pitch). The
column adds:

=====  ========  ========  ======================================================
layer  width     pitch     purpose
=====  ========  ========  ======================================================
M1/M2  0.018 um  rows      rails of the frame rows
M7     0.544 um  one pair  at the west and east frame edges, joining every frame
       each side           rail to M8
M8     1.6 um    10.1 um   across the whole column, crossing every M7 strap of
                           every copy
M9     1.6 um    21.6 um   down the whole column; the column's supply pins with M8
=====  ========  ========  ======================================================

Straps this long need 1 um of spacing. The copies' M7 pins reach 9 nm past
their outline, so adjacent copies' pins overlap in slivers at each seam,
which take no via. The M8 offset (first strap centred at 7.0 um, VSS first)
keeps every M8 strap clear of the seams.

Vias are made by the grid generator with these cut pitches, which keep the
via spacing rules of the kit's deck:

- M7 to M8 and M8 to M9: 0.114 um,
- the stack from a frame rail up to a frame strap: 0.078 um.

The frame straps are M7 at the copies' strap width, so that they meet M8 by
the same via as the copies' pins. In the first layout they were M5 straps
stacked up to M8, and the deck found 65 M6 pads over its maximum width and
16 V7 cuts without enclosure there.

Bumps
-----

We feed the grid from bumps of 16 um at a pitch of 43.2 um for each rail, two
M9 strap pitches. Each bump is centred on an M9 strap of its rail. The VSS
array is offset by half a pitch (21.6 um) in y and by 19.0 um in x, onto the
VSS strap nearest the middle, so that VDD and VSS bumps alternate about
29 um apart. This gives 50 VDD and 45 VSS bumps over the
column. Each bump feeds its strap at three points under the pad, 7 um apart,
and these points are the ``power.sources`` of sign-off.

The pitch follows from the share of the static drop that the column may use.
Of the specification's 3% per rail, 1.0% is spent inside a copy and 2.0% in
the column's grid. On ASAP7 a mesh up to M9 with bumps 50 um apart for each
rail and feed points under the pad reads about 1.3% at 1.6 W/mm2. The drop
goes roughly with the square of the pitch, so 43.2 um gives about 1.0% at
1.6 W/mm2 and reaches the 2.0% share at about 3.3 W/mm2. A copy is 0.02 mm2
and its power is not yet measured, so that margin covers up to about 65 mW
a copy.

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
SS       266.0 ps                  186.0 ps
TT       206.4 ps                  147.1 ps
FF       174.2 ps                  126.2 ps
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

=====  ======  ========  ========  ================  ================
mode   corner  setup     hold      worst hop setup   worst hop hold
=====  ======  ========  ========  ================  ================
func   SS      3.5 ps    27.7 ps   334.8 ps          200.2 ps
func   TT      172.2 ps  16.4 ps   507.5 ps          125.6 ps
func   FF      238.1 ps  9.9 ps    607.0 ps          80.2 ps
shift  SS      643.3 ps  27.7 ps   4445.9 ps         200.2 ps
shift  TT      726.2 ps  16.4 ps   4618.6 ps         125.6 ps
shift  FF      773.2 ps  9.9 ps    4718.1 ps         80.2 ps
=====  ======  ========  ========  ================  ================

Every mode and corner passes. The worst setup path at SS lies inside copy 0,
between two CORDIC stages, and has 3.5 ps in the column against 22.4 ps in
the block's own run, so the copies lose up to 19 ps once they sit behind
the column's trunk. The measured mean arrivals of this layout differ from the
latencies in the constraints by at most 0.6 ps.

What was not checked
--------------------

- The static drop of the column's grid was not measured, because sign-off
  could not run the workload for power, so the bump pitch rests on the
  estimate above.
- The deck checks a sample of the die's windows (185 of 924), so rule
  breaks in windows that it did not draw stay unseen.
