Run r21: the compact derivative's floorplan
===========================================

Run r20 showed that 1.1's floorplan, scaled to 181.44 x 90.72 um, places
and routes 1.3's netlist at 888.9 ps. Its densest rows were the macro pin
channels (89.3% padded for the bank channels, 93.0% for the skid bank's
west channel) and its tightest routing spot lay at the south end of bank 2's
channel. We tried two changes against it, each judged at global route from
the same netlist, and kept one. Every run used 1.1's flow, so the
differences come from the floorplan alone. Each variant has a build folder
of its own (``build/exp_e1`` to ``build/exp_e4``), and its settings are
the derivative's with the one change.

Variants
--------

- Partial blockages over the six pin channels, capping cells at 60% (e1
  and e2) or 72% (e4). The idea was to leave room in the channels for the
  hold buffers that repair puts on the SRAM inputs.
- The coefficient store moved from 6 um above bank 3 to the north edge
  (e2 to e4). In 1.1's place the store leaves a strip of 17 um between its
  top and the north edge, cut off from the logic around it, and splits the
  rows between the bank row and the store, where the timing control and the
  coefficient logic sit.

The thread count does not change the results: e3 at four and at eight
threads, and the trial's settings at four threads against r20's eight, gave
the same figures.

=========  ===============================  =======  ========  ===========  ========  ============
run        against r20                      WNS ps   hold ps   first-route  tightest  channels,
                                                               overflow     area      padded
=========  ===============================  =======  ========  ===========  ========  ============
r20        1.1's floorplan, scaled          +42.1    +15.0     2,081        107%      89.3%
e1         channel blockages at 60%         +30.5    +15.0     2,705        n/a       55.2%
e2         e1 and the store on north edge   +32.7    +15.0     1,913        107%      56.4%
e3         store on the north edge          +30.1    +15.0     1,976        108%      90.4%
e4         e3 and blockages at 72%          +25.7    +15.0     1,959        108%      67.9%
r21        e3 and placement density 0.80    +32.9    +15.0     1,814        107%      87.7%
=========  ===============================  =======  ========  ===========  ========  ============

WNS is setup at SS and hold the worse of SS and FF after repair on the
global routes, from ``global_route.figures``. Overflow is in tracks after
the router's first routes, and the tightest area as the router names it,
both read by ``tools/route_congestion.py``. The channel figure is the bank
channels' cells with the placer's padding, from
``scripts/placement_density.py``.

- The blockages did what they were set to do, but they pushed the logic
  that serves each macro away from its pins. The first routes overflowed
  30% more in e1, and setup fell by 10 to 16 ps wherever they were used.
  The derivative has no channel blockages.
- The store on the north edge cut the first-route overflow by 5% (e3) and
  13% (r21). Setup at global route fell from +42.1 to +30.1 ps, but the
  worst paths of every run are local FIR adder and CORDIC stage paths
  (``u_fir.g_rail[*].first_sum`` to ``second_sum``,
  ``u_nco.u_cordic.g_stage[*]``), which the store does not touch. Carried
  to the final stage, e3 ended at +35.5 ps against r20's +41.4 ps, with 0
  router violations in both.
- The placer raised r20's setting of 0.60 to 0.79 by itself, so r21 sets
  0.80, just above the least its free rows allow, and
  ``compact/floorplan.tcl`` stops a netlist whose synthesized cells fill
  more than 63% of the free rows (60.7% here).

Final layout
------------

``make compact-layout`` built r21 in ``build/txpc_compact`` in 87 s
(synthesis and layout, eight threads).

==============  =======  ========  ========  ========  ======  ======
stage           WNS ps   TNS ps    hold ps   overflow  DRC     cells
==============  =======  ========  ========  ========  ======  ======
global route    +32.9    0.0       +15.0     0         n/a     47,412
detail route    +32.9    0.0       +15.0     0         0       47,412
final           +36.9    0.0       +13.6     0         0       47,412
==============  =======  ========  ========  ========  ======  ======

The SLVT share is 4.2% and the clock's insertion 229.9 ps with 26.0 ps of
skew, from ``final.figures``.
