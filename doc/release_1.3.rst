Release 1.3
===========

Release 1.3 of ``txpc`` is a speed grade of release 1.2 for a core clock of
1.25 GHz, 0.8 ns at SS, 0.63 V and 100 C. Its function, register map, cycle
behaviour, STATUS[4] OUTPUT_STALL and REVISION ``0x0102`` are those of
release 1.2. The block is synthesized and laid out anew in the outline,
pins and pin order of release 1.1 as the level ``txpc_1250``, and four
copies are abutted in the column ``txpc_column_1250``. Release 1.2.2
(commit 3edc65f) stays the product at 1.125 GHz, and the same checkout
builds both.

Run r18 (``runs/r18_speed_grade.rst``) is the first layout of the speed
grade, in ``build/txpc_1250`` and ``build/txpc_column_1250``, and the
release run r19 rebuilt it byte for byte from a clean checkout. The figures of 1.3 below come from r18, and
those of 1.2 from r13 (``doc/release_1.2.rst``) unless another run is
named. The plan had a design review of its own (``doc/design_review.rst``,
G1 to G4, R-G1 to R-G7, B1 and B2). Release 1.3 is commit b238062: ``make
signoff SIGNOFF_FLAGS=--release`` in a clean checkout of it signed off
release 1.2.2 and the speed grade at all four levels and gathered both
hand-offs (r19).

.. image:: txpc_1250_layout.png
   :width: 600

The picture is the routed block of r18 (``make grade-picture``), coloured
by unit as in the README's picture of 1.1.

Why a new layout
----------------

Timed at 0.8 ns in sign-off's timer, the layout of release 1.2 misses by
43.8 ps on the CORDIC stage adders (``g_stage[5]`` to ``g_stage[6]``), and
it misses in the FIR, the divide by 6, the three accumulators, the Horner
steps and ``in_valid`` as well (``doc/spec.rst``, Speed grade at 1.25 GHz).
A metal-only change cannot recover that much, and the locked latency of 29
cycles through an empty block rules out another pipeline stage. The same
RTL is therefore synthesized and laid out again against constraints at
0.8 ns. Because the layout is new, the flag no longer has to be a spare
register, and it joins a scan chain as full scan asks.

What changed
------------

- **RTL.** ``grade/rtl.patch`` goes on top of release 1.2's patches in
  ``build/grade/tree`` (``make grade-tree``) and changes one thing.
  OUTPUT_STALL is reset synchronously by the core's synchronized reset, like
  the status bits, where 1.2's spare register had an asynchronous reset.
  Synthesis maps the flag to an ``SDFHx1`` and the stitch placed it on
  chain 5, as flop 874 of 1,271. A read cannot tell the new reset from the
  old, because the core returns no data while in reset (review B2). The
  bench, model and cases are those of release 1.2. ``make
  grade-equiv-release`` proves the grade's RTL equal to 1.2's with the
  flag's reset taken out of both trees, and the grade's synthesized netlist
  equal to the grade's RTL. Its spoiled copy, whose flag sets while
  ``out_ready`` is high, is found not equal.
- **Constraints.** ``constraints/txpc_1250_func.sdc`` and ``_shift.sdc``
  are 1.1's with ``clk`` at 800 ps, and with the clock-crossing and reset
  bounds, which follow the core period, at 800 ps. The column's
  ``constraints/txpc_column_1250_*.sdc`` take the same period, and their
  virtual clocks take the mean register arrivals that flat timing measured
  again on the speed grade's column: 260.7, 201.6 and 169.9 ps for ``clk``
  and 171.8, 136.6 and 117.8 ps for ``pclk`` at SS, TT and FF (266.3,
  206.9, 174.8 and 171.9, 136.6, 117.7 ps before). The uncertainties,
  derates, port delays, the 150 ps bound of each reset feedthrough and the
  column's 600 ps reset bound are absolute figures and stay, since four
  feedthroughs still fit in one 800 ps period.
- **Flow.** None. ``grade/grade.mk`` runs 1.1's flow scripts and settings
  unchanged in a sub-make, with the grade's RTL tree, constraints, design
  files and build folders, so synthesis and layout work to the new period
  from the SDC alone. In the same sub-make ``check-power`` now passes the
  bench's plusargs to its workload runs, so that its windows and activity
  are those of 0.8 ns (its first run without them read 3.38%), and
  ``check-clock`` holds the copy's insertion to 275 ps instead of 295 ps.
  The column's trunk takes 73.2 ps on the speed grade's column (column
  layout), which leaves a copy 350 ps less about 75 ps.
- **Sign-off.** ``signoff/txpc_1250.toml`` and
  ``signoff/txpc_column_1250.toml`` judge the two levels against locked
  limits at 0.8 ns, with each SRAM counted at 2.0 mW, the specification's
  1.8 mW scaled with the clock. The design files give every bench run
  ``+period_ns=0.8 +capture_edge=9``. The committed views are in
  ``views/1250/``.

Sign-off
--------

Both levels were signed off with ``--record`` in r18, and again as release
runs in r19 on commit b238062, with the lock compared, nothing pending and
every own check passed (74 steps, 0 failed). r18's runs gave::

    SIGNOFF PASS txpc_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS txpc_column_1250: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The own checks of ``GRADE_SIGNOFF_CHECKS`` in ``grade/grade.mk`` passed on
r18 (``doc/checks.rst``), with the reservations under What was not
checked.

Figures against the targets
---------------------------

========================================  ============  ==========================  ==========================
figure (specification)                    limit         release 1.2, 888.9 ps       release 1.3, 800 ps (r18)
                                                        (r13)
========================================  ============  ==========================  ==========================
worst setup at SS, block                  0 ps          +49.0 ps, CORDIC stage 5    +31.5 ps, ``s_presetn``
                                                        to 6                        to ``n_presetn`` (150 ps)
worst ``clk`` path at SS, block           0 ps          +49.0 ps, CORDIC stage 5    +32.6 ps, ``out_ready`` to
                                                        to 6                        ``head_count[3]``
hold at FF, block                         0 ps          +7.3 ps, ``in_data[24]``    +12.5 ps, FIR
                                                        to ``port_data[24]``        ``first_sum`` scan input
setup at SS / hold at FF, column          0 ps          +69.9 / +39.5 ps            +40.1 / +40.5 ps
flat timing, setup SS / hold FF           no violation  +43.6 / +10.6 ps            +14.2 / +12.7 ps
clock insertion / skew, column            350 / 80 ps   294.9 / 57.3 ps             291.2 / 57.8 ps
clock insertion / skew, copy              see text      226.5 / 48.6 ps             222.7 / 49.2 ps
clock latency / skew, block (sign-off)    none          205.3 / 18.0 ps             197.7 / 20.7 ps
SLVT share of cells                       35%           5.75%                       5.98%
cells after synthesis / placed            about 50,000  42,868 / 48,016             42,891 / 48,358
scan flops in a copy                      full scan     10,366, flag outside        10,367, flag on chain 5
workload power, copy / column (TT)        none          59.6 / 238.6 mW             66.74 / 267.2 mW
cell power, full load / idle (TT)         none          33.7 / 1.053 mW             37.97 / 1.166 mW
idle against full-load cell power         15%           3.12%                       3.07%
static IR drop, copy, VDD / VSS           1.0%          0.68% / 0.64%               0.84% / 0.70%
static IR drop, column, VDD / VSS         2.0%          0.81% / 0.91%               0.91% / 1.02%
latency, empty block / largest            36 cycles     29 / 31                     29 / 31
throughput                                1 per cycle   1.0                         1.0
Liberty views against flat timing         10 ps         0.85 ps                     0.78 ps
line / branch coverage, block             90%           100% / 100%                 100% / 100%, seed 5
mutants, block: all / control             85% / 70%     28 of 30 / 18 of 20         28 of 30 / 18 of 20
mutants, column: all / control            85% / 70%     28 of 30 / 20 of 20         28 of 30 / 20 of 20
mutants of the new logic                  all           10 of 10                    10 of 10
========================================  ============  ==========================  ==========================

The figures are sign-off's, but the clock of copy and column, flat timing,
SLVT, idle power, the views and the mutants of the new logic, which come
from the own checks of those names. The copy's clock limits are 295 / 60 ps
in 1.2 and 275 / 60 ps in 1.3. Sign-off's clock figures of 1.2 come from a
later sign-off of the same layout, since r13's record lacks them. Of a
copy's 66.74 mW, the SRAMs take 29.6 mW.

Where a figure moved, the reason:

- The worst path is now the ``s_presetn`` feedthrough against its fixed
  150 ps bound, and the worst ``clk`` path starts at ``out_ready``, whose
  budget inside the block shrank from 507 to 418 ps with the period. The
  CORDIC adders that set 1.2's worst path keep at least +32.6 ps.
- The worst hold path at FF of the new layout runs between two FIR scan
  flops, into the scan input of ``first_sum[11][30]``.
- Power follows the clock. Cell power at full load rose by 13% and the
  SRAMs by 11% (2.0 mW against 1.8 mW each, and their views' power), so the
  drop grew too. Idle power rose by less than full load, so its share fell.
- The column's worst setup, +40.1 ps against the views, and flat timing's
  +14.2 ps both start at an ``out_k_ready`` port and pass the frame's
  ``BUFx2``, the port whose block side is the block's worst ``clk`` path.
  Flat timing read +8.6 ps on the column's first layout, whose constraints
  still held 1.1's arrivals. The column was then laid out again with the
  measured ones.

Hand-off
--------

``make grade-handoff`` gathers the speed grade's hand-off in
``build/txpc_1250/handoff``, with the files listed in
``doc/integration.rst`` and their sums in ``SHA256SUMS``, and only with
SIGNOFF PASS at both levels. The release run r19 (``runs/r19_release.rst``)
gathered it on commit b238062 with these sums, every file but the GDS equal
to r18's development build and the GDS equal to it by ``strmcmp``:

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``final.gds``                   822b247859a2a9b5761d15a49c84e094583b88f6c50dfc6516d6bcd2b362986d
``final.spef``                  fc930525bc7ab30be557f661e29901b566e04b4903a5526063e034808e66ead2
``final.v``                     9142ee72b2a9f727eb4596badcdab36df29866ea81c352b74fabf7fce9a8464b
``txpc.lef``                    8b391baa8017940aefabcaab5e08f3f42c210a67e372175d24b3fce876c8c889
``txpc_FF.lib``                 0e408c726a16c0f2bba0774e9f629354ac11645da5931366f4f3226e7d7ace0d
``txpc_SS.lib``                 3ada8d042e4a3ebfbfcd72281bdcfa943787f933c3a47fd65e683365c1e0d453
``txpc_TT.lib``                 0b6b308f4a3c14d8640628038c01acbd222ff8d37be58f84857f5800fd2d9fd8
``txpc_func_FF.sdc``            afbdb3d8cf83f2b7360866ceea7bda38f0a0cd7ddeeb7afcbd4b5cfe6ba9bad6
``txpc_func_SS.sdc``            5e2a854b6a8ceb94272eff64633678d1d270afa4a646ceb94a9aac49f73c8357
``txpc_func_TT.sdc``            daa8646b90b3514940a00d6bc52478e5ac4850855da0620789154f48facb4e1b
``txpc_pins.csv``               7881dba7f705b5dbf663445fa4f6bfc8cbbc4b70c2f906bcbe47c4ec5d1b3209
``txpc_shift_FF.sdc``           f3967ad921e30b76d2195d350900555a7c831ae51af3fded8f1b92fc4a9a5723
``txpc_shift_SS.sdc``           14e9c3f9b9156cd1df6b6046d0c2725a32471f9e857f0991e986181ab3428846
``txpc_shift_TT.sdc``           2b795cb6453440ad28771756c706674ba9e3bd4bb23e64590f369dd442e88d40
``txpc_spares.csv``             fbc7b891d5478e112e42cddd6f2aff0e8c0176356c610716c5d384b840f19d8f
==============================  ================================================================

The LEF and the pin-order file equal release 1.1's (``views/txpc.lef``,
``views/txpc_pins.csv``) byte for byte, and the Liberty, SDC and spare list
are committed in ``views/1250/``. ``signoff/`` in the hand-off holds both
levels' reports and summaries and the own checks' results.

What was not checked
--------------------

- ``grade-pin-caps`` in its first form compared every pin with 1.1 within
  0.1 fF and failed, as a new layout must (``clk`` moved from 11.32 to
  7.29 fF at SS). Its final form holds the driven pins to 3 fF and passed
  in r19, with 2.94 fF at ``s_scan_in[3]`` at FF, 0.06 fF below the limit.
- The synchronizers lose 88.9 ps of resolution time at 0.8 ns. The kit
  gives no resolution constant, so their MTBF is not judged.
- The SRAMs have typical-only timing views, used at every corner with a 10%
  derate, so every path into or out of them and their minimum period are
  estimates, the thinnest being 17.2 ps of hold at FF
  (integration-figures). The GDS holds them as empty cells, so DRC and LVS
  inside them were not run.
- Power is an estimate. The SRAMs count 2.0 mW each on top of their
  typical views, and the activity comes from a run without cell delays, so
  glitch power is left out.
- The kit's DRC deck reads a sample of windows (40 of 200 in the block,
  185 of 924 in the column).
- Current density and electromigration are not judged, since the kit gives
  no limits.
- Shift mode is timed by sign-off and by flat timing alone. The tester's
  scan-enable windows at 0.8 ns are derived from the figures and were not
  simulated (``doc/integration.rst``).
- With 1.2's runs at 0.8 ns no block run reached the ``drain_both``
  branch of the skid buffer's head registers (790 of 794 lines). The
  speed grade's random run takes seed 5, which reaches it once, and
  coverage is 100% again (``doc/verification.rst``). One run alone reaches
  the branch.
- The capture edge of a STATUS read (edge 9 or 10) was measured in RTL
  simulation at two phases. The clock trees of the layout were not
  simulated. The first STATUS read after a core reset still ends with
  PSLVERR and is not judged.
- The same four mutants as in 1.2 survive the block's sign-off benches.
  The gate bench catches three of them on the grade's tree
  (``grade-check-gates-spoiled``), and the rotator's is proved equivalent
  on its RTL, which the speed grade does not change (``mutant-proof``, run
  among the speed grade's checks).
- Sign-off's proof of the final netlist against the RTL leaves 484 of 31,686
  compare points to 20,000 random cycles (482 in 1.2).
- The hand-off SDC gives output ports up to 14.2 ps less slack than the
  project's constraints at SS (``check-handoff-sdc``).
