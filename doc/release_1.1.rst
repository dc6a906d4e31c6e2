Release 1.1
===========

Release 1.1 of ``txpc`` is commit 87291c6. The release run r12 made
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of that commit:
it built the block and the column from RTL to GDS, ran the sign-off
command's release runs on both levels with nothing pending, ran every own
check and gathered the hand-off (``runs/r12_release.rst``). The layout was
settled in run r11 (``runs/r11_integration.rst``).

The outline (199.854 x 99.900 um), the pins and their order are those of
release 1.0. The pin-order file and the LEF are unchanged; the Liberty
views, the hand-off SDC and the GDS are new.

What changed since 1.0, and why
-------------------------------

- **REVISION register.** Firmware could not tell one metal revision from
  another, since ID is a constant. A read-only REVISION register at
  ``0x008`` gives the major number in bits 15:8 and the minor number in bits
  7:0, and reads ``0x0101``. Each bit comes from a tie cell of its own,
  kept by synthesis and layout, with a spare tie of the other polarity
  beside it, so that a new value is a change of metal only
  (``check-revision-metal`` moves all 16 nets and reads ``0xFEFE`` back).
  This is the only RTL change since the freeze (commit eac1356); the
  specification's register map, the model, both benches, the equivalence
  of the placed netlist and the coverage include it.
- **Spare cells.** Any change after release 1.0 had to move the base
  layers. 32 groups on an 8 by 4 grid hold two NAND2, two NOR2, two
  inverters, a buffer, an AOI22, an OAI22, an XOR2 and two registers with
  an asynchronous reset each, 480 cells, 1.00% of the placed cells. Every
  point of the rows has a spare of each kind within 20 um
  (``check-spares``). The registers join the clock trees now, so that a
  metal-only change needs no new clock-tree sink; four of them are on
  ``pclk``. ``views/txpc_spares.csv`` lists every spare with its place.
- **Port and APB registers ungated.** Synthesis had put enable gates in
  front of 96 port registers and 187 of the 202 ``pclk`` registers, which
  the architecture keeps ungated. The specification's clock-gating section
  now decides it, and synthesis infers no gate for them.
- **Scan enable.** ``s_scan_en`` presented 15.45 fF because the first level
  of its tree hung on the port, and the worst SE transition was 304.1 ps
  against the Liberty's 320 ps. One port buffer now drives a tree built by
  location and kept from repair: 0.64 fF at the pin and 104.3 ps at worst,
  against half the limit, 160 ps. The integration notes give the figures
  before and after, and the tester's windows again.
- **Shapes inside the outline.** The GDS reached 9 to 46 nm past the north
  and south edges on 16 layers, which the LEF could not show. The rows on
  those edges are now empty and straps and pins end at the outline, so no
  shape of the GDS lies outside it and copies share no rail (``check-lef``
  reads the GDS; ``column-abutment`` finds every shape that meets a seam on
  the same net as its neighbour).
- **Column mutants.** Seven survivors of the column's mutant check were
  named by no document. The column bench now tests the time base, sticky
  status, coefficient sets and input port of every copy by hop and through
  a full-scale burst, and the clock-gate bench the busy flags: the column's
  count went from 26 of 30 and 17 of 20 to 28 of 30 and 20 of 20, with the
  same draw.
- **Layout repairs.** The repairs after the clock tree keep 15 ps of setup
  and 15 ps of hold in hand, and port buffers are held, after the worst
  paths of the new placement came out thinner (r11).
- **Design review.** The changes had a design review of their own, made
  apart from the work on them (``doc/design_review.rst``, V1 to V9).

Figures against the targets
---------------------------

=====================================  ==============  ======================  ======================
target (specification)                 limit           release 1.0 (r10)       release 1.1 (r12)
=====================================  ==============  ======================  ======================
core clock, setup at SS, block         1.125 GHz       +25.9 ps                +49.0 ps
hold at FF, block                      0 ps            +8.3 ps                 +7.4 ps
setup at SS, column                    0 ps            +73.9 ps                +69.9 ps
hold at FF, column                     0 ps            +32.5 ps                +39.5 ps
APB clock, both modes                  200 MHz         no violation            no violation
flat timing, setup at SS / hold at FF  no violations   +20.3 / +9.9 ps         +43.6 / +10.6 ps
clock, column: insertion / skew        350 / 80 ps     296.0 / 57.0 ps         294.9 / 57.3 ps
clock, block plan: insertion / skew    295 / 60 ps     227.7 / 48.2 ps         226.4 / 48.6 ps
SLVT share of cells                    35%             4.33%                   5.75%
idle against full-load cell power      15%             1.89%                   3.12%
latency, empty block / largest         36 cycles       29 / 31                 29 / 31
throughput                             1 sample/cycle  1.0                     1.0
views against flat timing, SS/TT/FF    10 ps           0.57 / 0.48 / 0.44 ps   0.85 / 0.48 / 0.38 ps
static IR drop, block, VDD / VSS       1.0%            0.72% / 0.68%           0.68% / 0.64%
static IR drop, column, VDD / VSS      2.0%            0.81% / 0.91%           0.81% / 0.91%
line and branch coverage, block        100%            100% / 100%             100% / 100%
mutants, block: all / control          85% / 70%       28 of 30 / 18 of 20     28 of 30 / 18 of 20
mutants, column: all / control         85% / 70%       26 of 30 / 17 of 20     28 of 30 / 20 of 20
power on the workload, block / column  none            59.3 / 237.6 mW         59.6 / 238.6 mW
placed cells (spares aside)            about 50,000    46,995                  48,016 (47,536)
=====================================  ==============  ======================  ======================

The figures are the sign-off command's, but clock, SLVT, idle power, views
and flat timing, which are the own checks of those names. The column's
mutant count for release 1.0 was measured on the release 1.0 RTL and bench
with the same draw (``doc/verification.rst``).

Where a figure moved the wrong way, the reason:

- Hold at FF in the block, +8.3 to +7.4 ps: the worst hold paths of the new
  placement are input ports (``in_data[24]``), which sign-off reads about
  4.5 ps below the layout timer; the hold repairs already aim for 15 ps.
- Column setup, +73.9 to +69.9 ps: a port path into a copy through the new
  views.
- Block skew, 48.2 to 48.6 ps, and column skew, 57.0 to 57.3 ps: the tree
  builder's result on a new placement, within its run-to-run spread.
- SLVT share, 4.33 to 5.75%: the repairs that keep 15 ps of setup in hand.
- Idle power, 1.89 to 3.12%: the spare registers are clocked on every edge
  (about 0.27 mW), and the port and APB registers lost their inferred gates.
- Views against flat timing at SS, 0.57 to 0.85 ps: the scan-out port of
  the new layout; well within 10 ps.

Hand-off
--------

``make handoff`` gathered these files in ``build/txpc/handoff`` in run r12,
with their sums in ``SHA256SUMS`` beside them. The LEF, Liberty, SDC, pin
order and spare list are also committed in ``views/`` with these sums, and
the sign-off run found the built ones equal to them. The GDS carries the
date of its writing in its header records and the sign-off reports their
run times, so their sums change from run to run; the netlist and SPEF of
r12 were not compared with another build.

===================================  ================================================================
file                                 SHA-256 (r12)
===================================  ================================================================
``final.gds``                        927096d734f6891001fd032eaf9c8e887c8a0538e04611c86053c8f3a2079ab4
``final.spef``                       d5cdf814bf0db0f439d7b1bce5f57b5c2d76b7732d33c2238974ea821e855964
``final.v``                          45dc1c7a94951562cf80aad55ee394401803b6c839b282e72f3b18074568a98c
``signoff/own_checks.txt``           abde25679849376c86f60d962ae96823822f4b016da923b566aa73a77478e48e
``signoff/txpc_column_report.json``  2fc4d48a131d58311a693ecc346761b72c4ea7ee9597891b05a75d15ab8c8b3e
``signoff/txpc_column_summary.txt``  a6a28c20e2375cc90534ea677f37e58c8f755d090de2c96ccfa54cf98bd10422
``signoff/txpc_report.json``         a449e0254d56aff63d0a589791dfbf5dfa7885d7bc4d462dcc92c7edbe2ae38f
``signoff/txpc_summary.txt``         f8a015b723c1715e24e90e2c3b2f295239423ef41475f3e4e0b15c23966b34b1
``txpc.lef``                         8b391baa8017940aefabcaab5e08f3f42c210a67e372175d24b3fce876c8c889
``txpc_FF.lib``                      554c935b101cf73a3200b898f1544a1c3adb2befa69b32e24433fc4d4224d099
``txpc_SS.lib``                      929e7cf63fc5c2dff06fa5db6e344c7132a8c1ac012a02f8eadd08221f36743c
``txpc_TT.lib``                      6eeca15aec3c5c929d185e876294d74190e865718a80728ce0912eb5bcb0e816
``txpc_func_FF.sdc``                 8dfae62ab97bf13bf2b787be093aaeb683f81d542d117d5c0b792fbfa6c5a1a9
``txpc_func_SS.sdc``                 457ab9bdfdb7da35e506dd65277a726a441ac6d5c96c1768fa30df22942e52c4
``txpc_func_TT.sdc``                 c8557438a7047774cea93d78feda0ddb3d31859784819145f35d03286e363ae3
``txpc_pins.csv``                    7881dba7f705b5dbf663445fa4f6bfc8cbbc4b70c2f906bcbe47c4ec5d1b3209
``txpc_shift_FF.sdc``                662090ac3bbbabac817e385fca1159fd73e80b6f31317afb200c3bbea4dcd4e2
``txpc_shift_SS.sdc``                b868a66bc18f5ff165961470b7d81fac53a106ed3a8fe463379fcbd0bd147fc0
``txpc_shift_TT.sdc``                2aab46bb0534bb40ffefda3e6e13599666099d6673d1003a7cfddb413a82fabf
``txpc_spares.csv``                  043294af74833ee5a5fd3adae943e9de315938e137bd8ab4c6a5d61c6a14644e
===================================  ================================================================

How to build release 1.0
------------------------

Release 1.0 stays buildable from its commit: ``git checkout 6775900`` in a
fresh clone, with an empty ``build`` folder,
and ``make signoff SIGNOFF_FLAGS=--release``, as run r10 did
(``doc/release_1.0.rst``). Its views are the committed ``views/`` of that
commit.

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
- The spare cells are not in any scan chain and their function was not
  simulated; ``check-revision-metal`` simulates a metal change of the
  REVISION ties only.
- The tester's scan-enable windows are derived from the figures, not
  simulated with delays.
- Four mutants survive the block's sign-off benches and two the column's;
  the clock-gate bench catches five and the rotator's is proved
  equivalent (``doc/verification.rst``).
- The hand-off SDC gives output ports up to 16.5 ps less slack than the
  project's constraints at SS (``n_scan_out[1]`` to ``n_scan_out[3]``),
  13.2 ps at TT and 10.9 ps at FF. These notes first gave 14.1 ps, which is
  the figure of release 1.0's layout. The corrected figures come from
  ``make check-handoff-sdc`` on 1.1 as rebuilt from its own files, with
  ``final.v`` and ``final.spef`` equal to those of r12
  (``doc/constraints.rst``).
