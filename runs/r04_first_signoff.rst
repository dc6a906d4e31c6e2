r04: first routed block and first whole sign-off run
====================================================

r04 took the block from RTL to GDS with the new clock tree, routing, fill,
GDS and view stages (commit 8596ebf) in about two minutes on eight threads.
The macro rows had to move onto a 2.16 um grid first: on the 0.27 um row
grid alone the skid buffer and the store had their M4 pins between tracks,
and detailed routing stopped with no access point on 277 SRAM pins.

The flow's final report (SS setup, FF hold, extracted):

======================  ==========  ==========
figure                  r04         r05
======================  ==========  ==========
placed cells            47,625      48,085
WNS at SS, ps           +15.9       +22.4
hold at SS, ps          +21.2       +25.7
hold at FF, ps          +5.0        +8.5
clk insertion, ps       221.1       227.4
clk skew, ps            21.0        20.6
SLVT share              3.1%        5.8%
router violations       0           0
======================  ==========  ==========

The sign-off command then judged r04 whole. Its excerpt::

    PASS  size, coverage (lines 99.5%, branches 99.1%), design, lock
    pass  slack 42 of 42 items but the stale pending row: setup +20.3 ps
          at SS, hold +6.0 ps at FF; clocks, sdc, constrained, exceptions,
          crossings, equiv, rtl, placement, macros, grid, routing, drc
          (0 markers beyond stock), lvs, corners, parasitics likewise
    OPEN  electrical   fail port_buffers: 85 ports meet logic with no buffer or pad between
    OPEN  structure    fail unread_input: s_apb_penable
    OPEN  power, ir    error run: power.workload is plusargs, or one of the bench's runs
    OPEN  gatesim      fails from seed1, seed2, seed3, ones: BENCH FAIL at 0.445 ns:
                       output 0 of segment 0 (window -1): got 0824317a, expected 00000000
    FAIL  bench, mutants  (cases and bench were being changed while it ran)

Every check that had a pending row for want of a layout passed, so those
rows came out of ``signoff/pending``. The fixes that followed (r05, commit
265a620):

- every switching port gets a buffer before timing repair;
- PENABLE is listed as an unread input with its reason, since the
  completer starts a transfer on PSEL alone;
- the power workload is named as the bench's run is named.

In r05 the command's ``structure``, ``electrical`` and ``slack`` checks pass.
``power`` and ``ir`` still cannot run, because the workload fails on the
final netlist in the first cycles of reset, and the gate-level runs fail
because the bench judges the outputs before the reset has acted. The
project's own scan shift simulation fails on all nine chains, because the
inferred clock gates keep their test enable tied low. These are the next
work.
