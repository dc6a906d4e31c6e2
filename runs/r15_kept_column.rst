Run r15: release 1.1's column with the block of 1.2, and the tests of W4 and W9
===============================================================================

Run r15 worked out release 1.2.1 in the development build, on the layouts
of 1.1 and 1.2 that r14 had built (``final.v``, ``final.def`` and
``final.spef`` of both levels equal to r14's). Only the bench patch, the
column's make rules and its sign-off configuration changed.

The column of the chip
----------------------

``make eco-column-kept`` checked the start and copied the column::

   build/txpc_column/final.v: OK
   build/txpc_column/final.def: OK
   PASS start is release 1.1's column
   wrote build/txpc_column_kept/final.gds: 4 copies of txpc, 58855 child instances

The sums in ``eco/column_start.sha256`` are those of 1.1's column in the
release runs r12 and r14 and in this build. ``make eco-column-start-spoiled``
fails on 1.1's DEF with one comment line added, as it must::

   FAIL build/checks/eco/column_spoiled.def is not release 1.1's column

The column of 1.2 had been built again by 1.1's column flow, whose
``repair_design`` sizes input buffers down where timing allows. With 1.1's
views it sized 80 cells (79 down), and with 1.2's 76 (75 down), leaving
the four ``out_k_ready`` buffers at BUFx4 (``logs/cts.log`` of both column
builds). In 1.1's column those buffers stay BUFx2, and the paths keep
ample slack with the new block (``make eco-column-ready``, layout timer,
worst of the four copies):

=================  =====================  =====================
block in column    setup at SS            hold at FF
=================  =====================  =====================
1.1                +111.1 ps              +50.6 ps
1.2                +102.3 ps              +48.6 ps
=================  =====================  =====================

Sign-off of the column
----------------------

A first run with ``--only frozen,goals,slack,electrical,levels`` stopped in
frozen::

   ERROR frozen       0 of 1 items passed, 1 s
           error run: frozen.start is the final layout itself

The start is 1.1's column DEF as rebuilt, and the final DEF is its copy,
so the two files are the same bytes. To see what the check would read, a
scratch configuration outside the repository took a copy of the DEF with
one comment line added as the final layout: frozen passed 25 of 25 items
with M1 to M9 listed, and the five zero-change goals passed. The check
therefore reads the column's own DEF and not the copies' insides, and the
configuration lists every layer. That scratch run is no sign-off of the
release and its DEF is not used.

``signoff/pending`` now holds the frozen check and its two goal rows, with
reasons that start with ``tool:``, and ``make eco-column-start`` stands in.

That reading was corrected in release 1.2.2 (``doc/release_1.2.2.rst``,
run r17). The refusal was sign-off working as intended: a frozen frame
judges a change against its start, and this column has no change, since
the change lies in the block, whose own frozen frame passed. The rows were
withdrawn, and the column's configuration has no ``[frozen]`` table from
1.2.2 on. The scratch run with a comment line added only showed what the
check reads; it was no sign-off.
The whole run of ``signoff/txpc_column_kept.toml`` after the block's
(``SIGNOFF PASS txpc_eco: 31 passed``, on the new bench) ended::

   SIGNOFF OPEN txpc_column_kept (not signed off): 28 passed; open: frozen, goals, record; not applicable: antenna, rebuilt, faults

The record item was open because ``runs/signoff.csv`` had no row of the new
level; a run with ``--record`` wrote its 13 figures, and ended the same way with
the record item not applicable.

=================================  ==========================  ==========================
figure (sign-off)                  column of 1.2 (r14)         column of 1.2.1 (r15)
=================================  ==========================  ==========================
setup at SS / hold at FF           +69.9 / +39.5 ps            +69.9 / +39.5 ps
static IR drop, worst rail         0.91%                       0.91%
power on the workload              238.6 mW                    238.6 mW
cell area of the frame             43.24 um2                   43.13 um2
mutants: all / control             28 of 30 / 20 of 20         28 of 30 / 20 of 20
checks passed                      30, nothing open            28, frozen and goals open
=================================  ==========================  ==========================

Own checks of the column
------------------------

Each ran on ``build/txpc_column_kept`` with the copies of 1.2:

============================  ===============================================================
target                        result
============================  ===============================================================
``eco-flat-timing``           PASS at SS, TT and FF in both modes; setup +43.6 ps at SS, hold
                              +10.6 ps at FF, every copy +45.0 / +10.6 ps as the block alone
``eco-check-column-reset``    PASS, none of the 11 controls is unknown after reset
``eco-check-column-scan``     PASS, every chain shifts 128 bits through
``eco-check-column-clock``    PASS, insertion 294.9 ps, skew 57.3 ps
``eco-column-abutment``       PASS, 4 copies abut, 1668 pairs of seam shapes share a net
============================  ===============================================================

The column bench ran in sign-off's bench check (14 of 14 items), with the
patched bench.

The bench patch
---------------

The tests of W4 and W9 were run on the patched tree with the simulator and
sign-off's bench checks (``doc/verification.rst``):

===================================  ================================================================
run                                  result
===================================  ================================================================
``make eco-stall-sweep``             PASS, reads are taken at edges 8 and 9 after the pclk edge that
                                     starts the access phase
``make eco-stall-sweep-spoiled``     passes; inside, "with clk edge 1 at 722 ps, reads are taken at
                                     edge 8, expected edge 9 or 10"
``make eco-stall-monitor-spoiled``   passes; inside, "STATUS reads 00000010, OUTPUT_STALL is set
                                     with no stall from the last clear to edge 9 of the access"
``make eco-mutants``                 10 caught of 10
sign-off ``txpc_eco``                bench 16 of 16, mutants 28 of 30 and 18 of 20, coverage 794 of
                                     794 lines and 342 of 342 branches, gatesim 24 of 24
sign-off ``txpc_column_kept``        bench 14 of 14, gatesim 20 of 20, mutants passed
===================================  ================================================================

Not run in r15: ``.ci/run`` and the release target, which run r16 made.
