Run r18: the speed grade at 0.8 ns, first layout and sign-off
=============================================================

Run r18 built release 1.3 for the first time: release 1.2's RTL with
``grade/rtl.patch``, synthesized and laid out at 0.8 ns by 1.1's flow and
settings, unchanged, in ``build/txpc_1250`` (``make grade-layout``), and
four copies in ``build/txpc_column_1250`` (``make grade-column-layout``).
Only the constraints (``constraints/txpc_1250_*.sdc``, the period and the
crossing and reset bounds at 800 ps) differ from 1.1's. The build took
81 s for the block and 14 s for the column.

Release 1.2's layout timed at 0.8 ns misses by 43.8 ps on the CORDIC stage
adders (the plan's table). Synthesized against 0.8 ns, the same RTL came
out 20.6 um2 larger (10,685.8 against 10,665.2 um2 of cells and macros),
and the flow's repairs closed it:

=================  ========  ========  ========  ==========  ======  ======
stage              WNS ps    TNS ps    hold ps   overflow    DRC     cells
=================  ========  ========  ========  ==========  ======  ======
detail place       -10.5     -131.3    n/a       n/a         n/a     n/a
clock tree         -11.9     -11.9     +15.0     n/a         n/a     48,000
global route       +22.6     0.0       +15.0     0           n/a     48,358
detail route       +19.2     0.0       +15.0     0           0       48,358
final              +30.8     0.0       +12.7     0           0       48,358
=================  ========  ========  ========  ==========  ======  ======

The figures are the layout timer's (``*.figures``), setup at SS and hold at
FF. The placed WNS is on the reset recovery with ideal clocks. SLVT stays
at 5.98% (``check-slvt``), against 5.75% in 1.2, so the repairs did not
need the threshold voltage. The LEF and the pin-order file came out equal
to 1.1's committed views byte for byte (``make grade-views-equal``), and
the picture (``doc/txpc_1250_layout.png``) shows 1.1's floorplan.

Sign-off of the block
---------------------

The first run of ``signoff run signoff/txpc_1250.toml`` ended SIGNOFF FAIL
on three checks::

   ERROR power        0 of 1 items passed, 74 s
           error run: power.workload is plusargs, or one of the bench's runs:
           test=workload,figures,period_ns=0.8,capture_edge=9, ...
   ERROR record       0 of 1 items passed, 0 s

The power window named the workload run without the speed grade's
plusargs, and the record had no row yet. The window now names
``test=workload,figures,period_ns=0.8,capture_edge=9``, so the activity is
taken at 0.8 ns. The own idle-power check had the same fault: its netlist
runs took ``+test=workload`` alone, at the bench's default 888.9 ps. They
now take ``CHECK_BENCH_ARGS``, which the speed grade sets to
``+period_ns=0.8 +capture_edge=9``; the full-load cell power rose from
34.3 to 38.0 mW and the idle share fell from 3.38% to 3.07%. The run with
``--record`` then passed::

   SIGNOFF PASS txpc_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================  ==============  ==============
figure (sign-off)              1.2, 888.9 ps   1.3, 800 ps
=============================  ==============  ==============
setup at SS                    +49.0 ps        +31.5 ps
hold at FF                     +7.3 ps         +12.5 ps
worst ``clk`` path at SS       CORDIC adders   ``out_ready``, +32.6 ps
workload power                 59.6 mW         66.7 mW
static IR drop                 0.68%           0.84%
clock latency / skew           n/a             197.7 / 20.7 ps
=============================  ==============  ==============

The worst setup path is the ``s_presetn`` to ``n_presetn`` feedthrough,
118.5 ps against its 150 ps bound. The worst ``clk`` path runs from
``out_ready`` through the skid buffer's head count. Four mutants survive
sign-off's mutant check, the same four as in 1.1 and 1.2, which the gate
bench and the rotator's proof cover.

Column
------

The first column run kept 1.1's virtual-clock arrivals in its SDC. Flat
timing measured the speed grade's mean register arrivals at 260.7, 201.6
and 169.9 ps for ``clk`` and 171.8, 136.6 and 117.8 ps for ``pclk`` at SS,
TT and FF, 5.6 ps earlier than 1.1's at SS, and the column was laid out
again with them. Flat timing at SS rose from +8.6 to +14.2 ps on the
column's ``out_k_ready`` ports, through the column's port buffer into the
head count of each copy:

===========================  =========  =========
figure (flat timing)         setup SS   hold FF
===========================  =========  =========
column, worst                +14.2 ps   +12.7 ps
block alone, internal        +34.3 ps   +12.7 ps
each copy, internal          +34.3 ps   +12.7 ps
hops between copies, worst   +270.7 ps  +92.5 ps
===========================  =========  =========

The column's clock reaches its registers within 291.2 ps with 57.8 ps of
skew (``check-column-clock``), its trunk taking 73.2 ps. The column's
sign-off result is in ``runs/signoff.csv`` and in the release run's
record.

Own checks
----------

Every own check of 1.1 ran on the speed grade in ``build/checks_1250``
and passed, after two fixes. The first runs of the mutant and spoiled
checks of the patched tree mapped every mutated copy back to the unmutated
tree (review B1), and the spoiled capture-edge sweep held 1.2's edge. With
both fixed, ``grade-eco-mutants`` catches 10 of 10 and every spoiled case
fails. The pin-capacitance check of 1.2 held every pin to 1.1's within
0.1 fF, which a new layout cannot do (``s_scan_in[3]`` went from 0.75 to
2.94 fF at FF, with a longer wire to its buffer). For the speed grade it
holds every pin that an abutted copy drives to the 3 fF that the copy's
output is timed with, and reports the two reset inputs, whose feedthroughs
are timed end to end with their real loads in the column.

Not run in r18: the release run's rebuild from a clean checkout, and the
hand-off.

After r18, sign-off's coverage of the block was read again: 790 of 794
lines and 341 of 342 branches. With 1.2's runs at 0.8 ns no run reached
the ``drain_both`` branch of the skid buffer's head registers, which the
random run with seed 7 reaches at 888.9 ps. Of thirteen seeds tried at
0.8 ns in the simulator, seeds 5, 6 and 12 reach it. The speed grade's
random run now takes seed 5, and ``signoff run signoff/txpc_1250.toml
--only bench,coverage,mutants`` gave 16 of 16 bench items, 794 of 794
lines, 342 of 342 branches and 28 of 30 mutants (18 of 20 control).
