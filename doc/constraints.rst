Constraints of txpc and txpc_column
===================================

Each level has one SDC file per mode, in ps and fF. A mode file stands alone,
so that the flow, the hand-off views and sign-off read the same text. Every
file is arranged by clock and interface, and every exception carries its
reason in a comment above it.

=======================================  ==========  ======  ======  ===========
file                                     level       clk     pclk    s_scan_en
=======================================  ==========  ======  ======  ===========
``constraints/txpc_func.sdc``            txpc        888.9   5000    0
``constraints/txpc_shift.sdc``           txpc        5000    5000    1
``constraints/txpc_column_func.sdc``     column      888.9   5000    0
``constraints/txpc_column_shift.sdc``    column      5000    5000    1
=======================================  ==========  ======  ======  ===========

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty in every mode.
Cells and nets are derated by 5% early and late. The SRAM macros have
typical views only, so their cell delays are derated by 10%.

Port budgets
------------

We count every budget from the mean clock arrival at the block's registers.
At the block this is done by ``at_mean_arrival`` from the sign-off helper,
which gives the bare clock before the tree is built and a reference pin after
it. The flow must therefore read the SDC again once the tree is built, with
``::clock_tree_built`` set. A budget covers both directions of its
handshake, so ``in_ready`` has the 400 ps of ``in_data`` and ``out_ready``
the 355 ps of ``out_data``.

================================================  =====  ==========  =======
ports                                             clock  functional  shift
================================================  =====  ==========  =======
``in_data``, ``in_valid``, ``in_ready``           clk    400 ps      2500 ps
``out_data``, ``out_valid``, ``out_ready``        clk    355 ps      2500 ps
``s_slot_strobe``, ``s_time_base``, ``n_`` pair   clk    320 ps      2500 ps
``s_scan_in[7:0]``, ``n_scan_out[7:0]``           clk    320 ps      2500 ps
``s_scan_in[8]``, ``n_scan_out[8]``               pclk   2500 ps     2500 ps
``s_apb_*``, ``n_apb_*``                          pclk   2500 ps     2500 ps
================================================  =====  ==========  =======

Every minimum delay is 0, so data must not change before the mean clock
arrival on either side of a boundary.

The scan ports also have a functional budget. The ASAP7 scan flops keep an
unconditional setup and hold check on SI, so the scan-in paths are timed in
functional mode even with ``s_scan_en`` low. We give the ``clk`` chains the
strobe's hop budget, because the chain hop between abutted copies is the
same kind of path, and the flow then repairs hold on it as well.

Drivers and loads
-----------------

Every port of a copy faces either an abutted copy or a port buffer in the
column's frame, a few microns away. We model each data input as driven by a
``BUFx4_ASAP7_75t_R``. The clock pins are driven by a ``BUFx8_ASAP7_75t_R``,
standing for the last buffer of the column's trunk. Both are within the drive
strength of 8 that the sign-off allows.

Each output is loaded with 3 fF, the input of a port buffer (0.51 fF) and
10 um of M4 at 0.19 fF/um, rounded up. At the column the outputs leave for
the IFFT and the DFE, one block away, and carry 10 fF, the same buffer and
50 um of M4. The column uses the same driver cells.

No ``set_driving_cell`` names a library, so a session with one corner loaded
takes that corner's cell. The timing model would still fold the clock
driver's delay into every arc, so the hand-off views must be written from a
copy of ``txpc_func.sdc`` without its ``set_driving_cell`` lines. Each of
those lines stands alone, so a ``grep -v set_driving_cell`` gives that copy.

Exceptions
----------

=============================================  ===========================================================
exception                                      reason
=============================================  ===========================================================
``s_scan_en`` held at 0 (func) or 1 (shift)    Selects the mode. The same pin is the test enable of every
                                               root clock gate.
``set_max_delay -ignore_clock_latency 888.9``  clk and pclk are asynchronous and every path between them
between clk and pclk, both ways                ends in a synchronizer or on held data. One core period lets
                                               the held data settle before its request has passed two
                                               synchronizer flops (at least 1,778 ps).
``set_false_path -hold`` between clk and pclk  No hold relation exists between asynchronous clocks.
``set_max_delay -ignore_clock_latency 888.9``  Asynchronous resets into their own two-flop synchronizers.
from ``s_rst_n`` and ``s_presetn``
``set_false_path -hold`` from both resets      The synchronizer takes the release, so no removal check.
``set_max_delay 150`` on the reset             Four copies then pass a reset edge end to end in 600 ps,
feedthroughs                                   within one core period.
``set_max_delay 600`` from the column's        The copies' views carry no check on their reset pins, so
resets to each copy's reset pins               the bound ends at the pins. It is the four feedthroughs.
=============================================  ===========================================================

The ``s_scan_en`` to ``n_scan_en`` feedthrough has no bound. The pin is held
by case analysis in both modes, so the feedthrough carries a constant and a
bound on it would match no path. Its timing across the column, and the
settling of scan enable before a capture edge, are not checked by sign-off.

Crossings
---------

=====================================  ==============  =============================================
from                                   scheme          how it is safe
=====================================  ==============  =============================================
``s_rst_n``, ``s_presetn``             reset           Asserted asynchronously into a two-flop
                                                       synchronizer, released through it. The same
                                                       entry holds in shift, as the synchronizers
                                                       have no bypass and stay out of the chains.
``u_apb_regs.request``,                synchroniser    Levels of the four-phase command handshake,
``u_cmd_handshake.acknowledge``                        each through ``txpc_sync_bit``.
``u_apb_regs.held_*``,                 qualified       Held while the level is high and captured
``u_cmd_handshake.acknowledge_rdata``                  only on the synchronized level.
``u_cmd_handshake.core_reset``         synchroniser    Core reset status for the APB side, high
                                                       during the reset and for eight core cycles
                                                       after it, so that ``pclk`` sees it.
=====================================  ==============  =============================================

The column has no register of its own. Its resets are listed with the scheme
``other``, because each copy synchronizes them and that is checked at the
copy's level.

Column port clocks
------------------

Every register of the column is inside a copy, so the sign-off helper finds
no sink there, and a source latency on ``clk`` would move the port delays
too. The column's ports are therefore timed against the virtual clocks
``clk_virtual`` and ``pclk_virtual``, whose source latency is the copies'
mean register arrival. Each column SDC holds the arrivals that the flat
timing run measured on a routed column, by corner role. For 1.4.1 and 1.5.1
that is their own column, and flat timing fails them when the SDC and the
measured mean differ by more than 1 ps. 1.3.1's SDC keeps the arrivals of
release 1.3's column, 1.5 ps above its own at SS (260.7 against 259.2 ps,
run r30), and 1.2.3's column is 1.1's. The first column of each product was
built with these estimates.

=======  ========================  =========================
role     ``clk_virtual`` latency   ``pclk_virtual`` latency
=======  ========================  =========================
slow     320 ps                    290 ps
typical  220 ps                    200 ps
fast     160 ps                    145 ps
=======  ========================  =========================

The slow figure for ``clk`` is the copy's 295 ps tree and the column's 55 ps
trunk, less half of the copy's 60 ps skew, since the mean lies below the
latest leaf. The ``pclk`` tree passes no root gate, which saves about 30 ps.
The typical and fast figures scale these by the delay of a
``BUFx4_ASAP7_75t_R`` at 11.5 fF (49.8, 34.1 and 25.1 ps at SS, TT and FF).
The flow reads the slow figures, as it has no corner role.

Hand-off constraints
--------------------

The chip team gets one SDC file for each mode and corner,
``txpc_<mode>_<corner>.sdc`` in ``build/txpc/views``, which needs no file
of this machine. Each is the project's mode file with the sign-off helper's
lines replaced by the mean clock arrival as numbers. ``flow/handoff_sdc.tcl``
writes it in one router session per mode and corner, on ``final.odb`` with
``final.spef``. The session reads the project's file as sign-off does, takes
the reference register that the timer holds for each clock and writes its
arrival at that corner into the port delays:

- an input adds the late arrival to its ``-max`` budget and the early
  arrival to its ``-min`` budget,
- an output subtracts the early arrival from its ``-max`` budget and the
  late arrival from its ``-min`` budget, because the capturing edge comes
  early for setup and late for hold.

Each file also sets ``set_propagated_clock`` on both clocks, since the
numbers hold only with the routed tree. Clocks, uncertainty, derates, case
analysis, drivers, loads and exceptions are copied with their comments.
The arrivals are the same in both modes:

======  ==============  ===============  ============================
corner  clk late/early  pclk late/early  sign-off's mean, clk / pclk
======  ==============  ===============  ============================
SS      218.6 / 185.9   131.6 / 113.5    205.4 / 124.9
TT      164.5 / 139.8   101.1 / 87.3     154.6 / 96.3
FF      133.5 / 116.6   84.3 / 73.5      127.2 / 80.9
======  ==============  ===============  ============================

The sign-off figures are the ``clock_arrival`` figures of the block's
sign-off report. They sit 2 to 3 ps above ours because sign-off extracts its
own parasitics, where we read ``final.spef``.

Note that the project's outputs are timed against a register inside the
block, which shares the top of the tree with the launching register. Their
slack therefore carries the reconvergence credit of that shared part, which
no plain number can carry. The credit depends on where the reference
register sits in the tree, so it changes with the layout (figures below).
Inputs carry no such credit and agree exactly.

``make check-handoff-sdc`` reads each hand-off file alone on the final
netlist and SPEF of its corner, after a session with the project's file, and
fails unless:

- no line sources a file, reads the environment, calls the helper or names
  an absolute path,
- every exception stands in a run of lines under a comment,
- reading the file gives no error or warning, so no name matches nothing,
- both clocks are propagated and no clock pin lacks a clock,
- every port has a delay, apart from the clocks and the four reset ports
  ``s_rst_n``, ``s_presetn``, ``n_rst_n`` and ``n_presetn``, which must be
  timed by their ``set_max_delay`` bound,
- ``check_setup`` finds no unconstrained endpoint other than an input that
  drives nothing (``s_apb_penable``),
- the worst setup and hold slack of every path group agrees with the
  project's file within 0.1 ps,
- with the reconvergence credit turned off in both sessions, the worst setup
  and hold slack of every port agrees within 0.1 ps, and with it on no port
  has more slack than with the project's file.

We ran it on the signed-off layout of r06, whose final files match the
hashes in the block's sign-off report. All six files passed:

=====  ======  ===============  ==============  ==========  ==========  ========
mode   corner  clk setup/hold   pclk hold       group diff  port diff   credit
=====  ======  ===============  ==============  ==========  ==========  ========
func   SS      19.92 / 27.71    28.78           0.004       0.004       14.14
func   TT      191.20 / 16.39   18.51           0.002       0.005       13.79
func   FF      252.92 / 9.91    8.29            0.003       0.003       8.69
shift  SS      2049.36 / 27.71  28.78           0.004       0.004       14.14
shift  TT      2180.33 / 16.39  18.51           0.002       0.005       13.79
shift  FF      2252.81 / 9.91   8.29            0.003       0.003       8.69
=====  ======  ===============  ==============  ==========  ==========  ========

All figures are in ps. Slack comes from the router's timer with the kit's
Liberty and ``final.spef``, so it differs from sign-off's by a few ps.

``make check-handoff-sdc-spoiled`` spoils the functional SS file with
``tests/cases/handoff_sdc_spoiled.sed`` and failed as it must, on the
sourced helper, the two bounds without a reason, the unknown port, the port
without a delay, an unconstrained endpoint and the slack of ``clk`` and of
``in_data``. No hand-off file has been read by sign-off or by another
timer.

The layout of r06 is that of release 1.0, which r08 to r10 rebuilt
unchanged. The release notes of 1.1 repeated its 14.1 ps for the 1.1
layout. Neither the check nor ``flow/handoff_sdc.tcl`` has changed since,
and the runs below give the credit on each released layout, in both modes
alike. Every run passed, with groups and ports without the credit within
0.005 ps of the project's files.

=======  ===============================  ===============================  ===============================
release  SS                               TT                               FF
=======  ===============================  ===============================  ===============================
1.0      14.14 (``s_apb_prdata[5:0]``)    13.79 (``s_apb_prdata[2]``)      8.69 (seven ``n_apb_*`` outputs)
1.1      16.54 (``n_scan_out[3:1]``)      13.21 (``n_scan_out[7:6]``)      10.93 (``n_scan_out[0]``)
1.2      29.12 (``n_scan_out[3]``)        10.97 (``s_apb_prdata[2:0]``)    9.88 (``n_scan_out[3:1]``)
=======  ===============================  ===============================  ===============================

The 1.0 row is ``make check-handoff-sdc`` in a clean checkout of commit
6775900, whose ``final.v`` and ``final.spef`` came out equal to the sums in
``doc/release_1.0.rst``. The 1.1 row is ``make check-handoff-sdc`` on 1.1
rebuilt from its own files, with ``final.v`` and ``final.spef`` equal to
those of r12, and the 1.2 row is ``make eco-check-handoff-sdc`` on the
change, with the sums in ``doc/release_1.2.rst``. The 1.1 and 1.2 rows ran
at commit 24a454e.

The rise at ``n_scan_out[3]`` in 1.2 comes from the reference register,
not from the port's path. That path is launched by
``u_interpolator.g_rail[1].u_step1.partial_q[83]`` and its slack without
the credit is 256.7 ps on 1.1 and 256.6 ps on 1.2. The change's new wires
add coupling capacitance to a few clock nets (the gated net of
``u_coef_store.shadow_start[15][22:18]`` extracts 1.47 fF against
1.19 fF), so 1,992 of the 10,234 ``clk`` registers arrive up to 0.76 ps
later and none earlier. The mean arrival that the helper takes at SS
(midway between early and late) moves from 202.159 to 202.162 ps, and the
register nearest it changes:

- In 1.1 the reference is ``u_interpolator.g_rail[0].c0_q[0][7]``, whose
  clock leaves the launching register's after
  ``clkbuf_2_1__f__010757_``. The credit is 136.68 ps late less 120.14 ps
  early, or 16.54 ps.
- In 1.2 the reference is ``u_interpolator.g_rail[1].u_step1.partial_q[40]``,
  on the same leaf buffer as the launching register
  (``clkbuf_leaf_111__010757_``). The credit is 216.01 ps late less
  186.90 ps early, or 29.12 ps.

With the reference of 1.1 set on the 1.2 layout, the port's slack with the
credit is 1.1's (273.2 ps setup, 199.6 ps hold), and with the reference of
1.2 on the 1.1 layout it is 1.2's (285.7 and 212.0 ps). These figures come
from the router's timer with the functional constraints at SS, in a script
outside the repository. The hand-off numbers can carry no such credit, and
at the chip the capturing register of ``n_scan_out`` is in the next copy,
which shares only the column's trunk with the launching register. The
larger figure is therefore extra credit in the project's own files, and
the hand-off files are not changed for it.

What was checked
----------------

We read both block SDCs in OpenSTA on a netlist synthesized from the current
RTL, with the clock-gate view mended as sign-off mends it. ``check_setup``
found no unconstrained endpoint in either mode, and only the four reset pins
lack a port delay, as intended. The early sign-off run on the same netlist
passed ``sdc``, ``constrained`` and ``exceptions`` in both modes (17,698
timed endpoints, 18 exceptions), and ``crossings`` passed on it with nothing
unlisted.

The column SDCs were read on a column netlist around a timing model of that
netlist. That model comes from an unplaced netlist with ideal clocks, so its
port slack means nothing. It did show that the copies' views have no check on
the reset pins, which is why the column's reset bounds end at those pins. The
bound times those pins, but ``check_setup`` still lists them as
unconstrained endpoints, and whether sign-off accepts that is open. The
column's scan outputs were unconstrained there too, because the model has no
chains yet. Neither column SDC has been through sign-off.
