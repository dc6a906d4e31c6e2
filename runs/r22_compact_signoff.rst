Run r22: the compact derivative signed off at both levels
=========================================================

Run r22 ran the sign-off command on run r21's layout of both levels and
every own check of the derivative on it, in the development build
(``build/txpc_compact``, ``build/txpc_column_compact``). The column was
first laid out on r21's block with the trial's virtual-clock latencies,
which flat timing then failed (below), and was laid out again with the
measured ones.

Sign-off
--------

==========================  ==============================  ==============================================
run                         folder                          result
==========================  ==============================  ==============================================
block, ``--record``         ``build/so_compact2``           SIGNOFF PASS txpc_compact: 29 passed
block                       ``build/so_compact3``           SIGNOFF PASS txpc_compact: 30 passed
column, ``--record``        ``build/so_column_compact2``    SIGNOFF FAIL: 28 passed, failed: levels
column, ``--record``        ``build/so_column_compact3``    SIGNOFF PASS txpc_column_compact: 29 passed
block, ``--record``         ``build/so_compact4``           the block's rows written again, see below
==========================  ==============================  ==============================================

Between ``so_compact2`` and the first column run the block was rebuilt,
because the floorplan gate moved from 63% to 61.2% (design review R-C3).
The DEF, netlist and views came out equal to the committed ones, but the
GDS carries the date it was written, so the column's ``levels`` check found
no block run on that GDS::

    FAIL  levels       0 of 1 items passed, 0 s
            fail txpc: no run of its own has judged this GDS; see 'signoff help levels'

Without the block's run the column counted no current for the copies, so
that run's power (0.19 mW) and drop were the frame's alone. ``so_compact3``
judged the rebuilt GDS, and ``so_column_compact3`` then passed with the
copies' current and wrote the column's rows into ``runs/signoff.csv``. The
block's rows of ``so_compact2`` were lost from the work tree before they
were committed, and ``so_compact4`` wrote them again on the same layout.

=====================================  ==============  ==================================
figure (sign-off)                      limit           r22
=====================================  ==============  ==================================
setup at SS / hold at FF, block        0 ps            +41.4 / +13.3 ps
setup at SS / hold at FF, column       0 ps            +65.8 / +44.9 ps
static IR drop, copy, VDD / VSS        1.2%            0.476% / 0.536%
static IR drop, column, VDD / VSS      1.8%            1.047% / 1.093%
power on the workload, copy / column   none            59.4 / 237.7 mW
mutants, block: all / control          85% / 70%       93.3% / 90.0%
mutants, column: all / control         85% / 70%       93.3% / 100%
line and branch coverage, block        100%            100% / 100%
router violations, DRC beyond stock    0               0 / 0 at both levels
outline, block / column                goals           181.44 x 90.72 / 193.536 x 375.84 um
=====================================  ==============  ==================================

The block's worst drop lies on an input buffer register by bank 0
(``u_input_buffer.bank_read[1][14]``, at 57.1, 6.5 um), and the column's on
the middle of copy 0 (VDD) and copy 3 (VSS), where its solver hangs each
copy's current.

Own checks
----------

Every own check of the derivative passed on r21's layout, and every
spoiled case failed as it must (``build/exp/checks1``, ``build/exp/checks2``
and the logs of each check under ``build/checks_compact``):

=====================================  ==========================================================
check                                  figure
=====================================  ==========================================================
``compact-check-clock``                230.0 ps insertion within 270 ps, 50.5 ps skew within 60
``compact-check-column-clock``         295.3 ps within 350 ps, 58.8 ps skew within 80 ps
``compact-flat-timing``                +35.7 ps setup at SS, +13.6 ps hold at FF, every copy
                                       equal to the block alone, hops +351.3 / +77.7 ps or more
``compact-check-slvt``                 4.22%
``compact-check-power``                idle 3.02% of full load (1.011 of 33.491 mW)
``compact-check-views``                0.51 ps worst
``compact-check-spares``               16.00 to 16.68 um, each kind within 1.1's reach
``compact-pin-caps``                   1.23 fF worst at FF (``s_apb_paddr[3]``)
``compact-pin-order``                  330 pins as in 1.1's pin file, LEF and pin file equal to
                                       ``views/compact``
``compact-check-floorplan``            72.6% in 1.1's window, 70.0% of the free rows in 60 to 80%
``compact-check-density``              71.5%, regions at most 71.9%, channels 77.1%, bin 81.8%
``compact-check-scan``                 9 chains shift (10,367 scan flops)
``compact-check-column-scan``          9 chains through four copies shift
``compact-column-abutment``            939 pairs of shapes meet at the seams, each on one net
``compact-check-reset-*``              no control unknown after reset (RTL, synthesis, final,
                                       column)
``compact-eco-mutants``                10 of 10 caught
``compact-eco-stall-sweep``            reads at edges 8 and 9
``compact-check-revision-metal``       ``0x0102``, and the moved netlist reads ``0xFEFD``
``compact-equiv``                      placed netlist equal to 1.3's tree (exit 0)
=====================================  ==========================================================

The first flat timing of the column on r21's block failed on its own new
rule, as it should: the SDC's latencies were the trial's (255.8 ps at SS
for ``clk``) and the copies' mean register arrival was 265.3 ps. The
column was laid out again with 265.3, 205.7 and 173.6 ps for ``clk`` and
171.4, 135.9 and 117.1 ps for ``pclk``, and flat timing then passed at
every corner in both modes.

Not run or not judged
---------------------

- These were development runs, not release runs. The release run of the
  derivative is r23.
- ``compact-check-clock`` first ran at 295 ps, before the limit became
  270 ps. It was run again at 270 ps, and its spoiled case failed (909.2 ps).
- The DRC deck ran on sampled windows (38 of 190 in the block, 152 of 760
  in the column), and the SRAMs' timing views are typical only, so paths
  through them, power and drop are estimates.
