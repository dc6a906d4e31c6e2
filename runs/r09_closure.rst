r09: closure of the flat and view margins
=========================================

Flat timing of the column left +3.5 ps of setup at SS on a CORDIC path in
copy 0 (``g_stage[11].u_stage.y_out[14]`` to ``g_stage[12].u_stage.x_out[19]``),
where the block alone had +26.3 ps on the same path and +19.9 ps worst.
The Liberty views agreed with flat timing of the block within 8.8 ps at SS,
1.2 ps inside the 10 ps limit. Both figures came from the layout timer on
the layouts of r06 and r07, and both had one cause.

Flat timing: cause
------------------

The two reports agree up to the input of ``_052798_``. The launch clock
arrives 68.3 ps later in the column, and the capture clock 59.9 ps later
with 8.5 ps more reconvergence pessimism removed, so the clock paths cancel
to within 0.1 ps. The data path then parts at two MAJ cells::

    block alone                                column, copy 0
    214.2 ^ y_out[14]$_DFF_P_/CLK               282.5 ^ y_out[14]$_DFF_P_/CLK
    768.9 v _052797_/Y (MAJx2_ASAP7_75t_L)      837.3 v _052797_/Y (MAJx2_ASAP7_75t_L)
    35.2  804.1 v _052798_/Y                    46.5  883.8 v _052798_/Y
    36.1  840.2 v _052804_/Y                    47.5  931.3 v _052804_/Y
         1020.0 data arrival time                    1111.2 data arrival time
           21.8 clock reconvergence pessimism          30.3 clock reconvergence pessimism
           26.3 slack (MET)                             3.5 slack (MET)

The delay calculation of those arcs in the column prints an extra term that
the block's does not::

    Inputs that switch together: delay 10.71, slew 3.23

This is the layout timer's own model of gate inputs that share a startpoint
and switch together. OpenSTA, the sign-off timer, has no such model. On this
path the model is active in the block's run as well: it adds 14.2, 14.5 and
14.6 ps to ``_052816_``, ``_052818_`` and ``_052822_`` there, and with the
model off the path has +70.1 ps in the block and in the column alike.

The trunk is not the cause. With the trunk's cells and nets given a derate
of 1.0, without the column's SPEF, and with the block's clock pins driven at
42 to 100 ps, the figures did not move. What decides which gates the model
picks is the instance name. The block's own netlist, SDC and SPEF, wrapped
in a one-instance netlist and no trunk at all, gave:

=========================  ===========================
instance name              worst setup at SS, model on
=========================  ===========================
none (block alone)         19.9 ps
``x``                      17.4 ps
``u_txpc``                 14.9 ps
``g_copy[0].u_txpc``       3.5 ps
``g_copy[1].u_txpc``       13.7 ps
``g_copy[2].u_txpc``       14.9 ps
``g_copy[3].u_txpc``       14.9 ps
=========================  ===========================

These are exactly the four copies' internal figures in the flat run. With the
model off every name gave 20.3 ps. Reconvergence pessimism is removed in
the flat session (30.3 ps on this path). The model moves no worst hold
slack, at any corner, in the block or the column.

Views: cause
------------

The views are written by the layout timer and compared by ``check-views``
with flat timing in sign-off's timer, which has no model of inputs that
switch together. The model added 7.9 ps to the ``A1`` arc of the
``AO221x1`` behind ``s_apb_paddr[5]`` and took 16.2 ps off an ``AO32x1``
arc on the ``n_apb_pready`` hold path. The offset did not change with the
input slew (0 to 80 ps), so neither the model's input transition nor table
interpolation was the cause. With the model off, the layout timer gave that
path 2116.62 ps of slack against 2116.69 ps in the flat run.

Fix
---

- ``scripts/flat_timing.tcl`` and ``flow/views.tcl`` time with the model
  off (``tools/flat_timing_model.tcl``, ``tools/views_timer.tcl``), and a
  session without that file fails. The flat check prints the worst setup
  with the model on for information.
- Each flat session times the block alone first and fails when a copy's
  internal worst setup or hold is more than 5 ps below it.
  ``flat-timing-spoiled`` (copy 2 at a late derate of 1.06) fails with
  ``FAIL copy 2 setup slack 11.9 ps is 8.4 ps below the block's 20.3 ps``.
- ``check-views`` compares rising and falling arcs separately, 1,312 a
  corner.
- The column's port latencies take the mean arrivals measured with the
  model off (``pclk`` 187.8 ps at SS against 186.0 ps before), and the
  column was laid out again from the delivered LEF (see below).

Figures
-------

Before is the old script on the layouts of r06 and r07, after is
``make flat-timing`` and ``make check-views`` on this commit's layouts.

======================================  ==================  ==================
figure                                  before              after
======================================  ==================  ==================
flat worst setup, func SS               3.5 ps              20.3 ps
flat worst setup, func TT               172.3 ps            172.6 ps
flat worst setup, func FF               238.2 ps            238.8 ps
block alone, setup SS / TT / FF         19.9 / 271.5 /      20.3 / 273.9 /
                                        403.0 ps            405.9 ps
worst copy against block alone,         16.5 / 9.2 / 2.1    0.0 / 0.0 / 0.0
setup SS / TT / FF                      ps                  ps
flat worst hold SS / TT / FF            27.7 / 16.4 / 9.9   27.7 / 16.4 / 9.9
                                        ps                  ps
views against flat, worst arc SS        8.82 ps             0.57 ps
views against flat, worst arc TT        6.23 ps             0.48 ps
views against flat, worst arc FF        5.12 ps             0.44 ps
======================================  ==================  ==================

Before the fix the worst arcs were the setup arcs of ``s_apb_paddr[5]`` (SS)
and ``s_apb_pwrite`` (TT, FF). Hold is the same with and without the model
at every corner, in the block and in each copy. The flat worst setup at TT
and FF runs from a column port. The hops keep at least 334.8 ps of setup
and 80.1 ps of hold.

Clock pin transition
--------------------

In the flat session the timer gives 54.2 to 54.4 ps on ``clk`` and 47.4 to
48.0 ps on ``pclk`` at the copies' root buffers at SS, and 46.8 to 47.0 and
40.4 to 41.1 ps at FF. The block alone, driven at 42 ps at its pin, gives
54.5 ps there, which matches the column's 42 ps at the copy pins. We timed
the block alone with the clock drivers of a copy of each SDC replaced by an
input transition on ``clk`` and ``pclk``:

==========================  =============  =============  =============  =============
drive on clk and pclk       setup SS       hold SS        setup FF       hold FF
==========================  =============  =============  =============  =============
``BUFx8`` (project SDC)     20.31          27.71          405.88         9.91
42 ps                       20.31          27.71          405.99         9.91
54 ps                       20.31          27.71          406.03         9.91
60 ps                       20.31          27.71          406.06         9.91
80 ps                       20.31          27.71          406.12         9.91
100 ps                      20.31          27.71          406.06         9.91
==========================  =============  =============  =============  =============

Internal slack moves by at most 0.24 ps, in both modes, because the root
buffer is common to every internal path. No constraint change is needed. We
propose 80 ps as the largest transition at ``clk`` and ``pclk`` in the
integration notes, and as their ``max_transition`` in the views, where it is
now the root buffer's 307.5 ps. The clock insertion does move with the
transition (latest register arrival 220.3 ps at 42 ps and 225.7 ps at 80 ps,
at SS), and with it the mean arrival behind the port budgets.

Other closure work in this run
------------------------------

- The LEF is clipped to the outline. ``check-lef`` found 51 shapes outside
  and 2 pins off the edge in the old abstract, and none in the new one, with
  the GDS of M1 to M7 covered by obstructions and pins. The block's GDS
  still reaches up to 23 nm past the north and south edges with supply
  metal (rails, M5 straps and their vias, M7 pins), which an abstract
  cannot show. The column is built from the delivered LEF.
- The hand-off SDC of each mode and corner stands alone and
  ``check-handoff-sdc`` passes on all six. Output ports read up to 14.1 ps
  tighter with them than with the project's constraints, because a plain
  number carries no reconvergence credit for the reference register
  (``doc/constraints.rst``).

Sign-off of both levels
-----------------------

Whole runs of the sign-off command, with ``--record``, on the views and
column of this run (commit 47907e4):

==================  ==================================  ==================================
figure              ``txpc``                            ``txpc_column``
==================  ==================================  ==================================
verdict             SIGNOFF PASS, 29 checks passed      SIGNOFF PASS, 28 checks passed
setup at SS         +25.9 ps                            +73.9 ps (column paths)
hold at FF          +8.3 ps                             +32.5 ps (column paths)
static drop         0.72%                               0.91% (VSS)
power               59.3 mW (workload)                  237.6 mW
rebuilt             11 committed views equal the build  not applicable
goals               die area 19,965.4 um2, width and    none
                    height as frozen
==================  ==================================  ==================================

The block's layout did not change, and its figures equal r06. The column
was laid out again from the delivered LEF and the new port latencies; its
setup moved from +74.1 to +73.9 ps and its hold from +31.2 to +32.5 ps.
``runs/signoff.csv`` holds the new column figures. ``make ci`` in a fresh
clone of 47907e4, with an empty home folder, ended 7 passed, 0 failed in
6.5 minutes.

Not checked
-----------

- The transition cases were run at SS and FF only, with ``clk`` and
  ``pclk`` always at the same value, in the layout timer.
- The layout flow's own repairs and reports still use the model, so the
  block was closed against a pessimistic reading. It was not laid out again.
