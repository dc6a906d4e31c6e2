r03: pipelined datapath at 15 FIR taps
======================================

r03 is the first run with the split rotator, Horner and CORDIC stages and
the FIR at 15 taps, the tap count chosen from r02's 44,651 placed cells at
11 taps. Synthesis gave 42,621 cells and 10,645.9 um2; the outline came to
199.9 x 99.9 um at 53.8% utilization, and 45,774 cells were placed with
setup repair.

=============================  ===========  ===========
figure                         r01          r03
=============================  ===========  ===========
synthesized cells              39,240       42,621
placed cells                   41,859       45,774
WNS at SS, ps                  -124.6       +17.8
TNS at SS, ps                  -4,992.7     0.0
hold WNS, ideal clocks, ps     -6.7         -9.6
SLVT cells                     5            5
=============================  ===========  ===========

The worst setup endpoint is now +17.8 ps, inside the 5% bar (-44 ps) with
margin. Hold is not repaired before the clock tree, so the -9.6 ps figure is
only a placement estimate with ideal clocks. The five SLVT cells are the root
clock gates. Nothing was routed, and the clock tree was not built in this
run.
