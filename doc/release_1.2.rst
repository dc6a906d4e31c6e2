Release 1.2
===========

Release 1.2 of ``txpc`` is commit 6ce1ef5. It is a metal-only change
on release 1.1 (commit 87291c6): the base layers, the cells and their
places, the clock tree, the pins and the outline are those of 1.1, and the
change moves wires and vias on M1 to M4 alone. The release run r14
made ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of that
commit: it built release 1.1 at both levels from its own RTL and scripts,
made the change on 1.1's routed block, signed off both levels of 1.2 with
nothing pending, ran every own check on the change and gathered the
hand-off (``runs/r14_release.rst``). The change itself was worked out in
run r13 (``runs/r13_eco.rst``).

What changed, and why
---------------------

- **STATUS[4] OUTPUT_STALL.** Firmware could not tell that the DFE had held
  off the output stream, which slips the transmit timing. STATUS bit 4 is
  now set at every ``clk`` edge at which ``out_valid`` is high and
  ``out_ready`` is low, is sticky, is cleared by writing 1 and by the core
  reset, and is read through the same command crossing as bits 3:0
  (``doc/interface.rst``). In the layout the flag is the spare register
  ``spare_14_DFFASRHQNx1_2`` (``output_stall`` in the RTL), with an
  asynchronous reset on the synchronized core reset like every spare
  register.
- **REVISION reads 0x0102.** The loads of bits 0 and 1 moved to the spare
  ties ``spare_22_TIELOx1_1`` and ``spare_22_TIEHIx1_1``. The REVISION ties
  keep their nets, and the partner ties stay unconnected (below).
- **How the change was made.** ``make eco`` checks that 1.1's routed
  netlist is the one handed off with 1.1, finds every net the change reads
  by the function it computes over the registers and ports it names, picks
  spares from the spare list by their distance to those nets, frees their
  inputs from the tie cells, connects them and routes the 30 touched nets
  incrementally (``flow/eco_plan.py``, ``flow/eco.tcl``). No cell is added,
  removed, moved or resized, and the clock tree is unchanged, since the
  spare register is already a sink. The RTL, bench, model and case changes
  are patches in ``eco/`` that ``make eco-tree`` applies to a copy of the
  tree, so the files of 1.1 still build 1.1.
- **Design review.** The change had a design review by reading, made
  apart from the change itself (``doc/design_review.rst``, W1 to W9). It
  gave four minor points and five notes, of which W4 and W9 stay open.

Spares used
-----------

======================  ===========================  ===============  ========
gate                    spare                        place (um)       reach um
======================  ===========================  ===============  ========
flag                    ``spare_14_DFFASRHQNx1_2``   161.9, 37.4      3.4
next value (OAI22)      ``spare_14_OAI22x1_1``       162.8, 37.7      28.0
``out_ready`` delay     ``spare_07_BUFx2_1``,        188.2, 12.8,     20.3
                        ``spare_06_BUFx2_1``         163.2, 12.8
clear (NOR2)            ``spare_21_NOR2x1_1``        137.1, 62.8      3.3
register access (NOR2)  ``spare_21_NOR2x1_2``        137.4, 62.8      4.4
STATUS and flag (NOR2)  ``spare_22_NOR2x1_1``        162.1, 62.8      22.2
read (NAND2, NAND2)     ``spare_21_NAND2x1_2``,      136.7, 62.8,     12.5
                        ``spare_21_NAND2x1_1``       136.4, 62.8
REVISION bits 0, 1      ``spare_22_TIELOx1_1``,      162.7, 62.5,     14.7,
                        ``spare_22_TIEHIx1_1``       162.7, 62.2      13.9
======================  ===========================  ===============  ========

Reach is the distance from the spare to the nearest pin of the net of 1.1
that it reads (r13). The spare list of 1.2 (``views/eco/txpc_spares.csv``)
leaves these 11 cells out, and 469 spare cells and the 16 partner ties
remain. The partner ties were not used: they have no connection in 1.1,
and sign-off's ``[frozen]`` check counts a cell that gains its first
connection as added. With the 11 used cells out, the remaining spares of
every kind but the buffer reach each row point within 18.3 to 25.0 um. The
change took the two buffers nearest the east edge, and there the nearest
remaining buffer is 41.77 um away (``eco-check-spares``, r14).

Changed masks
-------------

The change touches M1, V1, M2, V2, M3, V3 and M4, and nothing on V4 and
above, where the power grid's straps run. M1, V1 and M2 change where a new
route enters a cell pin or leaves a tie. M3 and V2 carry most of the new
routes. M4 and V3 change because eleven of the touched nets ran on M4 in 1.1 and
are routed again in full: the ``out_valid`` register's net, the STATUS
address decode, the STATUS clear, the two read-data nets of bit 4,
``cmd_wdata[36]``, a core reset net and four spare tie nets. The longest
new nets use M4 too. Sign-off's ``[frozen]`` check holds V4 to M9 to 1.1, with ports,
placement, base layers, clock tree, pins, pin order and outline. The
supply nets are unchanged (``build/txpc_eco/eco_layers.txt``).

Figures against the targets
---------------------------

=====================================  ==============  ======================  ======================
target (specification)                 limit           release 1.1 (r12)       release 1.2 (r13)
=====================================  ==============  ======================  ======================
core clock, setup at SS, block         1.125 GHz       +49.0 ps                +49.0 ps
hold at FF, block                      0 ps            +7.4 ps (7.381)         +7.3 ps (7.345)
setup at SS, column                    0 ps            +69.9 ps                +69.9 ps
hold at FF, column                     0 ps            +39.5 ps                +39.5 ps
APB clock, both modes                  200 MHz         no violation            no violation
flat timing, setup at SS / hold at FF  no violations   +43.6 / +10.6 ps        +43.6 / +10.6 ps
every copy against the block alone     equal           +45.0 ps, equal         +45.0 ps, equal
clock, column: insertion / skew        350 / 80 ps     294.9 / 57.3 ps         294.9 / 57.3 ps
clock, block plan: insertion / skew    295 / 60 ps     226.4 / 48.6 ps         226.5 / 48.6 ps
SLVT share of cells                    35%             5.75%                   5.75%
idle against full-load cell power      15%             3.12%                   3.12%
latency, empty block / largest         36 cycles       29 / 31                 29 / 31
throughput                             1 sample/cycle  1.0                     1.0
views against flat timing, worst       10 ps           0.85 ps                 0.85 ps
static IR drop, block, VDD / VSS       1.0%            0.68% / 0.64%           0.68% / 0.64%
static IR drop, column, VDD / VSS      2.0%            0.81% / 0.91%           0.81% / 0.91%
line and branch coverage, block        100%            100% / 100%             100% / 100%
mutants, block: all / control          85% / 70%       28 of 30 / 18 of 20     28 of 30 / 18 of 20
mutants, column: all / control         85% / 70%       28 of 30 / 20 of 20     28 of 30 / 20 of 20
mutants of the new logic               none            none                    10 of 10 (eco-mutants)
power on the workload, block / column  none            59.6 / 238.6 mW         59.6 / 238.6 mW
placed cells (spares aside)            about 50,000    48,016 (47,536)         48,016, of which 469
                                                                               spares remain
pin capacitance against 1.1            0.1 fF          none                    within 0.0003 fF
=====================================  ==============  ======================  ======================

The figures are the sign-off command's, but clock, SLVT, idle power, views,
flat timing, pin capacitance and the mutants of the new logic, which are the
own checks of those names. The 1.2 figures come from run r13 on the changed
layout; the release run r14 rebuilt the same netlist, SPEF and DEFs bit for
bit (``runs/r14_release.rst``).

Where a figure moved, the reason:

- Hold at FF in the block, 7.381 to 7.345 ps: the worst hold path
  (``in_data[24]`` to ``u_input_port.port_data[24]``) is not touched, and
  the layout timer gives it the same slack on both layouts. Its input delay
  counts from the register nearest the mean clock arrival, which the new
  wires moved by 0.003 ps, so sign-off's constraints take another register
  (``carry_q[12]`` of the interpolator's first rail instead of
  ``carry_q[28]`` of its second) as the reference.
- Block insertion, 226.4 to 226.5 ps: the clock tree is unchanged; the new
  wires beside its nets add coupling capacitance in extraction.
- The ``out_valid`` port: setup at SS from +296.4 to +249.9 ps and the
  clock-to-``out_valid`` arc from 347.5 to 388.1 ps (rise at the first table
  point, SS), because the register now drives 28 um more wire. ``out_ready``:
  setup from +101.2 to +92.0 ps and hold from +28.6 to +26.9 ps, from the
  new load behind its port buffer (``build/txpc_eco/eco_compare.txt``).
- Column: its repair keeps the four ``out_k_ready`` input buffers at BUFx4
  (1.1: BUFx2), since the block's ``out_ready`` setup arc grew by about
  10 ps. Sign-off's ``[frozen]`` check of the column counts 4 cells resized
  and 4 nets routed again, and keeps ports, pins, pin order, outline,
  clock tree and V4 to M9. The column's own slack is unchanged.

Hand-off
--------

``make eco-handoff`` gathered these files in ``build/txpc_eco/handoff``
in run r14, with their sums in ``SHA256SUMS`` beside them. The LEF and the
pin-order file are those of release 1.1, byte for byte (the same sums as in
``doc/release_1.1.rst``). The Liberty, SDC and spare list of 1.2 are
committed in ``views/eco/`` with these sums, and the sign-off run found
the built ones equal to them. The netlist, SPEF and DEFs of r14 equal
those of r13; the GDS carries the date of its writing in its header and
the reports their run times, so their sums change from run to run.

========================================  ================================================================
file                                      SHA-256 (r14)
========================================  ================================================================
``final.gds``                             ad30d556e5badf46f0f8faea8359acc1f8c03ec35115f24bd1aeee207d4740df
``final.spef``                            cd3289b2dda5e5d170dc67e6def57fe546855b9c31e5b5bb96ada13a0b987cd0
``final.v``                               1ebc3601097c3a4864e988fb25689ff69c7dbb538b723077ee460c0f1e86f677
``signoff/own_checks.txt``                963aaa29cdcf9bf957938440b3e66e89bdbba8974e4fbf64e1d52b3ede9e1f0b
``signoff/txpc_column_eco_report.json``   d6e8a4d778890f1be05d1dba3e9ead3f6ab9ed41e243eb573c3c809da1c2bc9a
``signoff/txpc_column_eco_summary.txt``   6f3b3c9f905446c4fc29201a1ce328ab8240ad32691358a1afa64eb7995a2c25
``signoff/txpc_eco_report.json``          0801774174ebe9ce2a00361b2d28a298c5b9520138506b3388c4558fa462ca18
``signoff/txpc_eco_summary.txt``          89d9241f6b248165e7b136fcb5ea309844fae46fb6e5b0b8d360eb825f1b96c3
``txpc.lef``                              8b391baa8017940aefabcaab5e08f3f42c210a67e372175d24b3fce876c8c889
``txpc_FF.lib``                           64638749d87120a85996c23b9a6e6147de954bd7aaaeeafc3803d27ea5888377
``txpc_SS.lib``                           089c2aba20730f8a62a9e0bd60418624266d2237567abc11ecfa43c8813bc772
``txpc_TT.lib``                           f96227ab40289b476dbe2c5283bb6f8f851d7c0dceeea855b735d4e97a59a9c8
``txpc_func_FF.sdc``                      a08ab0a07714ccd3aea9e63fc43bcd3f4b57e18179dfc5f57293fe0b1dcbfd9b
``txpc_func_SS.sdc``                      b90eac18e70c5ab16a44bbe722a12a2cf936597f855e97884deb69f96f2ccc43
``txpc_func_TT.sdc``                      218bec5738c2bfb1ace6d141d7bb14b9ba93c0f6c607b569f53b723369dfcb97
``txpc_pins.csv``                         7881dba7f705b5dbf663445fa4f6bfc8cbbc4b70c2f906bcbe47c4ec5d1b3209
``txpc_shift_FF.sdc``                     4c8896af51d1d6957d4178fafbe43e49b71b92b3eae1cfe42cadbd44c3ba2795
``txpc_shift_SS.sdc``                     ed88b2b56ab55be8e298a65fb4a102ada9db7327a3a7c90fcad5af877ddbe477
``txpc_shift_TT.sdc``                     186dd0d3252899fbba0c57cc90e4cd01ac74e746c7c66f3f3804b58060643669
``txpc_spares.csv``                       c3c31ef5031a4f877b917fa994c1b31e44df6844f9e81835ea4a697e3bb12d86
========================================  ================================================================

How to build releases 1.0 and 1.1
---------------------------------

Release 1.1 builds from its own files in this commit and in every later
one: ``make layout`` and ``make column-layout`` rebuild it, and ``make
eco-start`` holds its netlist to the sum in ``doc/release_1.1.rst``. Its
own sign-off is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of commit 87291c6, as run r12 did (``doc/release_1.1.rst``). Release 1.0 is
commit 6775900 (``doc/release_1.0.rst``). The committed views of 1.1 stay in
``views/`` and those of 1.2 are in ``views/eco/``.

What was not checked
--------------------

- The SRAMs have typical-only timing views, used at every corner with a 10%
  derate, so every path into or out of them and their power are estimates.
  The GDS holds them as empty cells, so DRC and LVS inside them were not
  run.
- The kit's DRC deck reads a sample of windows (40 of 200 in the block, 185
  of 924 in the column).
- Current density and electromigration are not judged; the kit gives no
  limits.
- The new register is not in a scan chain. Scan can clear it but not set
  it, so its next-state gate, the ``out_ready`` delay buffers and the read
  gates' faults that need it set are tested by the benches alone, and a
  core reset is needed after scan test (``doc/verification.rst``).
- Where the capture edge falls within an APB access is not specified, and
  the bench's sweep checks only that the read and clear boundaries are one
  edge apart (review W4). The first STATUS read after a core reset ends with
  PSLVERR, so bit 4 is not judged there (W9).
- The column is built again, and its four ``out_k_ready`` input buffers
  are one size larger than in 1.1's column, so a chip that keeps 1.1's
  column layout would need its own timing of the ``out_ready`` inputs with
  the views of 1.2. That combination was not signed off.
- The spare list of 1.2 leaves the used cells out; the reach of the
  remaining fabric is reported (41.77 um for BUFx2 at worst) and not held to 20 um.
- Four mutants survive the block's sign-off benches and two the column's;
  the clock-gate bench catches five and the rotator's is proved
  equivalent (``doc/verification.rst``).
- The hand-off SDC gives output ports up to 29.1 ps less slack than the
  project's constraints at SS (``n_scan_out[3]``, against 16.5 ps on the
  rebuilt 1.1). The change moved the mean clock arrival by less than
  0.01 ps, and the register nearest it, against which the project's
  constraints time the outputs, is now on the same leaf buffer as the
  register that launches ``n_scan_out[3]``. The project's own slack there
  rises by 12.5 ps, while the hand-off slack is that of 1.1
  (``doc/constraints.rst``, ``make eco-check-handoff-sdc``).
