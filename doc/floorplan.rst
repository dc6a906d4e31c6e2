Floorplan of txpc
=================

The block is a rectangle twice as wide as tall. Its size follows from the
synthesized netlist, so that cells and macros fill 54% of the core before
scan, taps and repair are added. The core is the whole die, because the
copies abut with no gap. The rows on the south and north edges are then
left empty, because the kit's cells and rails on the edge would reach up to
22 nm past it.

Size
----

The floorplan script sums the area of every instance in the netlist and
divides by 0.54. With a height ``h`` and a width ``2h``::

    h = sqrt((A_cells + A_macros) / 0.54 / 2)

The height is rounded up to an even number of 0.27 um rows, so that a copy
abutted on top starts on the same rail, and the width is rounded up to the
0.054 um site.

=============================  ==========================================
item                           value
=============================  ==========================================
macros                         5 x 16.72 x 42.0 + 16.72 x 21.6 = 3,872 um2
cells, plan estimate           5,000 um2
outline, plan estimate         182 x 91 um
cells, first synthesis         5,987 um2 (39,240 cells)
outline, first synthesis       191.214 x 95.580 um (354 rows)
=============================  ==========================================

The outline is fixed at RTL freeze from the netlist of that day.

Macros
------

Macros are found by master name. The skid bank is the ``fakeram_256x64``
reached first when the netlist is walked back from ``out_data``, and the
other four are the input banks. All macros stay in R0, which puts their pins
on the west edge (M4).

- The four input banks form a row on the south edge, starting at 15% of the
  width, which leaves the west part for the port and FIR. Each bank has an
  8 um channel on its west side for the read registers and the hold buffers
  of its inputs.
- The coefficient store sits above the last bank, 6 um clear of it, among
  the evaluators.
- The skid bank stands on the east edge at mid-height, with its pins facing
  the rotator. The ``out_*`` pins are placed below it, because its
  obstruction covers M4 on the east edge.
- Rows are cut 2 um from every macro edge, and taps are placed every 25 um,
  with a tap at both ends of every row piece.

Pins
----

====================  =====  =====  =============================================
pins                  edge   layer  placement
====================  =====  =====  =============================================
``in_*``, ``clk``,    west   M4     centred on the edge, clocks in the middle,
``pclk``                            0.48 um apart
``out_*``             east   M4     centred below the skid bank, 0.48 um apart
``s_*``               south  M5     band between the bank row and the skid bank,
                                    in interface order
``n_*``               north  M5     the same x as the ``s_`` twin
``VDD``, ``VSS``      top    M7     straps of the grid
====================  =====  =====  =============================================

The pitch of the north and south pins is the widest multiple of the M5 track
(0.048 um) that fits 130 pins into the band, up to six tracks.

Grid
----

- M1 and M2 rails on every row.
- M5 straps (0.12 um, pitch 5.4 um) and M6 straps (0.288 um, pitch 5.4 um).
- M5 straps over each SRAM, connected down to its M4 supply pins and up to M6.
  The core straps stop 1.5 um from each SRAM, inside the 2 um row halo, so
  that they reach the first rail beside it. With 2 um that rail had no via
  up along a whole bank, and the first layout with empty edge rows had its
  worst VDD drop there (0.97%, above bank 2).
- M7 straps (0.544 um, pitch 10.8 um), which are the only supply pins of the
  block. M8 and M9 are left to the chip.
- The grid generator runs the straps and their pins 9 nm past the south and
  north edges. They are cut back to the outline after it, and a via past the
  outline stops the stage.

Signals route on M2 to M7, and clocks on M4 to M7.

Scan
----

Every ``DFFHQNx*`` is replaced by the ``SDFHx*`` of the same strength after
the grid is built. After global placement the flops are sorted into eight
``clk`` chains and one ``pclk`` chain. The ``clk`` flops are split into eight
strips by x, and each strip is walked from south to north in a serpentine of
2 um rows. A chain runs from ``s_scan_in[k]`` to a buffer on
``n_scan_out[k]``.

The last flop of a chain drives ``n_scan_out[k]`` in functional operation,
so it must hold a known value while the resets are asserted. We trace each
candidate's value back from the asserted reset pins through buffers,
inverters, simple AND and OR gates and flops whose clock keeps running in
reset. Complex gates count as unknown. The stitch ends the chain on the flop
nearest the end of its serpentine that passes this test and does not match
the synchronizer patterns in ``flow/settings.tcl``. A strip without such a
flop stops the flow.

Synthesis infers about 890 clock gates (``ICGx1``) besides the five root
gates and ties their test enables low, which would stop every gated branch
in shift. The stitch therefore moves the test enable of every clock gate
onto the scan enable tree and removes the tie cells that are left without a
load. The scan enable is held from placement repair and then buffered by
location as a tree of leaf, branch and trunk buffers under one root, behind
a single buffer at the pin. The tree is kept from every later repair. Its
sizes and figures are in the integration notes (Scan enable).

Spare cells
-----------

A functional change after a release must not touch the base layers, so the
layout carries spare cells for it. After the chains are stitched,
``flow/spares.tcl`` places one group of spares at the centre of each cell of
an 8 by 4 grid over the die (24.98 um in both directions), 32 groups in all.
A group fills three abutted rows of about 2.4 um. Each group is placed on
legal sites clear of the taps and then fixed, so that detailed placement
moves the logic around it and no later stage moves it. The 480 spare cells
are 1.00% of the 48,016 placed cells of the routed block, which has 47,536
cells without them (check-spares, r11; release 1.0 had 46,995).

================  =====  ===================================================
master (RVT)      count  inputs
================  =====  ===================================================
``NAND2x1``       2      tied low
``NOR2x1``        2      tied low
``INVx1``         2      tied low
``BUFx2``         1      tied low (the kit has no ``BUFx1``)
``AOI22x1``       1      tied low
``OAI22x1``       1      tied low
``XOR2x1``        1      tied low
``DFFASRHQNx1``   2      ``D`` low, ``SETN`` and ``RESETN`` high, ``CLK`` on
                         the core clock (the second on ``pclk`` in four
                         groups)
``TIEHIx1``       1      drives the register set and reset pins
``TIELOx1``       2      one for each of the two lower rows
================  =====  ===================================================

Outputs are left open. Gates, ties and tie nets are dont_touch, so that
repair, the tree builder and fill leave them as placed. The registers are
not, because the tree builder stops on a dont_touch register (ODB-0370). The
registers are not scan flops and join no chain, because the stage runs after
the stitch; the kit has no scan flop with an asynchronous reset.

The sign-off command takes the spares as they are: the block's runs of r11
and the release run r12 pass every check (structure, equivalence with the
RTL and with the synthesized netlist, crossings, placement, routing, DRC
and LVS among them) with no waiver, ``[[allow]]`` or other entry for them.

A point of the rows is at most ``24.98 / sqrt(2) = 17.7 um`` from the
nearest grid point. The cells of a group lie up to 1.3 um from its centre,
and a grid point that falls on a macro or its halo moves its group to the
nearest rows that can hold it (7.8 um at most, 10 um allowed). The reach is
therefore measured, not derived. ``make check-spares`` samples the rows every
0.5 um outside the macro halos and finds every point within 20 um of a spare
of each kind. The farthest point lies at the north-east corner of the skid
bank, 19.79 um from a ``NAND2x1`` (r11). The margin is small, so a change of
the floorplan needs the check again, and a smaller ``spare_pitch`` if it
fails.

Spare registers and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare registers join the clock trees now. Their clock pins are
connected to the ``clk`` port net, ahead of the root gates, and the tree
builder balances them with the other ungated registers. In the four groups
nearest the APB side (the grid cells closest to the centre of the
``u_apb_*`` cells; groups 21, 22, 29 and 30) the second register is on the
``pclk`` port net instead (``spare_NN_DFFASRHQNx1_pclk``), so that a change
on the APB side finds a register on its own tree. The spare reach check
counts both kinds of register as one; the ``pclk`` ones are not spread over
the die.

The other choice is to tie the clock pins and hang them on a nearby leaf in
the metal-only change. We built the block both ways on the release 1.0
layout, before the other changes of 1.1, and the table gives the routed
figures of the own checks there.

=============================  ============  ===========  ============
figure                         release 1.0   clock tied   clock joined
=============================  ============  ===========  ============
idle power, share of load      1.89%         1.85%        2.63%
clock insertion at SS          227.7 ps      221.8 ps     223.7 ps
clock skew at SS               48.2 ps       48.9 ps      51.0 ps
=============================  ============  ===========  ============

The joined registers are clocked on every core clock edge, also when the
stream is idle. At TT in the idle window they take 0.09 mW, and the ungated
branches that the tree builder added to reach the 32 groups take 0.19 mW,
0.27 mW in all (0.620 against 0.892 mW). The share stays well within the
specification's 15%. On the 1.1 layout, with the port and APB registers
ungated as well, idle cell power is 1.053 mW, 3.12% of full load
(check-power, r11). The skew figures move by a few picoseconds from one
placement to the next, so the 2.1 ps between the two choices is within the
noise of the flow.

The choice decides what the metal-only change must declare in its sign-off
configuration. With the registers joined now, the clock tree keeps its cells,
places and sinks, and the change can hold ``clock_tree``, ``placement`` and
``base_layers`` in ``[frozen]`` with no ``except`` entry. With tied clock
pins, each register that the change uses becomes a new sink of the tree, so
``clock_tree`` needs an ``except`` entry with a reason for every such
register, and its clock arrives through an unbalanced wire on a leaf net that
the tree builder never saw.

Revision ties
~~~~~~~~~~~~~

Each tie cell whose name matches ``revision_tie_pattern`` in
``flow/settings.tcl`` gets a tie of the other polarity
(``revision_tie_partner_<bit>``), dont_touch with its output open. The pair
is fixed on legal sites in one row next to where global placement put the
tie, so that a new revision value is a change of metal only. The floorplan
and the spare stage both stop unless the number of matches is
``revision_tie_count`` (16). ``make check-revision-metal`` moves every
REVISION net of the routed netlist onto its partner and reads 0xFEFE back
in the register run.

Spare list
~~~~~~~~~~

The stage writes ``build/txpc/spares.csv``, and ``make views`` writes the
list again from the routed DEF with ``flow/spare_list.py``, which ``make
update-views`` copies to ``views/txpc_spares.csv``. Each row gives the instance, its kind (the master, or
``revision_tie``), the master, the centre in um and the group. Sign-off
compares the committed copy with the built one.

Checks
------

``make check-floorplan`` reads the placed DEF in OpenROAD and holds it to
these rules:

- outline twice as wide as tall within 1%, utilization from 53% to 66%,
- every macro in R0 with an 8 um pin channel free of other macros, four
  banks on the south edge and the skid bank on the east edge,
- no row and no cell inside the 2 um halo of a macro,
- every pin on its edge and layer, each ``s_`` pin at the x of its ``n_``
  twin in the same order, and no north or south pin over a macro,
- nine chains from ``s_scan_in[k]`` to ``n_scan_out[k]`` that hold every
  scan flop once, no chain ending on a synchronizer, and the scan enable of
  every flop and the test enable of every clock gate fed from ``s_scan_en``
  through the buffer tree,
- signal layers no higher than M7, no supply wire above M7, and supply pins
  on M7 alone.

``make check-floorplan-spoiled`` runs the same check after
``tests/cases/floorplan_spoiled.tcl`` mirrors one bank, moves one north pin
by two tracks and ties the test enable of one inferred clock gate low. It
passes only if the check fails, and the log shows one failure for each of
the three.

Compact derivative
------------------

Release 1.4 places the same netlist in 181.44 x 90.72 um. The floorplan
script is 1.1's, run by ``compact/floorplan.tcl`` with the settings of
``compact/settings.tcl`` read after 1.1's. Macros, rows, taps and pins
are still found and placed by query. The outline comes from
``frozen_rows`` (336 rows of 0.27 um, and 3,360 sites for twice the
height), not from the netlist. After 1.1's steps the script stops on a
netlist above the density gate of ``spec.rst``, and when the store does
not reach the north edge. The picture gives the macros and where the
units land in r21, by the centre of their named cells:

::

                          north: n_* pins, x = 129.9 to 160.9 um
       +-----------+------------------------------------+------+----------------------+
       |           |                                    |store | APB,           NCO   |
       |           |  window, differences,              |128x64| bridge               |
       |           |  Horner                            +------+            +---------+
    in_|  FIR I, Q |  timing control                             loader,    |  skid   |
       |           +---+------+---+------+---+------+---+------+ evaluators |  bank   |
       |           |ch0|  B0  |ch1|  B1  |ch2|  B2  |ch3|  B3  |            |         |
       |           |   |      |   |      |   |      |   |      | rotator    +---------+
       |           |   |      |   |      |   |      |   |      | chain       out regs | out_
       +-----------+---+------+---+------+---+------+---+------+----------------------+
                          south: s_* pins at the same x

Macros and the data flow
~~~~~~~~~~~~~~~~~~~~~~~~

Samples enter on the west edge, pass the FIR, are written into the four
input banks, are read into the interpolator's window with the delay that
the timing control and the coefficient store set, are rotated by the NCO's
phase and leave through the skid bank on the east edge. The macros keep
that order from west to east, as in 1.1:

- The input banks stay in a row on the south edge, from 15% of the width
  (27.2 um), at x = 35.208, 59.940, 84.672 and 109.404 um, each with its
  8 um channel on the west side for the read registers and the hold
  buffers of its inputs. Two stacked banks would take 42 + 2 + 2 + 42 =
  88 um of the 90.72 um height and leave no rows for the interpolator,
  which sits in the 48.7 um above the row and reads from the channels
  below it. In r21 the FIR region west of the row is as dense as
  the block (71.6% against 71.5%), and 15% of the width still fits the
  FIR.
- The store moves from 6 um above bank 3, where 1.1 and the trial have it,
  to the north edge above bank 3, at (109.404, 69.12) um. ``store_gap`` is
  27.0 um (90.72 - 42.0 - 21.6, rounded down) and the 2.16 um macro grid
  rounds it up to the edge. Its pins face west toward the loader and the
  timing control. On the edge it joins the rows between the bank row and
  the store (44.0 to 67.1 um) into one area for the timing control and the
  coefficient logic, where the trial left a strip of 3.7 um between two
  halos and split the area above bank 3. The rows gain 50.6 um2 (11,368.9
  against 11,318.3 um2 in r20), mostly the store's north halo, which now
  falls outside the die. The first routes overflow 5% less with this move
  alone (1,976 against 2,081 tracks, floorplan experiment e3) and 13% less
  in r21 (1,814).
- The skid bank stays on the east edge at mid-height (23.76 to 65.76 um)
  with its pins facing the rotator, and the ``out_*`` pins sit below it.
- No pin channel is capped. Partial blockages of 60% and 72% over the six
  channels (experiments e1 and e4) pushed the logic that serves each macro
  away from its pins. e1 raised the overflow of the first routes to 2,705
  tracks, and setup at global route fell to +30.5 and +25.7 ps, against
  +42.1 and +30.1 ps for the same floorplans without caps.

In r21 the FIR's cells centre at x = 14.6 um, the input buffer's at
58.3 um, the interpolator's at 65.1 um and the timing control's at
(120.8, 67.6) um, between the bank row and the store. The coefficient
logic centres at (131.9, 52.5) um and the APB side at (137.0, 75.7) um,
under the north pins. The NCO sits west of and above the skid bank
(160.0, 65.3), the rotator in the south of the region east of the banks
(148.2, 13.1) and the output buffer below the skid bank (168.2, 20.8).

Density by region
~~~~~~~~~~~~~~~~~

The regions follow from the macro places, as ``scripts/placement_density.py``
draws them. In r21 the FIR region lies west of x = 27.208 um, the bank
channels are the 8 um west of each bank up to 42 um, the interpolator
region lies above the bank row from x = 27.208 to 126.124 um, the skid
channel is the 8 um west of the skid bank, and the rest east of the bank
row is the east region. The east loses most, because the banks keep their
width and the width cut falls on it, and the two channel regions keep
1.1's size exactly.

============================  ==========  ==========  ======  ===========  ===========
region                        rows 1.1    rows r21    change  cells, 1.1   cells, r21
============================  ==========  ==========  ======  ===========  ===========
west of banks (FIR)           2,977.0     2,453.6     -18%    20.1%        21.7%
bank channels                 741.7       741.7       0       5.1%         6.5%
above banks (interpolator)    5,050.9     4,188.4     -17%    33.9%        36.4%
east of banks                 5,794.2     3,735.3     -36%    39.2%        33.1%
skid west channel             249.8       249.8       0       1.8%         2.3%
============================  ==========  ==========  ======  ===========  ===========

Rows are in um2, and the last two columns give each region's share of the
cells after repair. Logic leaves the east, mostly the timing control and
the output buffer (run r20), and the west and the area above the banks
take it. At global placement every region of r21 stands within 0.8 points
of the block (67.5% to 68.3%), because the placer spreads to its target.
The regions part after that, with the legalizer and the repairs:

============================  ======  ======  ======  ==========  ======
cells over free rows,         1.1     r20     r21     r21,        budget
after repair                                          padded
============================  ======  ======  ======  ==========  ======
west of banks (FIR)           55.0%   72.2%   71.6%   84.0%       76%
bank channels                 58.8%   76.4%   75.5%   87.7%       80%
worst bank channel            62.8%   78.0%   77.1%   89.2%       80%
above banks (interpolator)    54.4%   70.7%   70.2%   82.4%       76%
east of banks                 55.0%   72.2%   71.9%   83.9%       76%
skid west channel             60.3%   79.8%   76.0%   89.4%       80%
============================  ======  ======  ======  ==========  ======

The large regions may stand 2 points above the block's 74% budget
(``spec.rst``), and the pin channels up to 80%, just above the 79.8% at
which the trial's skid channel routed with no DRC marker. On a grid of
36 x 18 bins (5.04 um) r21 peaks at 96.6% at the top of bank channel 1,
and its hottest bins lie in the bank channels, in the skid channel (82% to
96%) and along the store's west and east edges (86% to 94%). The trial
peaked at 96.0% in the skid channel and 1.1 at 84.7% by its store. Bins
this small show where repair crowds the cells, not a limit.

Routing around the banks
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs block M1 to M4 over their whole area and have all their pins on
the west side, on M4: 139 on each bank at a pitch of 0.288 um (six M4
tracks), from ``rd_out[0]`` at 0.05 um to ``clk`` at 41.66 um, and 138 on
the store at 0.144 um. Wires cross a bank row only on M5 to M7, and a bank
channel's wires leave it upward through the 8.0 um between two banks or
along it on M2, M4 and M6. The table gives the tracks across four cuts,
before and after the reductions that the router makes for rails, straps,
pins and its layer adjustments (global route log, r21), and the wires of
each final DEF that cross a cut, counted for 1.1 as measured for r20 and
for r21:

===================================  ========  ==========  =========  ========  ========
cut                                  layers    tracks      after      1.1       r21
                                                           reduction  wires     wires
===================================  ========  ==========  =========  ========  ========
top of a bank channel, 8.0 um        M3 M5 M7  513         346        44 to 72  27 to 81
across a bank channel, 42 um         M2 M4 M6  2,607       1,592      172 to    182 to
                                                                      371       417
across the skid channel, 42 um       M2 M4 M6  2,607       1,592      211       261
across the pin band at mid-height    M3 M5 M7  2,220       1,499      533       496
===================================  ========  ==========  =========  ========  ========

The pin band is 34.6 um wide in r21 and 50.2 um in 1.1 (3,225 tracks, 2,178
after reduction). Demand therefore stays below 27% of the supply around
the banks and reaches 33% under the pin band, against 24% there in 1.1.
Most of a channel's wires run along it, from the bank's pins to the read
registers and hold buffers, and few leave it upward.

The router agrees. The first routes of r21 overflow by 1,814 tracks on 1,554
gcell edges (1.1: 2,380 on 1,769), the router's later passes leave 47, 3, 1
and then none, and the detailed route ends with no DRC marker. The tightest
area is (84.4, 0.0) to (86.6, 2.3) um at 107% of what detailed routing can
fill, with 0.2% of the die above 100% (1.1: 105% and 0.6%). It lies on the
south edge at bank 2's lowest read outputs, where the empty edge row and the
bank's obstruction leave part of a gcell. Usage is 20.9% over all layers and
32.6% on M3, against 18.2% and 28.9% in 1.1. The budget is no overflow left
after the router's passes at global route, where the stage also holds
detailed routing back unless setup is above -30 ps and hold is met.

Pins
~~~~

====================  =====  =====  ========  ======  =============================================
pins                  edge   layer  pitch     tracks  placement in r21
====================  =====  =====  ========  ======  =============================================
``in_*``, ``clk``,    west   M4     0.48 um   10      y = 36.97 to 53.77 um, centred on the edge,
``pclk`` (36)                                         ``clk`` at 45.13 and ``pclk`` at 45.61 um
``out_*`` (34)        east   M4     0.48 um   10      y = 4.24 to 20.08 um, centred below the skid
                                                      bank
``s_*`` (130)         south  M5     0.240 um  5       x = 129.948 to 160.908 um, interface order
``n_*`` (130)         north  M5     0.240 um  5       the same x as the ``s_`` twin
``VDD``, ``VSS``      top    M7     10.8 um           17 straps a rail (19 in 1.1)
====================  =====  =====  ========  ======  =============================================

The names, order, edges and layers are 1.1's. The north and south band runs
from bank 3's east edge plus 2 um (128.124 um) to the skid bank's west edge
less 2 um (162.700 um), 34.576 um or 720 M5 tracks. That is 5.54 tracks for
each of the 130 pairs, so the pitch is five tracks (0.240 um) where 1.1 had
six (0.288 um, capped, in a band of 50.2 um). The band keeps five tracks
down to 130 x 5 x 0.048 = 31.2 um, which leaves 3.4 um in hand, and the
store, west of the band's start, does not narrow it. The pins keep 1.8 um
from the store's and bank 3's halo and 1.8 um from the skid bank's. The core
M5 straps end at the outer rails, one row inside the edges, so the 0.096 um
long M5 pins do not reach them.

The west pins span 16.8 um on 1,890 M4 tracks of edge. The east pins must
stay below the skid bank, whose obstruction covers M4 on the east edge
from 23.76 to 65.76 um. Their 15.84 um span ends 3.7 um below it.

Grid
~~~~

The grid is 1.1's, unchanged: M1 and M2 rails, M5 and M6 straps at 5.4 um,
M7 straps at 10.8 um as the only supply pins, M5 straps over each SRAM and
the core straps 1.5 um off each macro. Its pitches do not depend on the
outline, and only the count of straps falls, to 17 M7 straps a rail. The
store's M5 straps run to the north edge at the same x and on the same rails
as bank 3's straps from the south edge (VSS at 109.704 um, VDD at 109.896 um
and so on). In a column they meet VSS on VSS and VDD on VDD at each seam,
which ``column-abutment`` checks. The drop budget of 1.2% and its derivation
are in ``spec.rst``.

Scan enable tree
~~~~~~~~~~~~~~~~

The tree is built as in 1.1 with 1.1's levels. In r21 it has 11,209
loads, the 10,367 scan flops and 842 clock gates, under 479 leaf, 40
branch and 6 trunk buffers and one root (scan stitch log). Its reach is
the largest distance, in x plus y, from a buffer to one of its loads,
counted on the routed DEF:

=======================  ============  ============  ====================
level                    1.1           r21           largest fanout
=======================  ============  ============  ====================
pin buffer to the root   138.6 um      130.8 um      2
root to a trunk          99.3 um       93.4 um       6
trunk to a branch        76.6 um       75.9 um       8
branch to a leaf         41.2 um       43.7 um       12
leaf to a load           65.8 um       78.7 um       24
leaf, median             7.3 um        6.4 um
=======================  ============  ============  ====================

A leaf serves 23.4 um2 of free rows in r21 against 30.6 um2 in 1.1, so
most leaves are shorter. The longest is the leaf that carries the test
enables of three root clock gates (``interp``, ``nco`` and ``skid``) in
both layouts. In r21 it reaches from (107.8, 51.0) um to ``u_gate_skid``
at (161.2, 25.7) um, 78.7 um, because the three gates sit far apart. Every
SE and test enable pin must see at most 160 ps of transition at SS,
against 104.3 ps in 1.1 (r11), and ``compact-integration-figures``
measures it on r21. That leaf is the one to watch.

Spare cells
~~~~~~~~~~~

The fabric is 1.1's: 32 groups of 15 cells on an 8 by 4 grid over the
die, 480 spare cells, 1.01% of r21's 47,412 placed cells, with the
``pclk`` registers in groups 21, 22, 29 and 30 nearest the APB side at
(137.4, 78.4) um (spare stage log, r21). The grid cells shrink to 22.68 x
22.68 um (24.98 um in 1.1), so a row point lies at most 22.68 / sqrt(2) =
16.0 um from its nearest grid point, against 17.7 um in 1.1.

Nine grid points fall on a macro or its halo and move their groups
(``spares.csv``, r21): the two on the skid bank by 8.6 um west into its
channel, the two on bank 3 and the one on the store by 5.0 um east, the two
on bank 2 by 3.1 um and the two in bank 0's halo by 1.9 um. The stage
reports 8.86 um as its largest offset (7.76 um in 1.1), within the 10 um
search. No rows lie east of the skid bank, which stands on the east edge,
and the far points are its north-east and south-east corners, about 16 um
from the groups above and below it. With the group's own 1.3 um we expect
the farthest point at about 17.5 um. The budget is 1.1's reach for each
kind, 18.28 um (``INVx1``) to 19.79 um (``NAND2x1``, r11), and
``compact-check-spares`` measures r21's final DEF against it.

Checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-check-floorplan`` runs 1.1's check on r21 with the
derivative's settings, then the derivative's own rules
(``compact/check_floorplan.tcl`` with ``compact/floorplan_rules.tcl``).
1.1's check holds:

- the cells and macros over the core at placement between 64% and 77%
  (72.6% in r21, where 1.1 stands at 59.7% in its 53% to 66%),
- every macro in R0 with an 8 um pin channel free of other macros, four
  banks on the south edge, the skid bank on the east edge and no row or
  cell inside a 2 um halo,
- every pin on its edge and layer, each ``s_`` pin at the x of its ``n_``
  twin in the same order, and no north or south pin over a macro,
- the nine chains, the scan enable tree and the signal and supply layers.

The derivative's rules add what 1.1's check leaves open:

- the outline at exactly 181.44 x 90.72 um (1.1's check holds only the
  aspect ratio),
- the store's top on the north edge,
- the placed cells over the free rows between 60% and 80% (70.0% in r21).

Its spoiled layout is one site wider and has the store one macro grid step
lower, and both rules must catch it. ``make compact-check-density`` holds
the design after repair at global route to the budget of ``spec.rst``:
74% of the free rows, 76% in each large region, 80% in each macro channel
and 85% in the highest bin of 12 x 6 (71.5%, 71.9%, 77.1% and 81.8% in
r21). Its spoiled case lowers every bar by ten points and must fail.

``make compact-pin-order`` holds the pins' names, order, edges, layers and
directions to 1.1's pin-order file, and the derivative's LEF and pin file
to its own committed views in ``views/compact``, since the outline and the
pitch of the north and south pins differ from 1.1's.
