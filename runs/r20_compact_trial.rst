Run r20: the compact derivative, first placement and route trial
================================================================

Release 1.4 is release 1.3's RTL at 888.9 ps in an outline of
181.44 x 90.72 um (336 rows), against 1.1's 199.854 x 99.9 um (370 rows).
The six SRAMs keep their size and halos, so the rows left for cells shrink
by about a quarter. The first trial laid out 1.3's netlist with 1.1's flow
and settings unchanged except the outline: 1.1's floorplan script scaled to
336 rows, the input banks from 15% of the width with an 8 um channel west of
each, the store above bank 3 and the skid bank on the east edge. The
placement density setting stayed at 1.1's 0.60. The trial's folder is kept
as ``build/compact_trial1`` (its logs name ``build/txpc_compact``, where it
was built).

For the comparison, ``make layout`` was run once for 1.1 in the work tree
of commit 75bb357. Every stage from synthesis to the final one was up to
date by its input sums, so only the GDS and the views were made again
(34 s). The DEFs
measured in ``build/txpc`` are therefore those of the last run with the
same inputs, not a run from an empty folder.

Measure
-------

``scripts/placement_density.py`` reads one DEF with the kit's cell and SRAM
LEFs, and ``tools/route_congestion.py`` reads a run's global route log.
Both print FIGURE lines and exit with a FAIL line on an input they cannot
read, such as a DEF with no rows or no placed cells (the floorplan DEF
fails so) or a log without the router's overflow lines (``logs/place.log``
fails so). Each run's ``place``, ``detail_place``, ``global_route`` and
``final`` DEFs and its ``logs/global_route.log`` were measured, and the
outputs are in ``build/measure``.

- Free rows are the area of the rows, which the floorplan already cuts
  2 um off each macro, less the fixed standard cells on them. These are
  the taps and, from detailed placement on, the 480 spare cells and the
  16 REVISION ties with their 16 partner ties. At global placement this
  gives 11,234.2 um2 for the trial and 14,720.0 um2 for 1.1, exactly the
  free area the placer reported.
- Cells are the movable standard cells, with fill and decap left out.
  "Cells over free rows" is their area over the free rows. "All cells over
  rows" adds the fixed cells to both sides, which is the measure of review
  finding C1.
- Padded adds one site (0.054 um) on each side of each movable cell, as the
  placer pads it. At global placement it equals the placer's own minimum
  feasible density (0.797 and 0.612). After that stage it is a measure
  only, because legalization does not pad.
- The peak bin is the highest bin of a 12 x 6 grid over the die. Bins with
  less than 20% of their area in free rows are left out of the peak.

Results
-------

The placer's target of 0.60 was below the least that the free rows allow
in both runs, and the placer raised it by itself, to 0.79 for the trial and 0.61
for 1.1 (``logs/place.log``). Review finding C1 expected the trial to stop
in global placement. It did not stop: the trial ran through detailed
routing with 0 DRC markers, and its figures meet setup and hold at the end
of every stage from the clock tree on.

=====================================  ================  ================
figure                                 1.1               trial
=====================================  ================  ================
rows                                   14,813.6 um2      11,318.3 um2
free rows, after spares                14,658.9 um2      11,173.1 um2
cells over free rows, global place     52.5%             68.4%
cells over free rows, detail place     53.8%             70.4%
cells over free rows, global route     55.1%             72.1%
all cells over rows, global route      55.5%             72.4%
padded, global place                   61.2%             79.7%
padded, detail place                   62.8%             82.2%
padded, global route                   64.5%             84.3%
peak bin, global place                 54.2%             73.4%
peak bin, detail place                 57.0%             77.8%
peak bin, global route                 60.8%             84.7%
overflow, first routes                 2,380 on 1,769    2,081 on 1,649
overflow, later passes                 24, then 1        38, then 3
overflow, final congestion report      0                 0
routing usage, all layers (M3)         18.2% (28.9%)     20.8% (31.8%)
WNS at global place, ideal clocks      -54.2 ps          -125.6 ps
WNS / hold, first routes               +13.5 / +1.8 ps   +17.0 / +9.0 ps
WNS / hold, after repair               +42.2 / +15.0 ps  +42.1 / +15.0 ps
WNS / hold, final                      +45.0 / +10.6 ps  +41.4 / +11.2 ps
cells and SLVT share, final            48,016, 5.8%      47,426, 6.7%
=====================================  ================  ================

Overflow is in tracks on gcell edges, as the router prints it after its
first routes and after each reroute pass that prints one. The final DEF
measures as the global route DEF does, with fill and decap making up the
rows to 100.0%. WNS is at SS and hold the worse of SS and FF, from the
``*.figures`` files of each run, and the placed WNS is from
``logs/place.log``.

Regions
-------

The regions come from the macro places in the DEF. The input banks are the
``fakeram_256x64`` on the south edge, the skid bank is the one on the east
edge, and the store is the ``fakeram7_128x64``. Each channel is 8 um wide.
The trial's boxes, in um:

::

   west of banks (FIR)          (0.000 0.000 27.208 90.720)
   bank channels                (27.208 0.000 35.208 42.000) (51.940 0.000 59.940 42.000)
                                (76.672 0.000 84.672 42.000) (101.404 0.000 109.404 42.000)
   above banks (interpolator)   (27.208 42.000 126.124 90.720)
   east of banks                (126.124 0.000 156.700 90.720) (156.700 0.000 181.440 23.760)
                                (156.700 65.760 181.440 90.720)
   skid west channel            (156.700 23.760 164.700 65.760)

1.1's boxes follow in the same way from its banks at x 37.962 um and its
skid bank at (183.114, 28.080). At global route:

===========================  ==========  ==========  ========  ========  ========  ========
region                       rows 1.1    rows trial  cells     cells     padded    padded
                             um2         um2         1.1       trial     1.1       trial
===========================  ==========  ==========  ========  ========  ========  ========
west of banks (FIR)          2,977.0     2,453.6     55.0%     72.2%     64.6%     84.6%
bank channels                741.7       741.7       58.8%     76.4%     68.4%     89.3%
above banks (interpolator)   5,050.9     4,142.8     54.4%     70.7%     63.9%     82.9%
east of banks                5,794.2     3,730.4     55.0%     72.2%     64.2%     84.2%
skid west channel            249.8       249.8       60.3%     79.8%     71.6%     93.0%
===========================  ==========  ==========  ========  ========  ========  ========

What it means for the floorplan
-------------------------------

- The placer spreads cells to its target, so at global placement every
  region of the trial sits at 68% to 70% (1.1 at 52% to 53%). The regions
  differ only after the repairs and legalization that follow.
- The macro pin channels gain most. The bank channels go from 67.9% at
  global placement to 76.4% after repair, and the skid bank's west
  channel from 69.8% to 79.8%, which padded is 89.3% and 93.0%. On a
  36 x 18 grid (``--grid 36x18``, 5 um bins) the skid channel reaches 90% to 96% and the
  bins at the store's west edge 91% to 95%. 1.1's highest bin on that grid
  is 84.7%, also at the store's west edge.
- East of the bank row the rows shrink by 36%, but the cells placed there
  only fall from 3,160 to 2,666 um2, and that region's share of all cells
  falls from 39.2% to 33.1%, so logic is pushed out of it. Counted by
  instance name over the cells that keep their RTL names (92% of them
  registers), the timing control's share east of the banks fell from 67% to 45% and the output buffer's from 73%
  to 45%, while the NCO and the rotator stayed there.
- The first routes of the trial overflowed less than 1.1's, and the
  router's own reroute passes cleared both. The log names only the
  tightest area after routing. For the trial it lies on the south edge at
  bank 2's west side (84.4 to 86.6 um by 0 to 2.3 um, 107% of what
  detailed routing can fill), where the bank's lowest read outputs are,
  and for 1.1 over bank 0 on the south edge (45.6 to 47.9 um, 105%).
- After repair all cells fill 72.4% of the rows, above C1's estimate of
  71%, and the padded figure is 84.3% against C1's 78%. The derivative
  therefore needs a placement density of its own of at least 0.80, set in
  its settings rather than raised by the placer, and more room at the skid
  bank's west channel and the bank channels, where repair adds most.

Not checked
-----------

- 1.1 was not rebuilt from an empty folder for this record, as said
  above. The release run r23 later rebuilt it from an empty folder, and
  its placed, legalized, globally routed and final DEFs equal the ones
  measured here byte for byte.
- No congestion map was read. The logs give no place for the overflow of
  the first routes, and neither run wrote a congestion report file. The
  route after timing repair is incremental and prints no overflow of its
  own, so overflow after repair is known only from the clean detailed
  route.
- The bins measure cell area, not routing demand.
- The trial's RTL is 1.3's and 1.1's is 1.1's, so part of the differences
  in cells and timing comes from the netlists.
- The trial's routed block was also run through the sign-off command
  (``signoff run signoff/txpc_compact.toml``, in ``build/so_trial1``). It
  failed only on the committed views, which did not exist yet, and on the
  missing record row. Static IR drop was 0.536% against the derivative's
  1.2%, setup +62.9 ps at SS and hold +11.7 ps at FF, and 59.6 mW.
