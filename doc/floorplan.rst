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
