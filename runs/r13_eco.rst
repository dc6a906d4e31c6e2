r13: the change of release 1.2
==============================

Release 1.2 adds STATUS[4] OUTPUT_STALL and reads REVISION ``0x0102``. The
change was made on release 1.1's routed block as ``make`` rebuilds it, with
spare cells alone, on 2026-12-21 on commit c045a64 and the commits up to
the one that adds this record (8 threads a tool). ``make layout`` rebuilt
1.1 with ``final.v`` equal to the sum in ``doc/release_1.1.rst``, and
``make eco-start`` passed on it. ``make eco`` then planned the change on
1.1's netlist, edited 1.1's ``final.odb``, routed the touched nets
incrementally and wrote the netlist, DEF and SPEF through 1.1's final stage.

Plan
----

``flow/eco_plan.py`` found each net that the change reads by the function
it computes over the named registers and ports, over every input
combination, and placed the nine new gates on spares by wire length. Its
record (``build/txpc_eco/eco_plan.txt``):

.. code-block:: text

   existing nets (function, net, highest layer in 1.1, nets found with it, spare pin, its distance um)
     core_reset_n         net1004        M4   24  stall_register.RESETN    3.38
     valid_n              _005519_       M4    1  stall_next.B1       28.00
     ready                net1691        M3    1  ready_delay_1.A        20.30
     not_status_clear     _033418_       M4    1  stall_clear.A         3.27
     wdata36_n            net4600        M4    3  stall_clear.B        31.40
     start_n              _005577_       M3    1  register_access.A         4.40
     kind1                _033417_       M3    1  register_access.B         5.43
     not_status_address   _033416_       M4    1  status_stalled.A        22.22
     read_next_n          _047570_       M4    1  read_next.A        12.50
   spares (gate, instance, x um, y um, distance to the nearest existing pin it connects to um)
     stall_register   spare_14_DFFASRHQNx1_2      161.946  37.395   3.38
     stall_next       spare_14_OAI22x1_1          162.810  37.665  28.00
     ready_delay_1    spare_07_BUFx2_1            188.217  12.825  20.30
     ready_delay_2    spare_06_BUFx2_1            163.215  12.825      -
     stall_clear      spare_21_NOR2x1_1           137.052  62.775   3.27
     register_access  spare_21_NOR2x1_2           137.376  62.775   4.40
     status_stalled   spare_22_NOR2x1_1           162.054  62.775  22.22
     stall_read_n     spare_21_NAND2x1_2          136.728  62.775      -
     read_next        spare_21_NAND2x1_1          136.404  62.775  12.50
   estimated wire of the change 566.4 um (nearest spares first 758.7 um)
   REVISION 0x0102, bits moved to a spare tie (bit, loads, tie, x um, y um, distance um)
      0 1 spare_22_TIELOx1_1          162.729  62.505  14.69
      1 1 spare_22_TIEHIx1_1          162.675  62.235  13.88

The plan's own check found that the gates give the patched RTL's next
values of the flag and of ``cmd_rdata[4]`` for every input combination.

What the trials found
---------------------

- **Hold from ``out_ready``.** The first edit tied ``out_ready``'s port
  buffer net straight to the next-state gate. At FF the path from the port
  through the buffer and one gate to the flag missed hold by 2.1 ps
  (layout timer). Two spare buffers now delay it, and the path holds
  +26.9 ps at FF.
- **Wire on the nets of 1.1.** The first placement of the gates counted
  every wire alike and put the flag in group 21, which stretched
  ``out_valid``'s register net over 78 um. Wire added to a net of 1.1 now
  counts three times, because it slows 1.1's paths and the whole net is
  routed again. The flag went to group 14, 28 um from the register.
- **Masks.** A trial that routed the touched nets on M2 and M3 alone still
  changed M4 and V3, because touched nets of 1.1 that ran on M4 are routed
  again in full (eleven do in the final change). The change routes on M2 to M4 and touches M1,
  V1, M2, V2, M3, V3 and M4 (``build/txpc_eco/eco_layers.txt``). Cells,
  pins, supply nets, rows and outline are unchanged, and 30 of the 53,244
  nets differ, each one that the edit touched.
- **[frozen] layers.** The first sign-off listed the changed masks under
  ``layers`` and failed on each of them ("layer/M1: 23 changes"). Sign-off
  holds every listed layer to the start, so ``signoff/txpc_eco.toml`` now
  lists the layers that stay, V4 to M9.
- **Partner ties.** With the REVISION bits moved to their partner ties,
  sign-off's ``[frozen]`` check passed its 17 items but counted
  ``cells_added`` 2 and ``cells_removed`` 2. The partner ties have no
  connection in 1.1, and a trial that kept the REVISION ties on their nets
  still counted the two partners as added. The loads of bits 0 and 1 now
  move to the spare ties of group 22, and the count is 0 for cells added,
  removed, resized and moved.
- **A surviving mutant.** ``make eco-mutants`` first failed: a read of the
  flag without the access term survived every run, because only
  ``registers`` read the coefficient word whose command address equals
  STATUS's, with no stall. The case of ``output_stall`` now reads it after
  a stall (``doc/verification.rst``).
- **Column.** The column, built again by the flow of 1.1 from the changed
  block's views, keeps its four ``out_k_ready`` input buffers at BUFx4 where
  1.1's repair had sized them down to BUFx2, with their nets and the fill
  beside them. The block's ``out_ready`` setup arc grew by about 10 ps,
  since the change loads the port buffer's net. The column's ``[frozen]``
  keeps ports, clock tree, pins, pin order, outline and V4 to M9.

Every net whose pins or wires differ from 1.1, with its route length and
layers (``build/txpc_eco/eco_layers.txt``, written by ``flow/eco_report.py``
from both DEFs). Every one of them is a net that the edit touched:

.. code-block:: text

   net                           1.1 um  1.2 um  layers in 1.2          layers changed
   _005519_                       20.74   49.55  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   _005577_                        1.66    7.02  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   _033416_                        5.69   27.81  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   _033417_                        0.81    6.46  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   _033418_                        4.51    7.83  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   _047570_                        4.61   17.12  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   _047571_                        8.33    0.00  -                      M1,V1,M2,V2,M3,V3,M4
   eco_read_next                   0.00   18.99  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   eco_ready_delayed               0.00   27.23  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   eco_ready_delayed_1             0.00   25.27  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   eco_register_access             0.00    0.92  M1,V1,M2               M1,V1,M2
   eco_stall_clear                 0.00   52.37  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   eco_stall_n                     0.00   26.50  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   eco_stall_next                  0.00    1.66  M1,V1,M2,V2,M3         M1,V1,M2,V2,M3
   eco_stall_read_n                0.00    0.38  M1,V1,M2               M1,V1,M2
   eco_status_stalled              0.00   25.90  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   net1004                        23.93   27.67  M1,V1,M2,V2,M3,V3,M4   M2,V2,M3,V3,M4
   net1691                         3.46   23.69  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   net4600                         2.72   43.77  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   spare_06_TIELOx1_2_out          2.21    2.21  M1,V1,M2               M1,V1,M2
   spare_07_TIELOx1_2_out          2.25    2.21  M1,V1,M2               M1,V1,M2,V2,M3
   spare_14_TIEHIx1_1_out          1.00    0.88  M1,V1,M2,V2,M3         M2,V2,M3,V3,M4
   spare_14_TIELOx1_1_out          2.92    2.94  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   spare_14_TIELOx1_2_out          2.25    2.48  M1,V1,M2,V2,M3         M1,V1,M2,V2,M3
   spare_21_TIELOx1_2_out          2.41    0.90  M1,V1,M2,V2,M3         M1,V1,M2
   spare_22_TIEHIx1_1_out          0.85   14.09  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   spare_22_TIELOx1_1_out          3.14   16.62  M1,V1,M2,V2,M3,V3,M4   M1,V1,M2,V2,M3,V3,M4
   spare_22_TIELOx1_2_out          2.38    2.38  M1,V1,M2,V2,M3         M1,V1,M2
   u_apb_regs.revision[0]          0.31    0.00  -                      M1,V1,M2,V2,M3
   u_apb_regs.revision[1]          0.32    0.00  -                      M1,V1,M2

Timing of the change
--------------------

The new paths, worst setup at SS and hold at FF through each pin that the
change connected (layout timer, extracted, ``build/txpc_eco/eco_timing.txt``):

====================================  ===========  ==========
pin                                   setup SS ps  hold FF ps
====================================  ===========  ==========
flag ``D``                            +204.6       +26.9
flag ``RESETN`` (recovery, removal)   +473.3       +116.0
``cmd_rdata[4]`` ``D``                +188.7       +53.5
every other new gate input            at least     at least
                                      +188.7       +26.9
====================================  ===========  ==========

The nets of 1.1 that the change touches, timed alike on both layouts
(``build/txpc_eco/eco_compare.txt``):

==================  ===================  ==================  ===================
net or port         setup SS ps,         hold FF ps,         largest slew SS ps,
                    1.1 / 1.2            1.1 / 1.2           1.1 / 1.2
==================  ===================  ==================  ===================
``out_valid`` port  +296.4 / +249.9      +55.8 / +73.3
``out_ready`` port  +101.2 / +92.0       +28.6 / +26.9
``out_valid`` reg.  +296.4 / +249.9      +25.6 / +43.1       61.6 / 131.1
net (``_005519_``)
address decode      +270.6 / +204.6      +96.2 / +111.0      55.8 / 119.8
(``_033416_``)
STATUS clear        +308.5 / +204.6      +66.7 / +76.3       41.6 / 64.9
(``_033418_``)
read data, bit 4    +245.2 / +188.7      +36.7 / +53.5       32.0 / 76.6
(``_047570_``)
==================  ===================  ==================  ===================

The ``out_valid`` register's net now reaches the flag 28 um away, and the
block's clock-to-``out_valid`` arc at SS grows from 347.5 to 388.1 ps
(rise) in ``views/eco/txpc_SS.lib``. Every pin's capacitance stays within
0.0003 fF of 1.1 (``make eco-pin-caps``), since ``out_ready``'s new load
sits behind its port buffer.

Sign-off
--------

Both levels of the change were then signed off, each with ``--record``
so that ``runs/signoff.csv`` holds their figures, and every own check ran on
the change (``make -k eco-checks``, exit 0):

.. code-block:: text

   SIGNOFF PASS txpc_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS txpc_column_eco: 29 passed; not applicable: antenna, rebuilt, goals, faults, record

The block's ``[frozen]`` check passed 17 of 17 items with 0 cells added,
removed, resized or moved and 30 nets routed again; ``goals`` passed 16 of
16 and ``rebuilt`` found the 12 views of ``views/eco/`` equal to the ones
just built. ``equiv`` proved the changed layout equal to the resynthesized
patched RTL and ``rtl`` to the patched RTL. The column's ``[frozen]`` check
passed 15 of 15 items and counted 4 cells resized and 4 nets routed again,
the ``out_k_ready`` input buffers; its ``levels`` check found the block's
run above.

==========================================  ======================  ======================
figure                                      1.1 (r12)               1.2 (r13)
==========================================  ======================  ======================
block setup at SS / hold at FF              +49.0 / +7.381 ps       +49.0 / +7.345 ps
column setup at SS / hold at FF             +69.9 / +39.5 ps        +69.9 / +39.5 ps
flat timing, setup SS / hold FF             +43.6 / +10.6 ps        +43.6 / +10.6 ps
block clock insertion / skew (check-clock)  226.4 / 48.6 ps         226.5 / 48.6 ps
column clock (check-column-clock)           294.9 / 57.3 ps         294.9 / 57.3 ps
SLVT share, idle power                      5.75%, 3.12%            5.75%, 3.12%
views against flat timing, worst            0.85 ps                 0.85 ps
drop, block VDD / VSS                       0.68% / 0.64%           0.68% / 0.64%
drop, column VDD / VSS                      0.81% / 0.91%           0.81% / 0.91%
power, block / column                       59.6 / 238.6 mW         59.6 / 238.6 mW
mutants, block / column (all, control)      28/30, 18/20; 28/30,    28/30, 18/20; 28/30,
                                            20/20                   20/20
coverage, lines and branches                100% / 100%             100% / 100%
spare reach, worst kind                     19.79 um (NAND2)        41.77 um (BUFx2), of
                                                                    the spares left
==========================================  ======================  ======================

The hold figure moved by 0.036 ps on a path that the change does not
touch: its input delay counts from the register nearest the mean clock
arrival, and sign-off's constraints took another register as that
reference (``carry_q[12]`` instead of ``carry_q[28]`` of the
interpolator), since the mean moved by 0.003 ps. The layout timer gives
the path 14.273 ps on both layouts. The 1.1 hold figure to three decimals
is from ``signoff run signoff/txpc.toml --only slack,clocks`` on the
rebuilt 1.1 in this run. The remaining spares reach 18.3 to 25.0 um for
every kind but the buffer, of which the change used the two nearest the
east edge (``eco-check-spares``).

The hand-off SDC check passed on the change, with ``port_credit_lost_ps``
29.1 at ``n_scan_out[3]`` against 16.5 on the rebuilt 1.1: the project's
constraints credit 12.5 ps more common clock path on that port, while the
hand-off slack without credit is the same as 1.1's (256.6 ps).

Not checked here
----------------

- The change's timing rests on the same typical-only SRAM views as 1.1.
- The new register is not in a scan chain (``doc/verification.rst``).
- W4 and W9 of the design review stay open (``doc/design_review.rst``).
