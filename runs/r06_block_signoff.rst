r06: the block signs off
========================

r06 is the block at RTL freeze (RTL commit 567754d, flow at c6e1f77) after
four fixes that came from r05's failures and the project's own checks:

- the scan stitch hangs the test enable of all 894 clock gates on the scan
  enable tree (the shift simulation had failed on all nine chains, with the
  889 inferred gates' enables tied low);
- each chain ends on a flop with a known value in reset (``n_scan_out[1]``
  had stayed unknown after reset);
- the views are written without derates (input constraint arcs had been up
  to 37 ps pessimistic against flat timing);
- the benches wait for the reset before judging the outputs and move the
  power-on scan enable pulse off the clock edge (the gate-level runs had
  failed from random starts, and the final netlist raced in zero delay).

The whole sign-off run, recorded with ``--record``::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS txpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========  ==========
figure                              r04         r06
==================================  ==========  ==========
placed cells                        47,625      46,995
setup slack at SS, ps               +20.3       +25.9
hold slack at FF, ps                +6.0        +8.3
clock latency (sign-off), ps        195.3       205.4
clock skew (sign-off), ps           19.9        17.1
workload power, mW                  n/a         59.3
static drop                         n/a         0.72%
mutants caught                      n/a         28/30, 18/20
lines and branches                  99.5, 99.1  100, 100
==================================  ==========  ==========

The project's own checks on the same layout: SLVT 4.3% of cells;
insertion 227.7 ps (mean 217.8 ps) with 48.2 ps of skew, early and late
derates included; idle cell power 0.631 mW against 33.435 mW at full load
(1.89%) on the final netlist with its parasitics; views within 8.8, 6.2 and
5.1 ps of flat timing at SS, TT and FF; scan shift and the four-state reset
check pass. The views' margin at SS is thin (1.2 ps), on the APB input
setup arcs.
