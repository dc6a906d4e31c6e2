Integration of txpc
===================

``txpc`` is hardened once as a macro of 199.854 x 99.900 um with six SRAMs,
48,016 placed cells and its supply pins on M7. Of those cells, 480 are spare
cells and 16 are the spare ties of the REVISION register. The modem abuts
four copies north to south, either as ``txpc_column`` (211.950 x 412.560 um,
copies inside a thin frame) or as bare copies in the chip's own floorplan.
The copies pass APB, the slot strobe and time base, both resets, scan enable
and nine scan chains from copy to copy through pins that meet edge to edge.
The chip therefore connects only the south edge of copy 0, the north edge of
copy 3, each copy's stream pins on the west and east edges and the two
clocks.

Every figure below names the check and the run that made it. The block and
the column were laid out again for release 1.1 in run r11, and a figure that
r11 did not measure names its release 1.0 run and says so. The runs are
listed in the last section.

Hand-off and views
------------------

``make handoff`` gathers these files in ``build/txpc/handoff``. The small
views are also committed in ``views/``, and every sign-off run of the block
checks them equal to the ones just built (``[[rebuilt]]``). The spare list
``views/txpc_spares.csv`` is one of them (Spare cells), but the hand-off
folder does not hold a copy.

=====================================  ===================================================
file                                   contents
=====================================  ===================================================
``txpc.lef``                           abstract: signal pins, M7 supply pins, obstructions
``txpc_SS.lib``, ``_TT``, ``_FF``      timing models, one corner each
``txpc_func_SS.sdc`` and the other     stand-alone constraints of each mode (``func``,
five                                   ``shift``) and corner (SS, TT, FF)
``txpc_pins.csv``                      pin-order file (below)
``final.gds``                          layout, with the SRAMs as empty cells
``final.v``                            routed netlist without tap, fill and decap cells
``final.spef``                         parasitics, one extraction for every corner
``signoff/``                           each level's ``report.json`` and a summary of it
                                       (``txpc_summary.txt``, ``txpc_column_summary.txt``),
                                       and the own checks' results (``own_checks.txt``)
``SHA256SUMS``                         checksums of every file above
=====================================  ===================================================

The Liberty views are written from the functional constraints without
driving cells and without derates, one session for each corner, so the chip
applies its own. At SS, TT and FF they agree with flat extracted timing
within 0.85, 0.48 and 0.38 ps on every rising and falling port arc,
against a limit of 10 ps (check-views, r11). There is no view of shift mode,
and shift across a column is timed flat instead (flat-timing, r11). The kit
has one set of extraction rules, so the same SPEF serves every corner.

The block was signed off in both modes at SS, TT and FF with 5% OCV, setup
at SS with +49.0 ps and hold at FF with +7.4 ps (sign-off, r11).

The kit has no layout of the SRAMs. The GDS holds them as empty cells by
their LEF abstracts, and DRC and LVS took them as black boxes (sign-off,
r11). The chip must stream in the SRAMs' own layout where it has one.

SRAM timing
~~~~~~~~~~~

The SRAMs (five ``fakeram_256x64`` and one ``fakeram7_128x64``) have a
typical timing view only. It stands in at every corner, with a 10% derate
instead of 5%. These figures rest on it and are estimates:

- paths into and out of the SRAMs, whose worst setup slack is 378.5 ps at SS
  and whose worst hold slack is 16.6 ps at FF (integration-figures, r11),
- the minimum-period check of the SRAM clock pins,
- the SRAMs' share of power and static drop.

No timed path runs from a port through an SRAM pin, or from an SRAM to a
port (integration-figures, r11, ``sram_port_paths`` 0 at every corner).
The port arcs of the views therefore do not rest on the SRAM model.

Placing the copies
------------------

Every copy stands in R0 (``N`` in DEF). Copy 0 is the southernmost, and copy
k sits 99.9 k um above it with no gap, so that the north pins of
copy k land on the south pins of copy k+1. A mirrored copy would put its
``s_`` pins on the north edge.

The origins must keep the grids that the pins and rows need:

- x on a multiple of 0.432 um, the common step of the site (0.054 um) and
  the M5 track (0.048 um), so that the north and south pins stay on M5
  tracks,
- y: copy 0 on a multiple of 2.16 um, the common step of a row pair
  (0.54 um) and the M4 track, and copy k exactly 99.9k um above it, so that
  the copies abut. 99.9 um is a multiple of the row pair but not of 2.16 um,
  so copies 1 to 3 need M4 tracks of their own (``column.rst``).

Nothing of a copy lies past its outline, on any layer of the GDS (check-lef,
r11), so copies share no rail. The outline is 370 rows of 0.27 um, and the
rows on the south and north edges are left empty. A row there would need its
rail on the edge, half outside, with the vias up from it and the cells' own
shapes (up to 22 nm of gate cut) past the edge as well. The cells stand in
rows 1 (``FS``) to 368 (``N``), so the outermost rails are the following
ones:

=====  ============  ====  ========  ========  ============
edge   rail at       net   layers    width     past outline
=====  ============  ====  ========  ========  ============
south  y = 0.27 um   VDD   M1, M2    0.018 um  none
north  y = 99.63 um  VDD   M1, M2    0.018 um  none
=====  ============  ====  ========  ========  ============

At each seam the two copies leave 0.54 um without cells or rails. The only
shapes that meet there are the M5 signal pins and the M7 supply pins, edge
to edge and each on one net: ``n_`` pin on its ``s_`` twin, VSS pin on VSS
pin and VDD pin on VDD pin. ``make column-abutment`` reads the block's and
the column's DEF and finds 1,668 pairs of meeting shapes (pins and the
wires on them) at the three seams of ``txpc_column``, none of them on two
nets (column-abutment, r11). A chip that puts its own rows next to a copy's
south or north edge must keep their rails and cells off the copy, with one
empty row as the column's frame does, because the kit's cells reach 22 nm
past their row.

Three details of the abstract need care:

- The copy height is not a multiple of the M4 pitch, so the west and east
  pins of copies 1 to 3 lie up to 24 nm off a single M4 track pattern. The
  column gives each copy its own M4 track pattern.
- Every shape of the LEF lies inside the outline, with the pins on the edge
  and the obstructions up to it, so copies abut without an edited view. The
  column is built from the delivered LEF, and ``check-lef`` finds every GDS
  shape of the obstructed layers inside the outline covered by it.
- The M7 supply pins run from the south edge to the north edge and end
  there, so the pins of adjacent copies meet edge to edge at each seam.

Abutted pins need no routing. The column still puts a short M5 stub inside
each of the 390 pin pairs between copies, because extraction sees no net
without a wire and sign-off then fails the parasitics check (r07).

Pin-order file
~~~~~~~~~~~~~~

``flow/pin_order.py`` writes ``txpc_pins.csv`` from the final DEF. It stops
without a file if any ``s_`` pin and its ``n_`` twin (``n_scan_out[k]`` for
``s_scan_in[k]``) differ in position. After one comment line, each line
holds one signal pin:

=====================  ================================================================
column                 meaning
=====================  ================================================================
edge                   ``west``, ``south``, ``north`` or ``east``, in that order
order                  index along the edge, from the south end (west, east) or from
                       the west end (south, north), starting at 0
pin                    pin name, with the bit index
direction              ``input`` or ``output``
layer                  M4 (west, east) or M5 (south, north)
position               distance along the edge in um, from the same end as the order
=====================  ================================================================

On the signed-off DEF it lists 330 signal pins: 36 on the west and 34 on the
east edge at a pitch of 0.48 um, and 130 on each of the south and north
edges at 0.288 um (six M5 tracks), from x = 137.436 um to 174.588 um, all in
pairs at equal positions (pin-order, r11).

Ends of the column
------------------

Between copies every chain pin is abutted. The table gives what remains at
the two ends and what ``txpc_column``'s frame does with it.

===================================  =======================================  ==================================
pins                                 chip with bare copies                    ``txpc_column`` frame
===================================  =======================================  ==================================
copy 3 ``n_apb_pready``,             tie high, so that an access beyond       ties them (2 TIEHI), in the
``n_apb_pslverr``                    the last copy ends with an error         north frame
copy 3 ``n_apb_prdata[31:0]``        tie to any constant                      ties them low (32 TIELO)
copy 3 other ``n_`` outputs          leave open                               leaves them open
copy 3 ``n_scan_out[8:0]``           to the tester                            column ports ``n_scan_out[8:0]``
copy 0 ``s_apb_*``                   the chip's APB3 requester on ``pclk``    column ports
copy 0 ``s_slot_strobe``,            from registers on ``clk``, within        column ports
``s_time_base[31:0]``                320 ps of the mean register arrival
copy 0 ``s_rst_n``, ``s_presetn``    the chip's resets, asynchronous          column ports
copy 0 ``s_scan_en``                 held low in function, high in shift      column port
copy 0 ``s_scan_in[8:0]``            the tester, or a constant in function    column ports
===================================  =======================================  ==================================

The scan flops keep their setup and hold checks on SI in functional mode,
so a scan input that the chip drives is timed against ``clk`` there too,
with the strobe's 320 ps budget (``constraints.rst``).

The frame is 6.048 um wide on the west and east sides and 6.48 um on the
south and north. Besides the ties it holds a buffer on every switching port
(411 cells, scan enable included), the ``clk`` and ``pclk`` trunks of three
fixed ``BUFx16f_ASAP7_75t_SL`` each, taps and fill. In the routed column of
r11 the port buffers are 332 ``BUFx4_ASAP7_75t_R``, 78 ``BUFx2_ASAP7_75t_R``
and one ``BUFx6f_ASAP7_75t_R`` (on ``n_scan_out[0]``). The frame has no
register. Its ports are named after the block's (``in0_data`` to
``in3_ready``, ``out0_data`` to ``out3_ready``, the ``s_`` pins of copy 0
and ``n_scan_out`` of copy 3), and its outputs are timed with 10 fF.

Clocks
------

``clk`` and ``pclk`` enter each copy on the west edge at mid-height, 0.48 um
apart on M4. The chip balances the column against the front end with the
mean arrival at the registers. The figures count the 10,228 edge-triggered
registers on ``clk`` and the 206 on ``pclk``, the spare registers included
and the SRAMs and clock gates left out. They are timed with the
``BUFx8_ASAP7_75t_R`` driver that the constraints place on each clock pin,
and with the 5% derate. The earliest arrival takes the early derate, the
latest the late one, and the mean lies midway between the two at each
register, which is the arrival without derate (integration-figures, r11).

=======  ======  ===========  =======  =========  =================  =====================
clock    corner  earliest ps  mean ps  latest ps  root buffer ps     register transition ps
=======  ======  ===========  =======  =========  =================  =====================
clk      SS      177.8        202.2    226.3      17.0               47.5
clk      TT      134.2        152.5    170.0      12.4               32.2
clk      FF      110.2        125.5    142.1      10.2               26.1
pclk     SS      98.4         106.8    115.2      11.8               34.8
pclk     TT      75.8         82.4     88.9       8.6                26.7
pclk     FF      63.5         69.2     74.6       6.9                23.1
=======  ======  ===========  =======  =========  =================  =====================

The root buffer figure is the arrival at the input of the first buffer
behind the pin. It holds the driver model and the pin's wire, which the
chip's own driver replaces. The pins load the driver with 11.32 fF
(``clk``) and 8.21 fF (``pclk``) at SS (views, r11).

In ``txpc_column`` the trunks take 77.0 ps (``clk``) and 74.6 ps (``pclk``)
at SS from the column's ports to the copy pins, with 0.1 ps between copies
(column-layout, r11). From the column's ports, the mean arrival at the
copies' registers is 266.3, 206.9 and 174.8 ps on ``clk`` and 171.9, 136.6
and 117.7 ps on ``pclk`` at SS, TT and FF (flat-timing, r11).

Both levels state their ``clk`` skew on the same basis, the latest late
arrival less the earliest early one, at SS with extracted parasitics. The
copy is timed from its pin with the constraints' driver, the column from its
port through the trunk:

=======================  ===========  =========  =======  ======  ==========================
level                    earliest ps  latest ps  skew ps  limit   check
=======================  ===========  =========  =======  ======  ==========================
``txpc``                 177.8        226.4      48.6     60 ps   check-clock, r11
``txpc_column``          237.6        294.9      57.3     80 ps   check-column-clock, r11
=======================  ===========  =========  =======  ======  ==========================

The spread of the late arrivals alone is 21.9 ps in the copy and 22.0 ps in
the column. Flat timing reports the column on that basis (22.0 ps,
flat-timing, r11), so its figure is not the skew above.

The transition at the ``clk`` and ``pclk`` pins must stay within 80 ps,
which the Liberty views give as the pins' ``max_transition``. The column's
trunk gave 42 ps at SS in release 1.0 (column layout of r07, ``column.rst``),
and r11 did not measure it again. The constraints' driver gives 33.5 ps on
``clk`` and 27.2 ps on ``pclk`` at SS (integration-figures, r11). Every
internal path of the block starts and ends behind the same root buffer, so
its slack hardly depends on that transition. On the release 1.0 layout, with
the clock pins driven at 42, 54, 60, 80 and 100 ps, the block's worst setup
stayed at 20.31 ps at SS and within 0.24 ps at FF, and its worst hold at
27.71 ps at SS and 9.91 ps at FF, in both modes (run r09, the router's
timer). The insertion does move: the latest register arrival at SS grew from
220.3 ps at 42 ps to 225.7 ps at 80 ps. This sweep was not repeated on the
1.1 layout.

Gated and ungated registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five root clock gates (``u_gate_fir``, ``_interp``, ``_eval``, ``_nco``,
``_skid``) sit at the first level of the ``clk`` tree and stop nearly the
whole tree while the stream idles. Synthesis of release 1.1 added 837 enable
gates inside the branches and in the core side of the command handshake and
the core registers. The port registers and the APB side stay ungated, as the
specification's clock-gating section decides: synthesis is told to infer no
gate for them. A register counts as free running when no gate lies between
it and its clock pin, and as enable gated when only gates of synthesis lie
there (integration-figures, r11). Release 1.0 had inferred gates on the port
and APB registers too, and the last column gives its count. The spare
registers stand at the top level of the block and are counted on their own
row.

==================================  ============  ============  =====================  ===========
registers                           clock         free running  enable gated only      release 1.0
==================================  ============  ============  =====================  ===========
``u_input_port``                    ``clk``       66            0                      64 gated
``u_output_buffer`` (port)          ``clk``       33            0                      32 gated
``u_chain`` (strobe, time base)     ``clk``       33            0                      0
``u_activity``                      ``clk``       3             0                      0
``u_core_reset`` (synchronizer)     ``clk``       4             0                      0
``u_core_regs``                     ``clk``       7             32                     32
``u_cmd_handshake``                 ``clk``       10            106                    106
``u_apb_regs``                      ``pclk``      147           0                      138 gated
``u_apb_bridge``                    ``pclk``      51            0                      49 gated
``u_apb_reset`` (synchronizer)      ``pclk``      4             0                      0
spare registers                     ``clk``       60            0                      not present
spare registers                     ``pclk``      4             0                      not present
==================================  ============  ============  =====================  ===========

The other 9,874 ``clk`` registers sit behind a root gate: 2,115 behind
``fir``, 4,516 behind ``interp``, 1,032 behind ``eval``, 1,741 behind
``nco`` and 470 behind ``skid``. ``pclk`` has no gate at all. The test enable
of every gate, the 5 root gates and the 837 inferred ones, is on the scan
enable tree, so all 842 gates are open in shift (scan stitch, r11).

Resets
------

``s_rst_n`` resets the core domain and ``s_presetn`` the APB domain. Each
passes through every copy as a buffered feedthrough to the copy above, and
each copy releases it into its own domain through a two-flop synchronizer
and two further flops. The feedthrough has no register
(integration-figures, r11, ``rst_n_hop_registers`` 0). Its delay from pin
to pin, with a ``BUFx4_ASAP7_75t_R`` driver, 3 fF of load and the 5% derate,
is as follows (integration-figures, r11):

==================================  ======  =======  =======
feedthrough                         corner  minimum  maximum
==================================  ======  =======  =======
``s_rst_n`` to ``n_rst_n``          SS      61.2 ps  70.3
``s_rst_n`` to ``n_rst_n``          TT      44.4     51.4
``s_rst_n`` to ``n_rst_n``          FF      34.8     40.5
``s_presetn`` to ``n_presetn``      SS      82.9     95.2
``s_presetn`` to ``n_presetn``      TT      60.5     69.8
``s_presetn`` to ``n_presetn``      FF      47.7     55.4
==================================  ======  =======  =======

The block bounds each feedthrough to 150 ps and the column bounds the path
from its ports to every copy's reset pins to 600 ps. At SS a reset edge
reaches copy 3 within 3 x 70.3 = 211 ps (``s_rst_n``) or 3 x 95.2 = 286 ps
(``s_presetn``) of copy 0, less than one ``clk`` period. Every copy
therefore samples the release at the same edge as copy 0 or at the next one.
A release edge that falls inside a synchronizer's setup window can also
leave a lower copy one cycle behind the one above it, so the copies leave
reset within one cycle of each other, in either order.

Seen from the ports, a copy holds ``in_ready`` low from the third rising
``clk`` edge after ``s_rst_n`` falls, and ``out_valid`` from the fourth, up to
the fifth after it rises (``interface.rst``). In a column we count one more cycle for the
spread. Every copy then takes samples, and a slot strobe, from the seventh
rising ``clk`` edge after ``s_rst_n`` rises at copy 0's pin. The edges at
which a copy ignores a strobe around its reset, and what becomes of one
that copy 0 ignores, are given in ``interface.rst`` (Slot strobe and time
base).

On APB a copy answers as follows while a domain is in reset:

- APB domain in reset: ``s_apb_pready`` and ``n_apb_psel`` are low, so an
  access waits and is not lost. An access forwarded to a copy still in
  reset waits in the copy below. Each completer starts a transfer on
  ``psel`` alone, so a copy released one cycle late still serves an access
  whose setup phase it missed.
- Core domain in reset: ``ID``, ``BRIDGE``, ``REVISION`` and writes to the
  low halves of the coefficient window complete as usual, and ``BRIDGE.CORE_RESET`` reads
  1. Every other register completes at once with ``PSLVERR``, and writes to
  it are not applied.

APB and slot strobe
-------------------

``paddr[15:14]`` is the hop count, so copy k is reached with hop count k and
``paddr[13:0]`` is the byte address inside it (``interface.rst``). Each copy
serves an access with hop count 0 and forwards any other north, with the
count decremented, as a new APB3 transfer from registers. One register lies
on the way north and one on the way back (integration-figures, r11,
``apb_forward_registers`` and ``apb_return_registers`` 1), so every hop adds
two ``pclk`` cycles. An access to copy 0's APB-domain registers takes the
two cycles of APB3 without wait states, and the core-domain registers add
about six cycles of wait states for the handshake.

=========  ====  =====================================  =========================
hop count  copy  APB-domain register (``ID``,           core-domain register
                 ``BRIDGE``, low coefficient halves)
=========  ====  =====================================  =========================
0          0     2 cycles (10 ns)                       about 8 cycles
1          1     4 cycles (20 ns)                       about 10 cycles
2          2     6 cycles (30 ns)                       about 12 cycles
3          3     8 cycles (40 ns)                       about 14 cycles
=========  ====  =====================================  =========================

The slot strobe and the time base are registered once in each copy
(integration-figures, r11, ``strobe_hop_registers`` and
``time_base_hop_registers`` 1), so copy k sees them k cycles after copy 0.
The first sample of a slot must be transferred at least 16 ``clk`` cycles
after the strobe is at the column's south pins (``spec.rst``). A shorter gap
would give the copies different marks for the same slot.

Scan
----

Each copy has eight chains on ``clk`` and one on ``pclk``, from
``s_scan_in[k]`` to ``n_scan_out[k]``, with no lockup latch. The scan flops
(``SDFHx*``) have only QN, so each flop inverts, and so does each inverter
between flops. The chains were walked on the final database from pin to pin
(integration-figures, r11).

=====  ======  ===============  ====================  ================  =====================
chain  clock   flops per copy   inverters per copy    copy's output     flops in the column
=====  ======  ===============  ====================  ================  =====================
0      clk     1,270            2                     true              5,080
1      clk     1,271            0                     inverted          5,084
2      clk     1,271            12                    inverted          5,084
3      clk     1,271            4                     inverted          5,084
4      clk     1,270            18                    true              5,080
5      clk     1,271            2                     inverted          5,084
6      clk     1,271            6                     inverted          5,084
7      clk     1,271            2                     inverted          5,084
8      pclk    200              0                     true              800
=====  ======  ===============  ====================  ================  =====================

A copy's output is inverted when the flops and inverters add up to an odd
number. A column concatenates the copies' chains of the same index, from
copy 0's ``s_scan_in[k]`` through every abutted pair to copy 3's
``n_scan_out[k]``, so each chain is four times the copy's. Four passes
always make an even count, and every chain of the column therefore shifts
out the bits it took in, uninverted. The column's shift simulation confirms
the lengths (check-column-scan, r11). In shift both clocks run at 200 MHz,
and chain 8 needs ``pclk``.

Scan enable
~~~~~~~~~~~

``s_scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate through a buffer tree, and passes through each copy to
``n_scan_en``. In release 1.1 the tree has 11,208 loads: the 10,366 scan
flops and 842 clock gates, which are the 5 root gates and the 837 inferred
ones (scan stitch and integration-figures, r11). Release 1.0 had 11,260
loads, 894 of them clock gates, because its port and APB registers had
inferred gates too. The pin sees one ``BUFx5_ASAP7_75t_R`` placed beside it.
That buffer drives the feedthrough buffer under the north pin and the root
of the tree. The tree is built by location after the chains are stitched and
is kept from every later repair. The counts are those of the r11 stitch, and
the largest loads were measured when the tree was first built on the
release 1.0 layout. r11 did not measure them.

======  ========================  =======  ==============  ==========================
level   buffer                    count    largest fanout  largest load at SS
                                                           (first build)
======  ========================  =======  ==============  ==========================
root    ``BUFx16f_ASAP7_75t_R``   1        6               44.5 fF
trunk   ``BUFx12f_ASAP7_75t_R``   6        8               27.9 fF
branch  ``BUFx8_ASAP7_75t_R``     40       12              23.3 fF
leaf    ``BUFx8_ASAP7_75t_R``     479      24              37.4 fF
======  ========================  =======  ==============  ==========================

The sizes come from the SS tables. An SE pin presents 1.02 fF, so a leaf of
24 pins carries 24.5 fF of pins and up to 16.5 fF of wire. ``BUFx8`` gives
94 ps of transition into 46 fF from an 80 ps input, so every stage is kept
under about 45 fF. The worst transition in r11 is 104.3 ps at SS, at the SE
pin of ``u_input_buffer.bank_read[0][3]`` (integration-figures, r11). The
port buffer presents 0.64 fF on the pin at SS (views, r11). On the first
build it drove 24.1 fF, most of it the wire to the root at the centre of the
block and up to the north pin, which gave 126.6 ps at the root's input.

Scan enable is held constant by case analysis in both modes, so sign-off
does not time it. We timed it from the pin on the final database with the
pin freed (integration-figures, r11). The limit on the transition at the SE
and test-enable pins is 160 ps at SS, half the Liberty limit of 320 ps. The
figures fail above it, and their spoiled run, with one leaf on
``HB1xp67_ASAP7_75t_R``, must fail (integration-figures-spoiled). The 1.0
columns are those of the release 1.0 layout, and the 1.1 columns are from
r11:

=======================================  =========  =========  =========  =========
figure                                   1.0, SS    1.0, FF    1.1, SS    1.1, FF
=======================================  =========  =========  =========  =========
``s_scan_en`` pin capacitance (views)    15.45 fF   16.26 fF   0.64 fF    0.75 fF
``s_scan_en`` to SE pins, earliest       47.8 ps    28.4 ps    265.2 ps   150.1 ps
``s_scan_en`` to SE pins, latest         761.3 ps   367.5 ps   383.7 ps   224.3 ps
largest transition at the SE pins        304.1 ps   154.4 ps   104.3 ps   69.0 ps
``s_scan_en`` to ``n_scan_en``, minimum  162.9 ps   86.5 ps    102.2 ps   56.7 ps
``s_scan_en`` to ``n_scan_en``, maximum  194.2 ps   103.8 ps   120.0 ps   68.3 ps
=======================================  =========  =========  =========  =========

Every SE pin now lies five buffers from the pin, so the earliest arrival
rose while the spread between earliest and latest fell from 713.5 to
118.5 ps at SS. The feedthrough is timed with 3 fF on ``n_scan_en``. The
next copy's pin presents at most 0.75 fF, and the seam between the two pins
extracts at 0 fF, so the load covers the column.

Scan enable across the column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Across a column, scan enable reaches the last SE pin of copy 3 after three
feedthroughs and copy 3's own tree, plus the frame's port buffer. The first
SE pins of copy 0 see a change after copy 0's earliest arrival. The clock
arrivals at the copies' registers are counted from the column's clock ports.
All figures are in ps:

======================================================  ============  ============  ===============================
figure                                                  SS            FF            source, r11
======================================================  ============  ============  ===============================
scan enable, earliest at copy 0                         265.2         150.1         integration-figures
scan enable, latest at copy 3 (3 feedthroughs + tree)   743.7         429.2         3 x 120.0 + 383.7,
                                                                                    3 x 68.3 + 224.3
``clk``, earliest (early) at the copies' registers      237.6         not measured  check-column-clock
``clk``, latest (late) at the copies' registers         294.9         not measured  check-column-clock
``clk``, mean at the copies' registers                  266.3         174.8         flat-timing
``pclk``, mean at the copies' registers                 171.9         117.7         flat-timing
======================================================  ============  ============  ===============================

The column clock check runs at SS only. Where an FF figure is missing we take
the bound that is safe. Every delay is shorter at FF than at SS, so the
latest ``clk`` arrival at FF is at most the SS figure, 294.9 ps. The earliest
``clk`` arrival at FF is taken as 0 ps, which is below any real arrival.
The flat-timing means show that the true FF arrivals lie about 90 ps below
the SS ones, so both bounds are pessimistic.

A change of scan enable must reach no SE pin inside a register's setup and
hold window. For an edge at the column's ``clk`` port at 0 ps and the next
one at the period T, a change that enters the column at time t must meet:

- hold: t + earliest scan enable >= latest clock + SE hold time,
- setup: t + latest scan enable + frame buffer + SE setup time <= T +
  earliest clock.

=======================================================  ==========================  ==========================
bound on t after the edge, without SE times and buffer   SS                          FF
=======================================================  ==========================  ==========================
earliest t (hold)                                        294.9 - 265.2 = 29.7        294.9 - 150.1 = 144.8
latest t for T = 888.9 ps (setup)                        888.9 + 237.6 - 743.7       888.9 + 0 - 429.2 = 459.7
                                                         = 382.8
=======================================================  ==========================  ==========================

The window is the intersection of the two corners, from 144.8 ps (FF) to
382.8 ps (SS) after the edge at the column's ``clk`` port. TT lies between
the two (191.5 ps earliest at copy 0, 3 x 86.9 + 282.0 = 542.7 ps latest
at copy 3).

``pclk`` reaches the registers earlier than ``clk`` at every corner (171.9
against 266.3 ps on average at SS, flat-timing, r11). Its latest arrival in
the column is not measured. The copy's ``pclk`` spread of 16.8 ps (98.4 to
115.2 ps at SS, integration-figures, r11) and the 5% derate on the 74.6 ps
trunk put it near 192 ps at SS, far below the 294.9 ps of ``clk``, so
the ``clk`` bound also covers the hold side of the ``pclk`` registers. Both
clocks give their last shift edge at the same tester edge.

The tester windows are then:

- shift at 5 ns. Scan enable changes in the middle of a cycle, at 2,500 ps.
  The change then comes 2,355.2 ps after the hold bound (2,500 less
  144.8 ps) and 1,993.9 ps before the setup bound of the next edge (5,000
  plus 237.6, less 743.7 and 2,500 ps), less the SE hold and setup times
  and the frame buffer. It falls half a cycle before the capture edge and
  rises half a cycle after it, and no dead cycle is needed.
- ``clk`` capture at the functional period (888.9 ps). Scan enable settles
  across the column within 478.5 ps at SS (743.7 less 265.2 ps) and
  279.1 ps at FF (429.2 less 150.1 ps), less than one period. It may fall
  between 144.8 ps plus the SE hold time and 382.8 ps less the SE setup time
  and the frame buffer after the last shift edge, so the capture can come
  one core period after that edge. A tester that cannot place the change in
  this window keeps the capture two core periods after the last shift edge,
  as in release 1.0.
- ``pclk`` capture. We have not timed a ``pclk`` capture in the tester
  cycle of the ``clk`` capture, so we ask the tester to give ``pclk`` its
  capture edge at the next tester edge, 5 ns after the last shift edge and
  with ``clk`` held, and to keep scan enable low until it has passed. The
  ``pclk`` registers then see the shift window. This rule comes from the
  figures above, not from a simulation.

Spare cells
-----------

The block carries spare cells for metal-only changes after a release. The
spare list ``views/txpc_spares.csv`` is generated from the routed block and
gives one cell a row: the instance, its kind (the master, or
``revision_tie``), the master, the centre in um and the group. A metal-only
change picks its cells from this list.

- 32 groups of 15 cells stand on an 8 by 4 grid over the die, 480 cells in
  all, 1.00% of the 48,016 placed cells (check-spares, r11). Each group
  holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one ``BUFx2``, one
  ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, two ``DFFASRHQNx1``, one
  ``TIEHIx1`` and two ``TIELOx1``, all RVT.
- 16 more rows of the list, group ``revision``, are the partner ties of the
  REVISION register. Each sits next to its tie and has the other polarity,
  so a new revision value is a change of metal only.
- Gate inputs are tied low and outputs are open. Every point of the rows
  lies within 20 um of a spare of each kind, and the farthest is 19.79 um
  from a ``NAND2x1`` (check-spares, r11).
- The 64 spare registers have ``D`` low, ``SETN`` and ``RESETN`` high and
  their clock pins joined to the clock tree. Of these, 60 are on ``clk``,
  ahead of the root gates. The second register of groups 21, 22, 29 and 30, nearest the
  APB side, is on ``pclk`` (``spare_NN_DFFASRHQNx1_pclk``). They are clocked
  on every edge, also while the stream idles.
- The spare registers are not scan flops and lie in no scan chain. A change
  that uses one adds a register that scan neither controls nor observes.

Power
-----

The copy's supply pins are its M7 straps, 0.544 um wide and as tall as the
block, 19 for each rail at a pitch of 10.8 um: VSS at x = 1.728 + 10.8 n um
and VDD at x = 2.400 + 10.8 n um, for n = 0 to 18 (views, r11). Nothing of
the block lies above M7.

The block's drop was solved with every M7 pin held at the supply, so the
chip must join every pin of both rails. The column's drop was solved on
this grid, fed from bumps (``column.rst``):

=====  ========  ========  ===========================================================
layer  width     pitch     placement
=====  ========  ========  ===========================================================
M8     2.0 um    9.99 um   across the column, a VSS strap 1.5 um below and a VDD strap
                           1.5 um above every copy's mid-height, 7 x 26 cuts of V7 at
                           each crossing with an M7 pin
M9     2.0 um    6.0 um    along the column
bumps  16 um     42 um     for each rail, VDD from (11.5, 6.78) um, VSS offset by
                           21 um in x and y, every bump centred on an M9 strap of its
                           rail
=====  ========  ========  ===========================================================

The specification allows 3% of static drop per rail. We spend 1.0% inside
a copy and 2.0% in the grid above it.

=========================  ==========  ========  ========  ================
level                      share       VDD       VSS       run
=========================  ==========  ========  ========  ================
``txpc``, M1 to M7         1.0%        0.68%     0.64%     sign-off, r11
``txpc_column``, M8, M9    2.0%        0.81%     0.91%     sign-off, r11
=========================  ==========  ========  ========  ================

A chip grid other than this one must meet the 2.0% share by its own
analysis.

The power and drop figures count each SRAM at 1.8 mW on top of its view's
own figure, as the specification asks. On the workload run at TT a copy
draws 59.6 mW, which is 85.1 mA on each rail at 0.7 V, and 26.7 mW of it
are the SRAMs (15.9 mW from their views and 6 x 1.8 mW). The column draws
238.6 mW (sign-off, r11).

With the stream idle, a copy draws 1.83 mW at TT on the final netlist with
its parasitics: 1.053 mW in the standard cells and 0.773 mW of SRAM
leakage from their views, without the 1.8 mW per SRAM. Over the full-load
window of the same run it draws 49.6 mW, of which 33.7 mW are standard
cells, so idle cell power is 3.12% of full load, against 15%
(check-power on the final netlist, r11). Release 1.0 had 0.631 mW and
1.89%. Part of the rise is the spare registers and the branches that reach
them, which run on every edge (``floorplan.rst``).

What was not checked
--------------------

- SRAM timing. The SRAMs' views are typical only, so the SRAM paths, the
  SRAMs' minimum period and their power at SS and FF are estimates. The
  thinnest of these is 16.6 ps of hold at FF (integration-figures, r11).
- The kit's DRC deck reads a sample of windows: 40 of 200 in the block
  and 185 of 924 in the column (sign-off, r11). Rule breaks in the other
  windows stay unseen, apart from what the router's own rules catch.
- Current density. Sign-off does not judge it, and the kit gives no limit.
  The largest current in one segment is 0.61 mA (VDD) in the block and
  6.9 mA (VDD) in the column's grid (sign-off, r11).
- Scan enable. Its settling across the column, its hold against the capture
  edge and the windows above are derived from the figures and were not
  simulated with delays. At FF the column's earliest and latest ``clk``
  arrivals and, at every corner, those of ``pclk`` were not measured, and
  the windows rest on the bounds given there.
- The scan-enable tree's largest loads and the root's input transition were
  measured on its first build, on the release 1.0 layout, and not in r11.
- The sweep of the clock pin transition and the column trunk's transition
  are release 1.0 figures (r09 and r07) and were not repeated on the 1.1
  layout.
- The spread of reset release between copies is argued from the
  feedthrough figures. The column's four-state reset check runs without
  delays.
- No views of the column were written.
- The SRAMs have no layout, so DRC and LVS inside their outlines were not
  run.
- The drop counts each copy's current at the middle of its M7 pins, as
  sign-off does.

Release 1.2
-----------

Release 1.2 is a metal-only change on the routed block of 1.1
(``doc/release_1.2.rst``). The chip team sees these differences (run r13,
``runs/r13_eco.rst``):

- The outline, the pins, their order and the LEF abstract are those of 1.1,
  byte for byte (``eco-views-equal``), and every pin's capacitance is within
  0.0003 fF of 1.1 (``eco-pin-caps``). The hand-off files of 1.2 are the
  committed views in ``views/eco/`` and the files of ``make eco-handoff``.
- The Liberty views change. The clock-to-``out_valid`` arc at SS grows from
  347.5 to 388.1 ps (rise, first table point), because the ``out_valid``
  register now also drives the new flag's next-state gate 28 um away. The
  block's ``out_valid`` output keeps +249.9 ps of setup at SS against its
  355 ps budget (+296.4 ps in 1.1). The setup arc of ``out_ready`` grows by
  about 10 ps, and ``out_ready`` keeps +92.0 ps of setup at SS (+101.2 ps in
  1.1).
- Built again by the flow of 1.1 from these views, the column keeps its
  four ``out_k_ready`` input buffers at BUFx4 where 1.1's repair had sized
  them down to BUFx2. Its ports, pins, clock tree and layers V4 to M9 stay
  as in 1.1 (sign-off's ``[frozen]`` check of ``txpc_column_eco`` in
  release 1.2). Release 1.2.1 replaces that column by 1.1's (below).
- STATUS bit 4 OUTPUT_STALL and REVISION ``0x0102`` are the only change of
  function. The flag is a spare register outside the scan chains. Scan
  shift can clear it but never set it, so the chip must apply a core reset
  after scan test before firmware reads STATUS.
- The spare list of 1.2 (``views/eco/txpc_spares.csv``) leaves out the 11
  cells that the change used. The 16 REVISION partner ties are all still
  free.

Release 1.2.1
-------------

A chip keeps the layout of release 1.1's column and takes the views of the
changed block. The column's netlist, cells, places, wires, grid and pins
are 1.1's, equal by SHA-256 to the column that a rebuild of release 1.1
gives (``eco/column_start.sha256``, ``make eco-column-start``), so no mask of
the column's own changes. Only the four copies change, on the block's own
M1 to M4 and V1 to V3, as in release 1.2 (``doc/release_1.2.1.rst``).

- The chip takes the block's GDS, netlist, SPEF and Liberty at SS, TT and FF
  of release 1.2 (``views/eco/``, ``make eco-handoff``). The LEF and the
  pin-order file stay those of 1.1 (``views/txpc.lef``,
  ``views/txpc_pins.csv``), which the views of 1.2 equal byte for byte.
- 1.1's column drives each ``out_ready`` pin through a BUFx2 input buffer.
  With the new block the ``out_k_ready`` paths keep at least +102.3 ps of
  setup at SS and +48.6 ps of hold at FF, against +111.1 and +50.6 ps with
  1.1's block (layout timer, ``make eco-column-ready``, run r15).
- The column of 1.2, built again by the flow of 1.1 with BUFx4 input
  buffers, is not delivered.

Release 1.2.2
-------------

Release 1.2.2 is the same combination as 1.2.1, with the column signed off
as an unchanged level, and it gathers the hand-off that 1.2.1 could not
(``doc/release_1.2.2.rst``). **A chip that keeps release 1.1's column takes
the hand-off of release 1.2.2** (``make eco-handoff``): the block's GDS,
netlist, SPEF, Liberty at SS, TT and FF, SDC and spare list of release 1.2,
equal to 1.2's by SHA-256, with the LEF and the pin-order file of release
1.1 and both levels' sign-off reports. The column itself, its cells,
places, wires, grid and pins, is release 1.1's and has no new file.

Release 1.3, speed grade at 1.25 GHz
------------------------------------

Release 1.3 is release 1.2's block laid out anew for a core clock of
0.8 ns, as ``txpc_1250`` and the column ``txpc_column_1250``
(``doc/release_1.3.rst``). Its outline, pins, pin order and LEF abstract are
those of release 1.1 byte for byte (``grade-views-equal``, r18), so the
placing rules, the pin-order file and the ends of the column above apply
unchanged, and the column's seams again give 1,668 pairs of meeting shapes
on one net each (``column-abutment``, r18). The figures in this section
come from run r18. A chip that takes the speed grade must change the
following.

- **Clock.** ``clk`` runs at 800 ps. ``pclk`` and scan shift stay at 5 ns.
  The port budgets of the chip's side keep their absolute values (400 ps
  on ``in_*``, 355 ps on ``out_*``, 320 ps a hop, 2.5 ns on APB), counted
  from the mean register arrival, while the block's side of each port
  shrinks with the period.
- **Views.** Port timing comes from the speed grade's Liberty at SS, TT
  and FF (``views/1250/``, and the hand-off of ``make grade-handoff`` in
  ``build/txpc_1250/handoff``), not from 1.2's. The views agree with flat
  timing within 0.78 ps (``check-views``). Every pin that an abutted copy
  drives presents at most 3 fF, the load its driver is timed with, and the
  largest is ``s_scan_in[3]`` with 2.94 fF at FF (``grade-pin-caps``). The
  exception is ``s_rst_n`` with 7.25 fF at SS, whose feedthroughs are timed
  with their real loads across the column. The clock pins present 7.29 fF
  (``clk``) and 9.21 fF (``pclk``) at SS, against 11.32 and 8.21 fF in 1.1.
- **Power.** A copy draws 66.74 mW on the workload at TT, which is 95.3 mA
  on each rail at 0.7 V, and the column 267.2 mW (sign-off). The SRAMs
  take 29.6 mW of a copy's figure, counted at 2.0 mW each on top of
  their views, the specification's 1.8 mW scaled with the clock. With the
  stream idle a copy draws 1.94 mW at TT, 1.166 mW of it in the standard
  cells, which is 3.07% of the cells' full load (``check-power``). The drop
  is 0.84% (VDD) and 0.70% (VSS) inside a copy against its 1.0% share,
  and 0.91% (VDD) and 1.02% (VSS) in the column's grid against 2.0%
  (sign-off). The grid carries about 12% more current than with release
  1.2.
- **Scan.** OUTPUT_STALL is a scan flop on chain 5, so scan test needs no
  core reset after it on the flag's account. The stitch is new, and the
  chain lengths and inverters differ from 1.1's (table below).
- **Capture edge.** A command to a core-domain register is taken at
  ``clk`` edge 9 or 10 after the ``pclk`` edge that starts the access
  phase, and a write of 1 acts at edge 10 or 11 (``doc/interface.rst``).
  At 888.9 ps these are edges 8 or 9 and 9 or 10.
- **REVISION.** It reads ``0x0102`` in both products, because the function
  is 1.2's. Software cannot tell the speed grade by it, so a chip that
  needs firmware to know the grade must provide that elsewhere.

In the column the ``clk`` trunk takes 73.2 ps and the ``pclk`` trunk
75.7 ps at SS (column layout). The column's flow sized the frame's 411
port buffers again for 0.8 ns, to 217 ``BUFx4_ASAP7_75t_R``, 193 ``BUFx2_ASAP7_75t_R``
and one ``BUFx2_ASAP7_75t_SL``, and each ``out_k_ready`` enters through a
``BUFx2``. The copy's clock arrivals, with the constraints' driver and the
5% derate (``integration-figures``):

=======  ======  ===========  =======  =========  =================  =====================
clock    corner  earliest ps  mean ps  latest ps  root buffer ps     register transition ps
=======  ======  ===========  =======  =========  =================  =====================
clk      SS      173.5        196.5    222.6      10.1               38.5
clk      TT      129.4        148.8    169.2      7.4                26.9
clk      FF      105.2        122.8    141.2      5.9                22.9
pclk     SS      97.6         106.6    115.5      13.5               35.2
pclk     TT      75.1         82.0     88.8       9.9                26.6
pclk     FF      63.0         68.7     74.4       8.0                22.7
=======  ======  ===========  =======  =========  =================  =====================

From the column's ports the mean arrival at the copies' registers is
260.7, 201.6 and 169.9 ps on ``clk`` and 171.8, 136.6 and 117.8 ps on
``pclk`` at SS, TT and FF (``flat-timing``), the values that the column's
constraints now use. The column's ``clk`` arrivals span 233.4 ps (early) to
291.2 ps (late) at SS, 57.8 ps of skew (``check-column-clock``).

The reset feedthroughs take at most 66.0 ps (``s_rst_n``) and 116.7 ps
(``s_presetn``) at SS, so a reset edge reaches copy 3 within 198 ps or
350 ps of copy 0, less than one 800 ps period, and the copies still leave
reset within one cycle of each other (``integration-figures``).

The chains, walked on the final database:

=====  ======  ===============  ====================  ================  =====================
chain  clock   flops per copy   inverters per copy    copy's output     flops in the column
=====  ======  ===============  ====================  ================  =====================
0      clk     1,270            12                    true              5,080
1      clk     1,271            2                     inverted          5,084
2      clk     1,271            28                    inverted          5,084
3      clk     1,271            28                    inverted          5,084
4      clk     1,271            108                   inverted          5,084
5      clk     1,271            18                    inverted          5,084
6      clk     1,271            30                    inverted          5,084
7      clk     1,271            14                    inverted          5,084
8      pclk    200              0                     true              800
=====  ======  ===============  ====================  ================  =====================

A copy holds 10,367 scan flops, and chain 4, which was true in 1.1, now
inverts. Every chain of the column still shifts out uninverted, and the
column's shift simulation confirms the lengths (``check-column-scan``).

Scan enable at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~

The window of an at-speed capture follows from the figures as in Scan
enable across the column, with the speed grade's figures. Scan enable
reaches the first SE pins of copy 0 after 268.6 ps at SS and 152.2 ps at FF,
and the last of copy 3 after three feedthroughs and copy 3's tree,
3 x 121.6 + 392.4 = 757.2 ps at SS and 3 x 69.9 + 227.3 = 437.0 ps at FF
(``integration-figures``). The ``clk`` arrivals at FF were not measured,
so the latest is bounded by the SS figure of 291.2 ps and the earliest is
taken as 0 ps. All figures are in ps:

=======================================================  ==========================  ==========================
bound on t after the edge, without SE times and buffer   SS                          FF
=======================================================  ==========================  ==========================
earliest t (hold)                                        291.2 - 268.6 = 22.6        291.2 - 152.2 = 139.0
latest t for T = 800 ps (setup)                          800 + 233.4 - 757.2         800 + 0 - 437.0 = 363.0
                                                         = 276.2
=======================================================  ==========================  ==========================

Scan enable may therefore change between 139.0 ps (FF) plus the SE hold
time and 276.2 ps (SS) less the SE setup time and the frame buffer after
the last shift edge at the column's ``clk`` port, a window of 137.2 ps
before those times, where 888.9 ps left 238.0 ps. It settles across the
column within 488.6 ps at SS and 284.8 ps at FF, less than one period. A
tester that cannot place the change in this window keeps the capture two
core periods after the last shift edge. In shift at 5 ns a change at
2,500 ps still comes 2,361.0 ps after the hold bound and 1,976.2 ps before
the setup bound of the next edge. The ``pclk`` registers see the latest
``pclk`` arrival near 195 ps at SS (115.5 ps in the copy and the 75.7 ps
trunk with its 5% derate), below the 291.2 ps of ``clk``, so the ``clk``
bound covers them, and the rule for a ``pclk`` capture above stays. These
windows are derived from the figures and were not simulated with delays.

Release 1.4, compact derivative
-------------------------------

Release 1.4 is release 1.3's RTL laid out anew at 888.9 ps in an outline
of 181.44 x 90.72 um, as ``txpc_compact`` and the column
``txpc_column_compact`` (``doc/release_1.4.rst``). The figures in this
section come from the final layout of run r21 and from the sign-off and
own checks of run r22 on it. A chip
that takes the derivative must change the following. Whatever is not named
here is as in the sections above: the ends of the column, the behaviour of
the resets, the registers of APB, slot strobe and time base at each hop
(one on each way, ``compact-integration-figures``) and the use of the
spare cells.

Outline and column
~~~~~~~~~~~~~~~~~~

A copy is 181.44 x 90.72 um, 336 rows of 0.27 um by 3,360 sites, against
199.854 x 99.9 um. Every copy stands in R0, and copy k sits 90.72 k um
above copy 0. The x of each origin must be a multiple of 0.432 um and the
y of copy 0 a multiple of 2.16 um, as before. 90.72 um is 42 x 2.16 um and
1,890 M4 pitches, so every copy now lies on the 2.16 um step and on one M4
track pattern, and the west and east pins of copies 1 to 3 need no track
pattern of their own.

The rows on the south and north edges stay empty, so the outermost rails
lie at y = 0.27 um and 90.45 um and each seam leaves 0.54 um without cells
or rails. Nothing of a copy lies past its outline in the LEF or the GDS
(``compact-check-lef``). Besides the M5 signal pins and the M7 supply
pins, the M5 straps over the store now reach the north edge, at the x of
bank 3's straps on the south edge: VSS at x = 109.704 + 5.4 n um and VDD
at x = 109.896 + 5.4 n um, for n = 0 to 3. In a column they meet VSS on
VSS and VDD on VDD, and ``compact-column-abutment`` finds 939 pairs of
meeting shapes at the three seams of ``txpc_column_compact``, each on one
net. A chip that puts its own rows or wires next to a copy's north or
south edge must keep them off these shapes.

``txpc_column_compact`` is 193.536 x 375.84 um, against 211.950 x
412.560 um for ``txpc_column``, so the column is 36.72 um shorter and
18.414 um narrower. Four bare copies stand 362.88 um tall (399.6 um in
1.1). The column's frame keeps 1.1's strips, 6.048 um on
the west and east sides and 6.48 um on the south and north. Its ports and
ties are those of 1.1's column, its outputs are timed with 10 fF, and each
clock keeps a trunk of three ``BUFx16f_ASAP7_75t_SL`` in the west frame.
The port buffers are 199 ``BUFx4_ASAP7_75t_R``, 207 ``BUFx2_ASAP7_75t_R``
and 5 ``BUFx3_ASAP7_75t_R``, the last on each ``out_k_ready`` and on
``s_presetn`` (column layout, r21).

Pins
~~~~

The pins keep the names, order, edges, layers and directions of 1.1's
pin-order file (``compact-pin-order``, 330 pins), but every position
changes. The chip must take them from ``views/compact/txpc_pins.csv``,
which has the format of 1.1's file:

=====  ====  =====  ========  ========  =========================  =========================
edge   pins  layer  pitch,    pitch,    positions, 1.1 (um)        positions, 1.4 (um)
                    1.1       1.4
=====  ====  =====  ========  ========  =========================  =========================
west   36    M4     0.48 um   0.48 um   y = 41.532 to 58.332       y = 36.972 to 53.772
east   34    M4     0.48 um   0.48 um   y = 6.540 to 22.380        y = 4.236 to 20.076
south  130   M5     0.288 um  0.240 um  x = 137.436 to 174.588     x = 129.948 to 160.908
north  130   M5     0.288 um  0.240 um  x = 137.436 to 174.588     x = 129.948 to 160.908
=====  ====  =====  ========  ========  =========================  =========================

The north and south pins stand at five M5 tracks (0.240 um) where 1.1 had
six (0.288 um), in the band between the halos of bank 3 and the skid bank.
Every ``s_`` pin lies at the x of its ``n_`` twin (0.000 um apart,
``compact-pin-order``), so copies still abut pin on pin. ``clk`` is at
y = 45.132 um and ``pclk`` at 45.612 um.

Views and port timing
~~~~~~~~~~~~~~~~~~~~~

Port timing comes from the derivative's Liberty at SS, TT and FF
(``views/compact/``, and the hand-off of ``make compact-handoff`` in
``build/txpc_compact/handoff``), not from the views of 1.1, 1.2 or 1.3.
The views agree with flat timing within 0.51 ps at SS, 0.45 ps at TT and
0.38 ps at FF (``compact-check-views``). No timed path runs from a port
through an SRAM pin (``compact-integration-figures``), so the port arcs do
not rest on the SRAM model. The port budgets of the chip's side are those
of 1.2.2 (400 ps on ``in_*``, 355 ps on ``out_*``, 320 ps a hop, 2.5 ns on
APB), counted from the mean register arrival.

=====================================  ============  ============  ============
pin capacitance (views)                SS            TT            FF
=====================================  ============  ============  ============
``clk``                                11.29 fF      11.39 fF      11.54 fF
``pclk``                               10.27 fF      10.37 fF      10.52 fF
``s_scan_en``                          0.69 fF       0.73 fF       0.79 fF
largest pin that an abutted copy       1.09 fF       1.15 fF       1.23 fF
drives (``s_apb_paddr[3]``)
``s_rst_n``                            0.63 fF       0.66 fF       0.71 fF
``s_presetn``                          3.18 fF       3.23 fF       3.30 fF
=====================================  ============  ============  ============

Every pin that an abutted copy drives stays within the 3 fF that its
driver is timed with (``compact-pin-caps``). ``s_presetn`` presents more,
and is reported only, because its feedthrough is timed with its real
loads across the column. In 1.1 the clock pins presented 11.32 fF
(``clk``) and 8.21 fF (``pclk``) at SS.

Power and drop
~~~~~~~~~~~~~~

The supply pins are 17 M7 straps for each rail, 0.544 um wide and as tall
as the copy: VSS at x = 1.728 + 10.8 n um and VDD at x = 2.400 + 10.8 n um,
for n = 0 to 16 (``views/compact/txpc.lef``). The copy's drop was solved
with every M7 pin held at the supply, so the chip must join every pin of
both rails.

On the workload at TT a copy draws 59.39 mW, 84.8 mA on each rail at
0.7 V, or about 5.0 mA a pin where 1.1 had 4.5 mA (sign-off, r22). The
SRAMs take 26.70 mW of it, counted at 1.8 mW each on top of their views.
With the stream idle a copy draws 1.78 mW, 1.011 mW of it in the standard
cells, which is 3.02% of the cells' full load (``compact-check-power``).
The column draws 237.7 mW on the workload (sign-off, r22).

The 3% of static drop per rail is shared differently from 1.1's 1.0% and
2.0%:

===============================  =====  ============  ============  ==========================
level                            share  VDD           VSS           run
===============================  =====  ============  ============  ==========================
``txpc_compact``, M1 to M7       1.2%   0.48%         0.54%         sign-off, r22
``txpc_column_compact``, M8, M9  1.8%   1.05%         1.09%         sign-off, r22
===============================  =====  ============  ============  ==========================

The copy spends more of the 3% because it draws about 31% more cell
current per area of free rows, so the grid above it keeps only 1.8%. A
chip that places bare copies on a grid of its own must meet 1.8%, not
2.0%, by its own analysis. The plan estimated the column's drop at 0.96%
(VDD) and 1.08% (VSS) by scaling 1.1's figures (``doc/spec.rst``).

The column's grid, fed from bumps:

=====  ========  ========  ===========================================================
layer  width     pitch     placement
=====  ========  ========  ===========================================================
M8     2.0 um    9.072 um  across the column, VSS from y = 14.052 um and VDD 3.0 um
                           above it, so that a VSS strap lies 1.5 um below and a VDD
                           strap 1.5 um above every copy's mid-height, with V7 cuts at
                           each crossing with an M7 pin
M9     2.0 um    6.0 um    along the column, VSS from x = 2.5 um and VDD from 5.5 um
bumps  16 um     42 um     for each rail, VDD from (2.293, 30.42) um, VSS offset by
                           21 um in x and y, the arrays kept in place against the
                           column's centre (``compact/column_bumps.py``), 648 feed
                           points on each rail
=====  ========  ========  ===========================================================

Clocks
~~~~~~

``clk`` and ``pclk`` still enter each copy on the west edge near
mid-height, 0.48 um apart on M4. The copy's arrivals, counted as in
Clocks above with the constraints' driver and the 5% derate
(``compact-integration-figures``):

=======  ======  ===========  =======  =========  =================  =====================
clock    corner  earliest ps  mean ps  latest ps  root buffer ps     register transition ps
=======  ======  ===========  =======  =========  =================  =====================
clk      SS      179.4        204.1    229.9      17.0               49.2
clk      TT      135.5        153.9    172.5      12.4               34.9
clk      FF      111.2        126.8    142.1      10.2               30.2
pclk     SS      100.7        109.3    118.0      15.3               31.9
pclk     TT      76.9         83.7     90.3       11.2               23.4
pclk     FF      64.3         70.0     75.6       9.1                19.8
=======  ======  ===========  =======  =========  =================  =====================

The constraints' driver gives 33.4 ps of transition at ``clk`` and
32.1 ps at ``pclk`` at SS, within the pins' ``max_transition`` of 80 ps.

A copy's ``clk`` arrivals span 179.5 ps (early) to 230.0 ps (late) at SS,
50.5 ps of skew (``compact-check-clock``). The derivative holds a copy to
270 ps and 60 ps, where 1.1 held 295 ps, because the column's trunk with
its late derate must still fit in 350 ps. The check's run in r22 still
held 295 ps (release notes). In the column the trunks take
74.3 ps (``clk``) and 73.9 ps (``pclk``) at SS, with 0.1 ps between copies
(column layout, r21). The column's ``clk`` arrivals span 236.5 ps (early)
to 295.3 ps (late) at SS, 58.8 ps of skew, against 350 and 80 ps
(``compact-check-column-clock``).

From the column's ports the mean arrival at the copies' registers is
265.3, 205.7 and 173.6 ps on ``clk`` and 171.4, 135.9 and 117.1 ps on
``pclk`` at SS, TT and FF (``compact-flat-timing``). These are the
latencies of the virtual clocks in ``constraints/txpc_column_compact_*.sdc``,
and flat timing fails when the two differ by more than 1 ps. A chip that
balances the column against the front end uses these means.

Resets
~~~~~~

The feedthroughs, timed from pin to pin as in Resets above
(``compact-integration-figures``):

==================================  ======  =======  =======
feedthrough                         corner  minimum  maximum
==================================  ======  =======  =======
``s_rst_n`` to ``n_rst_n``          SS      83.7 ps  95.5
``s_rst_n`` to ``n_rst_n``          TT      60.4     69.4
``s_rst_n`` to ``n_rst_n``          FF      47.2     54.4
``s_presetn`` to ``n_presetn``      SS      57.6     66.2
``s_presetn`` to ``n_presetn``      TT      41.9     48.7
``s_presetn`` to ``n_presetn``      FF      33.3     38.9
==================================  ======  =======  =======

At SS a reset edge reaches copy 3 within 3 x 95.5 = 287 ps (``s_rst_n``)
or 3 x 66.2 = 199 ps (``s_presetn``) of copy 0, less than one 888.9 ps
period, so the copies still leave reset within one cycle of each other.
The ``s_rst_n`` feedthrough has no register (``rst_n_hop_registers`` 0).

Scan
~~~~

OUTPUT_STALL is a scan flop, flop 1,006 of 1,271 on chain 5, as in 1.3, so
scan test needs no core reset after it on the flag's account. The stitch is
the derivative's own, walked on the final database
(``compact-integration-figures``, scan stitch record
``build/txpc_compact/scan_chains.txt``):

=====  ======  ===============  ====================  ================  =====================
chain  clock   flops per copy   inverters per copy    copy's output     flops in the column
=====  ======  ===============  ====================  ================  =====================
0      clk     1,270            12                    true              5,080
1      clk     1,271            2                     inverted          5,084
2      clk     1,271            6                     inverted          5,084
3      clk     1,271            10                    inverted          5,084
4      clk     1,271            48                    inverted          5,084
5      clk     1,271            0                     inverted          5,084
6      clk     1,271            12                    inverted          5,084
7      clk     1,271            2                     inverted          5,084
8      pclk    200              0                     true              800
=====  ======  ===============  ====================  ================  =====================

Every chain of the column shifts out uninverted, and the column's shift
simulation passed 128 bits through each (``compact-check-column-scan``).
The scan enable tree has 11,209 loads, the 10,367 scan flops and 842
clock gates, under 479 leaf, 40 branch and 6 trunk buffers and the root
(scan stitch). Its worst transition at an SE or test enable pin is 86.8 ps
at SS, at ``u_gate_skid``, against 160 ps.

The tester's window for scan enable follows as in Scan enable across the
column, with the figures of r22. Scan enable reaches the first SE pins of
copy 0 after 261.2 ps at SS and 145.3 ps at FF, and the last of copy 3
after three feedthroughs and copy 3's tree, 3 x 118.1 + 373.6 = 727.9 ps
at SS and 3 x 65.8 + 218.5 = 415.9 ps at FF (``compact-integration-figures``).
The column's ``clk`` arrivals at FF were not measured, so the latest is
bounded by the SS figure of 295.3 ps and the earliest is taken as 0 ps.
All figures are in ps:

=======================================================  ==========================  ==========================
bound on t after the edge, without SE times and buffer   SS                          FF
=======================================================  ==========================  ==========================
earliest t (hold)                                        295.3 - 261.2 = 34.1        295.3 - 145.3 = 150.0
latest t for T = 888.9 ps (setup)                        888.9 + 236.5 - 727.9       888.9 + 0 - 415.9 = 473.0
                                                         = 397.5
=======================================================  ==========================  ==========================

Scan enable may therefore change between 150.0 ps (FF) plus the SE hold
time and 397.5 ps (SS) less the SE setup time and the frame buffer after
the last shift edge at the column's ``clk`` port, a window of 247.5 ps
before those times (238.0 ps in 1.1's column). It settles across the
column within 466.7 ps at SS and 270.6 ps at FF. In shift at 5 ns a change
at 2,500 ps comes 2,350.0 ps after the hold bound and 2,008.6 ps before
the setup bound of the next edge. The latest ``pclk`` arrival lies near
196 ps at SS (118.0 ps in the copy and the 73.9 ps trunk with its 5%
derate), below the 295.3 ps of ``clk``, so the ``clk`` bound covers the
``pclk`` registers, and the rule for a ``pclk`` capture above stays. These
windows are derived from the figures and were not simulated with delays.

Registers and software
~~~~~~~~~~~~~~~~~~~~~~

- **Capture edge.** A command to a core-domain register is taken at
  ``clk`` edge 8 or 9 after the ``pclk`` edge that starts the access phase,
  as in 1.2.2 (``compact-eco-stall-sweep``), not at 1.3's edges 9 or 10.
- **REVISION.** It reads ``0x0102``, as in 1.2.2 and 1.3, because the
  function is theirs (``compact-check-revision-metal``). Software cannot
  tell the three products apart by it, so a chip that needs firmware to
  know the product must provide that elsewhere. The 16 partner ties still
  allow a new value by a change of metal alone.
- **Spare cells.** The fabric is 1.1's, 480 cells in 32 groups, 1.01% of
  the 47,412 placed cells, and every point of the rows lies within 16.0 to
  16.7 um of a spare of each kind, closer than in 1.1
  (``compact-check-spares``). The list is ``views/compact/txpc_spares.csv``.

Release 1.5, low-power revision
-------------------------------

Release 1.5 is the compact derivative with less power on the workload, as
``txpc_compact_lp`` and the column ``txpc_column_compact_lp``
(``doc/release_1.5.rst``). It takes 1.4's place with no change to the
chip's floorplan: the outline, pins, pin order, abstract, column frame,
grid, bumps, register map, REVISION ``0x0102`` and the ``clk``-domain
cycle counts at the ports are 1.4's. The revision's pin-order file is
byte-equal to ``views/compact/txpc_pins.csv``, and its LEF equals
``views/compact/txpc.lef`` in size, pins and the obstructions of M1 to M7
(``lp-pin-order``). The figures below come from run r26. A chip that takes
1.5 in place of 1.4 must change the following.

- **Column clock.** The copies' registers see ``clk`` later. The column's
  mean register arrival is 273.6, 209.0 and 173.2 ps at SS, TT and FF,
  against 265.3, 205.7 and 173.6 ps, and ``pclk``'s 173.5, 136.7 and
  116.9 ps, against 171.4, 135.9 and 117.1 ps
  (``constraints/txpc_column_compact_lp_*.sdc``, ``lp-flat-timing``). A
  chip that keeps 1.4's balance loses 8.3 ps at SS on every path into or
  out of the column's ``clk`` registers, or moves its column tap by that
  much. The column's insertion stays within 350 ps (``lp-check-column-clock``).
- **Copy timing views.** The copy's hand-off SDC and Liberty move with the
  clock: at SS the late ``clk`` arrival at the registers is 228.03 ps
  against 219.06 ps and the early one 196.76 ps against 189.07 ps, so for
  example ``in_data`` is timed with an input delay of 628.03 ps in place of
  619.06 ps. A chip that times a lone copy must take ``views/compact_lp/``.
- **Scan.** The revision has 1,483 registers fewer, so every chain is
  shorter and five change the sense in which they shift out. OUTPUT_STALL
  is flop 818 of 1,086 on chain 5. A test program written for 1.4 does not
  fit 1.5.

- **Power.** A copy draws 55.52 mW on the workload at TT, 28.82 mW of it
  in cells, against 59.39 and 32.69 mW, and the idle cells draw 3.05% of
  the load (``lp-check-power``). The column's grid and bumps are 1.4's.
- **Spare cells and REVISION.** The 480 spare cells keep 1.4's places. The
  16 REVISION tie partners follow the placement and lie up to 5.4 um from
  1.4's, so ``views/compact_lp/txpc_spares.csv`` differs from 1.4's list
  in those 16 rows alone. A change of REVISION by metal must take the
  revision's list (``lp-check-revision-metal``).

The revision's scan chains:

=====  ======  ===============  ====================  ================  =====================
chain  clock   flops per copy   inverters per copy    copy's output     flops in the column
=====  ======  ===============  ====================  ================  =====================
0      clk     1,085            4                     inverted          4,340
1      clk     1,086            6                     true              4,344
2      clk     1,085            8                     inverted          4,340
3      clk     1,086            8                     true              4,344
4      clk     1,085            8                     inverted          4,340
5      clk     1,086            10                    true              4,344
6      clk     1,085            4                     inverted          4,340
7      clk     1,086            10                    true              4,344
8      pclk    200              2                     true              800
=====  ======  ===============  ====================  ================  =====================

The copy's output sense follows the parity of flops and inverters
(``lp-integration-figures``). Every chain of the column still shifts out
uninverted, and the column's shift simulation passes 128 bits through
each (``lp-check-column-scan``).

Everything else is as for 1.4 in the section above.

Releases 1.2.3, 1.3.1, 1.4.1 and 1.5.1, reset window
----------------------------------------------------

Each of these releases is its predecessor (1.2.2, 1.3, 1.4 and 1.5) with
``in_ready`` low from the third rising ``clk`` edge after ``s_rst_n`` falls
and ``s_apb_pready`` low from the third rising ``pclk`` edge after
``s_presetn`` falls, one edge earlier than before (``interface.rst``,
Resets). Function, register map, REVISION (``0x0102``), clocks, outlines,
pins, pin order, LEF, grid and bumps are unchanged, so REVISION does not
tell a mended copy from its predecessor. The figures below come from run
r30, whose layouts the release runs r31 and r34 rebuilt byte for byte.
The four releases were signed off in r34.

- **1.2.3** is again a metal-only change on release 1.1's routed block. The
  mend adds four spares, 13 in all, and the change now touches M1 to M6 and
  V1 to V5 (1.2.2: M1 to M4, V1 to V3). The column is 1.1's, as in 1.2.2.
  The chip takes the block's GDS, netlist, SPEF, Liberty, SDC and spare
  list from ``views/eco/`` and ``make eco-handoff``; the LEF and the
  pin-order file stay 1.1's.
- **1.3.1, 1.4.1 and 1.5.1** are laid out anew, so every layer of the block
  changes and each hand-off must be taken whole (``views/1250/``,
  ``views/compact/``, ``views/compact_lp/``). The scan chains are stitched
  anew: every chain keeps its length and its output sense, but the order of
  its flops and the inverters on it change, so a test program written for
  the predecessor does not fit.

Inverters on each scan chain of a copy (flops per chain as before):

=====  ======  ======  ======
chain  1.3.1   1.4.1   1.5.1
=====  ======  ======  ======
0      2       10      4
1      2       6       8
2      6       4       2
3      18      12      6
4      26      8       0
5      4       10      16
6      6       6       4
7      2       6       8
8      0       2       0
=====  ======  ======  ======

Mean register arrival in the column, SS / TT / FF, in ps (flat timing):

=======  ========================  ========================  ===========================
release  ``clk``                   ``pclk``                  column SDC
=======  ========================  ========================  ===========================
1.3.1    259.2 / 201.0 / 169.8     172.2 / 136.4 / 117.2     1.3's, 260.7 / 171.8 at SS
1.4.1    257.6 / 199.8 / 168.6     170.4 / 135.5 / 116.8     equal within 0.1 ps
1.5.1    264.8 / 202.1 / 167.7     175.2 / 138.1 / 118.2     equal within 0.1 ps
=======  ========================  ========================  ===========================

The figures of the sections above for 1.3, 1.4 and 1.5 (port and
feedthrough delays, clock insertion, scan-enable windows, power) were
measured on the layouts before the mend and were not measured again in
this form. The hand-off files and the sign-off reports that each hand-off
gathers hold the mended figures.

Runs behind the figures
-----------------------

Release 1.1 was laid out again in r11, from the same outline, pins and pin
order, and the own checks named below ran on that layout. The block's
sign-off ended ``SIGNOFF PASS txpc: 29 passed``. The column's stopped in
coverage alone, whose build of the column bench failed to compile in the
simulator's generated code; the bench was changed (``runs/r11_integration.rst``).
The release run r12 rebuilt both levels from the release commit with the
same DEF, netlist and parasitics as r11, and its release runs ended ``SIGNOFF
PASS`` on both levels (``runs/r12_release.rst``). The figures of release 1.0
that the notes still quote come from r07 and r09. Release 1.0 itself is the
layout signed off in r06 and rebuilt unchanged by the release run r10.

======================  ==========================================  ==================================================
run                     target                                      log or report
======================  ==========================================  ==================================================
r11                     ``signoff run signoff/txpc.toml`` and       ``build/signoff/txpc/report.json``,
                        ``signoff run signoff/txpc_column.toml``    ``build/signoff/txpc_column/report.json``,
                        on the 1.1 layout, then the own checks      ``runs/r11_integration.rst``
views                   ``make views``                              ``build/txpc/logs/views_SS.log``, ``_TT``, ``_FF``,
                                                                    and the views in ``build/txpc/views/``
check-views             ``make check-views``                        ``build/checks/views.log``
check-clock             ``make check-clock``                        ``build/checks/clock.log``
check-lef               ``make check-lef``                          ``build/checks/lef.log``
check-spares            ``make check-spares``                       ``build/checks/spares.log``
scan stitch             the layout's scan stitch stage              ``build/txpc/logs/scan_stitch.log``
column-layout           ``make column-layout``                      ``build/txpc_column/final.figures``,
                                                                    ``build/txpc_column/final.v``
flat-timing             ``make flat-timing``                        ``build/txpc_column/flat/func_SS.log``, ``_TT``,
                                                                    ``_FF``
check-column-clock      ``make check-column-clock``                 ``build/checks/column/clock.log``
check-column-scan       ``make check-column-scan``                  ``build/checks/column/scan.log``
column-abutment         ``make column-abutment``                    ``build/checks/column/abutment.log``
check-power             ``make check-power`` on the final netlist   ``build/checks/power/power.log``,
                        and SPEF                                    ``idle_power.rpt``, ``load_power.rpt``
integration-figures     ``make integration-figures``                ``build/txpc/integration/SS.log``, ``TT.log``,
                                                                    ``FF.log``
pin-order               ``flow/pin_order.py`` on the final DEF, as  ``views/txpc_pins.csv``
                        ``make views`` runs it
r07 (release 1.0)       ``signoff run signoff/txpc_column.toml``    ``runs/r07_column.rst``
r09 (release 1.0)       own checks and both levels' sign-off on     ``runs/r09_closure.rst``
                        the views and column of release 1.0
r10 (release 1.0)       ``make signoff SIGNOFF_FLAGS=--release``    ``runs/r10_release.rst``
                        from a clean checkout
r18 (release 1.3)       both levels of the speed grade laid out     ``runs/r18_speed_grade.rst``,
                        and signed off, and every ``make grade-``   ``build/checks_1250/``,
                        check on them                               ``build/txpc_1250/integration/``
r19 (release 1.3)       ``make signoff SIGNOFF_FLAGS=--release``    ``runs/r19_release.rst``
                        from a clean checkout of b238062
r20 (release 1.4)       1.1's floorplan scaled to the compact       ``runs/r20_compact_trial.rst``,
                        outline, placed and routed, and 1.1's       ``build/compact_trial1``, ``build/measure``
                        layout measured at the same stages
r21 (release 1.4)       floorplan trials e1 to e4, then             ``runs/r21_compact_floorplan.rst``,
                        ``make compact-layout`` and                 ``build/txpc_compact/figures.txt``,
                        ``make compact-column-layout``              ``build/txpc_column_compact/final.figures``
r22 (release 1.4)       ``signoff run`` with ``--record`` on        ``runs/r22_compact_signoff.rst``,
                        ``signoff/txpc_compact.toml`` and           ``build/so_compact3/report.json``,
                        ``signoff/txpc_column_compact.toml``,       ``build/so_column_compact3/report.json``,
                        then every ``make compact-`` check, on      ``build/checks_compact/``,
                        the layout of r21                           ``build/txpc_column_compact/flat/``
r23 (release 1.4)       ``make signoff SIGNOFF_FLAGS=--release``    ``runs/r23_release.rst``
                        from a clean checkout of fac9e55
r25 (release 1.5)       trials of the low-power means, each laid    ``runs/r25_lowpower_trials.rst``,
                        out and measured by sign-off's power check  ``build/exp_lp1`` to ``exp_lp8``
r26 (release 1.5)       ``signoff run`` with ``--record`` on        ``runs/r26_lowpower_signoff.rst``,
                        ``signoff/txpc_compact_lp.toml`` and        ``build/signoff/txpc_compact_lp/``,
                        ``signoff/txpc_column_compact_lp.toml``,    ``build/signoff/txpc_column_compact_lp/``,
                        then every ``make lp-`` check               ``build/checks_compact_lp/``
======================  ==========================================  ==================================================
