Runs
====

One row a run of the block flow. Timing is at SS with 5% OCV and 27 ps of
setup uncertainty, from placement estimates before the clock tree (ideal
clocks), unless the stage says otherwise. Area is the synthesized cell and
macro area. Each run that decided something has a record beside this file.

===  ========================  ==============  =======  =========  =======  ========  =====  ===========  ======================
run  commit                    stage reached   WNS ps   TNS ps     hold ps  overflow  DRC    area um2     record
===  ========================  ==============  =======  =========  =======  ========  =====  ===========  ======================
r01  RTL of txpc (fc6eaf6)     detail place    -124.6   -4,992.7   -6.7     n/a       n/a    9,770.5      ``r01_first_placement``
r02  same database as r01      repair trial    0.0      0.0        n/a      n/a       n/a    n/a          ``r01_first_placement``
r03  FIR at 15 taps (96a5466)  detail place    +17.8    0.0        -9.6     n/a       n/a    10,645.9     ``r03_pipelined``
r04  flow to GDS (8596ebf)     GDS, sign-off   +20.3    0.0        +6.0     0         0      10,645.9     ``r04_first_signoff``
r05  port buffers (265a620)    GDS             +22.4    0.0        +8.5     0         0      10,645.9     ``r04_first_signoff``
r06  RTL freeze (c6e1f77)      sign-off PASS   +25.9    0.0        +8.3     0         0      10,645.9     ``r06_block_signoff``
r07  column (efd08e4)          sign-off PASS   +74.1    0.0        +31.2    0         0      43.2         ``r07_column``
r08  clean clone (3d1bc02)     make signoff    +25.9    0.0        +8.3     0         0      10,645.9     ``r08_make_signoff``
r09  views, column (47907e4)   sign-off PASS   +25.9    0.0        +8.3     0         0      10,645.9     ``r09_closure``
r10  release 1.0 (6775900)     make signoff    +25.9    0.0        +8.3     0         0      10,645.9     ``r10_release``
r11  1.1 layout (ef7f2d3)      sign-off PASS   +49.0    0.0        +7.4     0         0      10,665.2     ``r11_integration``
r12  release 1.1 (87291c6)     make signoff    +49.0    0.0        +7.4     0         0      10,665.2     ``r12_release``
r13  1.2 change (c045a64)      sign-off PASS   +49.0    0.0        +7.3     n/a       0      10,665.2     ``r13_eco``
r14  release 1.2 (6ce1ef5)     make signoff    +49.0    0.0        +7.3     n/a       0      10,665.2     ``r14_release``
r15  1.2.1 column (2c14825)    column OPEN     +69.9    0.0        +39.5    n/a       0      43.1         ``r15_kept_column``
r16  release 1.2.1 (2c14825)   make signoff    +49.0    0.0        +7.3     n/a       0      10,665.2     ``r16_release``
r17  release 1.2.2 (3edc65f)   make signoff    +49.0    0.0        +7.3     n/a       0      10,665.2     ``r17_release``
r18  1.3, 0.8 ns (1c66d4e)     sign-off PASS   +31.5    0.0        +12.5    0         0      10,685.8     ``r18_speed_grade``
r19  release 1.3 (b238062)     make signoff    +31.5    0.0        +12.5    0         0      10,685.8     ``r19_release``
r20  1.4 trial (75bb357)       final           +41.4    0.0        +11.2    0         0      10,637.1     ``r20_compact_trial``
r21  1.4 floorplan (e4f8e9f)   final           +36.9    0.0        +13.6    0         0      10,637.1     ``r21_compact_floorplan``
r22  1.4 sign-off (64c8fb1)    sign-off PASS   +41.4    0.0        +13.3    0         0      10,637.1     ``r22_compact_signoff``
r23  release 1.4 (fac9e55)     make signoff    +41.4    0.0        +13.3    0         0      10,637.1     ``r23_release``
r25  1.5 trials (1ffaf60)      final           +32.9    0.0        +10.2    0         0      9,938.5      ``r25_lowpower_trials``
r26  1.5 sign-off (e2acf5a)    sign-off PASS   +31.9    0.0        +12.0    0         0      9,938.5      ``r26_lowpower_signoff``
r27  1.5 preflight (0cf18e7)   release PASS    +31.9    0.0        +12.0    0         0      9,938.5      ``r27_lowpower_preflight``
r28  release 1.5 (2d2a004)     make signoff    +31.9    0.0        +12.0    0         0      9,938.5      ``r28_release``
r30  mend, 1.2.2 (b6816d5)     sign-off PASS   +49.0    0.0        +6.5     n/a       0      10,665.2     ``r30_reset_window``
r30  mend, 1.3 (b6816d5)       sign-off PASS   +49.3    0.0        +13.5    0         0      10,756.2     ``r30_reset_window``
r30  mend, 1.4 (b6816d5)       sign-off PASS   +35.2    0.0        +12.4    0         0      10,658.3     ``r30_reset_window``
r30  mend, 1.5 (b6816d5)       sign-off PASS   +34.9    0.0        +6.7     0         0      9,917.0      ``r30_reset_window``
r31  release run (b6816d5)     make signoff    +49.0    0.0        +6.5     n/a       0      10,665.2     ``r31_release``
r33  1.5.1 check (db362a3)     release PASS    +34.9    0.0        +6.7     0         0      9,917.0      ``r33_lowpower_preflight``
r34  release run (1940294)     make signoff    +49.0    0.0        +6.5     n/a       0      10,665.2     ``r34_release``
===  ========================  ==============  =======  =========  =======  ========  =====  ===========  ======================

From r04 on, WNS is setup slack at SS and hold is hold slack at FF, both
after extraction of the routed layout; r04's are the sign-off command's,
r05's the flow's final report. r07 is the column: its slack covers the
column's own paths (the copies are timed by their views), and its area is
the frame's cells. Overflow is at global route, DRC the
router's check and the kit deck's markers beyond those of stock blocks.
Up to r23 the global route stage wrote a fixed ``overflow 0`` to its
figures, so the overflow of every row from r04 to r12 and from r18 to r23
rested on that fixed figure and on the router's log, not on a figure the
stage measured. From release 1.5 the stage sums usage over capacity on the
router's gcell grid by routing layer and also writes the first routes'
overflow. Rebuilt with it, the routed layouts of 1.1, 1.3 and 1.4 have
overflow 0, with 2,380, 2,956 and 1,814 tracks over after the first routes
(outputs equal byte for byte before and after the change, GDS by strmcmp;
the column and ECO levels were not compared).
r13 is the metal-only change of release 1.2 on r12's layout, routed
incrementally, so it has no global route of its own. r15 is release 1.1's
column kept unchanged with the block of 1.2, so its figures are the
column's, with the frame's area; its sign-off is SIGNOFF OPEN on the
``tool:`` rows of the frozen check. r16's column run failed on those rows
under ``--release`` (35 passed, 2 failed). Those rows were a wrong reading:
sign-off refused a frozen frame at a level with no change, as it is meant
to, and release 1.2.2 withdrew them with the column's ``[frozen]`` table.
r17 signed both levels off (40 passed, 0 failed).
r18 is the first layout of release 1.3, the speed grade at 0.8 ns, built
and signed off in the development build.
r19 is the release run of 1.3: it signed off both products' four levels
(74 passed, 0 failed), and its row gives the speed grade's block.
r20 to r22 are the compact derivative of release 1.4 at 888.9 ps. r20 and
r21 give the layout timer's final figures, since r20 was only signed off
without committed views and r21's layout is the one that r22 signed off.
The experiments between them (``build/exp_e1`` to ``e4``) stopped at
global route and are in r21's record. r23 is the release run of 1.4: it
signed off the three products' six levels (112 passed, 0 failed), and its
row gives the derivative's block.
r24 is the power check alone on a rebuild of release 1.4, the start of
the low-power revision. It reached no new stage, so it has no row.
r25 and r26 are the low-power revision of release 1.5. r25's row is its
trial E8, the means that the revision keeps, with the layout timer's
final figures; the other trials are in its record. r26 is the sign-off of
both levels with ``--record`` in the development build, and its row gives
the revision's block. Both rows' overflow is the stage's measured figure.
r27 ran the release flow on the revision's two levels alone in a fresh
clone: both release runs passed, every own check passed and the hand-off
was gathered, equal to r26's. It is not the release run of the eight
levels.
r28 is the release run of 1.5: it signed off the four products' eight
levels (156 passed, 0 failed), rebuilt 1.2.2, 1.3 and 1.4 with their
released hand-offs, and its row gives the revision's block.
r29 proved the two modules that the revision changes equal to 1.3's, each
at its ports from reset, the skid buffer with its clock gate held open. It
laid nothing out, so it has no row.
r30 mended the reset window of the ready outputs in every product: 1.2.2's
metal-only change made again on 1.1's routed block, and 1.3, 1.4 and 1.5
laid out anew. Its rows are the four blocks' sign-off runs with
``--record``.
r32 ran the column bench of an APB access held through a reset on the
mended tree. It laid nothing out, so it has no row.
r31 is the release run of b6816d5: seven of the eight levels gave SIGNOFF
PASS, and 1.5.1's column failed its record check alone. r33 ran the release
flow on 1.5.1's two levels alone at db362a3 after the record.
r34 is the release run of 1940294: all eight levels gave SIGNOFF PASS
and every own check passed (162 passed, 0 failed), so the mended releases
are signed off; its row gives 1.2.3's block, as r31's does.
r35 ran the held-access bench on the trees of 1.3.1, 1.4.1 and 1.5.1. It
laid nothing out, so it has no row.
