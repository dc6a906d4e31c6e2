Own checks
==========

Sign-off measures most targets of ``txpc`` and ``txpc_column``. The checks
here cover the rest: a four-state reset simulation, a scan shift simulation
through every chain, and the targets for SLVT share, clock insertion and
skew, idle power and the Liberty views. The column has its own reset, scan
and clock checks, run flat on its final netlist with the block's final
netlist in each copy. Each check is a make target that prints its figures as
``FIGURE name value`` and ends with a ``PASS`` or ``FAIL`` line. A check
whose input is missing fails. Results live in ``build/checks/``, and the
column's in ``build/checks/column/``.

Checks
------

======================  ==========================  ================================  =============================  ==============
check                   limit                       script                            figure                         status
======================  ==========================  ================================  =============================  ==============
``check-reset``         no control output or root   ``scripts/reset_check_tb.sv``     ``reset_unknown_controls``     pass
                        gate enable unknown after
                        reset
``check-scan``          every chain shifts          ``scripts/scan_netlist.tcl``,     ``scan_chains_failing``        pass
                                                    ``scripts/scan_shift_tb.sv``
``check-slvt``          at most 35% of cells        ``scripts/check_slvt.tcl``        ``slvt_share_pct``             pass
``check-clock``         295 ps insertion and 60 ps  ``scripts/check_clock_tree.tcl``  ``clock_insertion_max_ps``,    pass
                        skew in a copy                                                ``clock_skew_ps``
``check-power``         idle at most 15% of full    ``scripts/power_window_tb.sv``,   ``idle_power_ratio_pct``       pass
                        load                        ``scripts/check_idle_power.tcl``
``check-views``         10 ps on every port arc at  ``scripts/check_views.py``,       ``views_worst_difference_ps``  pass
                        SS, TT and FF               ``scripts/port_timing.tcl``
``check-column-reset``  no control output of the    ``scripts/reset_check_tb.sv``     ``reset_unknown_controls``     pass
                        column unknown after reset
``check-column-scan``   every chain shifts through  ``scripts/scan_netlist.tcl``,     ``scan_chains_failing``        pass
                        all four copies             ``scripts/scan_shift_tb.sv``
``check-column-clock``  350 ps insertion and 80 ps  ``scripts/check_clock_tree.tcl``  ``clock_insertion_max_ps``,    pass
                        skew over the column                                          ``clock_skew_ps``
======================  ==========================  ================================  =============================  ==============

The copy's clock limits are the plan's share of the specification's 350 ps
and 80 ps, which leaves 55 ps of insertion and 20 ps of skew to the column's
own tree. The column's check holds the whole path, from the column's clock
port to the copies' registers, to the specification's figures.

Every check has a spoiled variant (``make checks-spoiled`` and ``make
checks-column-spoiled``), which must fail:

================================  =======================================================
target                            spoiled input
================================  =======================================================
``check-reset-spoiled``           the APB reset is never asserted
                                  (``tests/cases/reset_skipped.args``)
``check-scan-spoiled``            one scan flop is bypassed
                                  (``tests/cases/scan_chain_spoiled.tcl``)
``check-slvt-spoiled``            simple gates swapped to SLVT
                                  (``tests/cases/slvt_spoiled.tcl``)
``check-clock-spoiled``           one leaf clock buffer shrunk and moved to the core
                                  corner (``tests/cases/clock_tree_spoiled.tcl``)
``check-power-spoiled``           the five root clock gates held open
                                  (``tests/cases/clock_gates_open.sed``)
``check-views-spoiled``           30 ps more setup on ``in_valid`` in the SS view
                                  (``tests/cases/views_spoiled.py``)
``check-column-reset-spoiled``    both reset pins of copy 3 left open
                                  (``tests/cases/column_reset_open.sed``)
``check-column-scan-spoiled``     chains 3 and 4 crossed between copies 1 and 2
                                  (``tests/cases/column_scan_spoiled.tcl``)
``check-column-clock-spoiled``    80 ps on the wire from the column's trunk to copy
                                  3's clock pin (``tests/cases/column_clock_spoiled.tcl``)
================================  =======================================================

``make signoff`` runs every check in the first table after both layouts and
both sign-off runs (``scripts/signoff.sh``), together with the floorplan
check and flat timing. The spoiled variants are not part of it.

Rules
-----

- Reset. Both resets are asserted together with both clocks running, and
  released after ten ``pclk`` cycles. From the eighth cycle of reset to 40
  ``pclk`` cycles after the release, the twelve control outputs and the
  enables of the five root clock gates are sampled at every falling ``clk``
  edge, and none may be unknown. Data outputs are not checked.
- Scan. The netlist is written from the placed or final database. Each chain
  is walked from ``s_scan_in`` to ``n_scan_out`` for its inverters, and its
  length is taken from the stitch record (``scan_chains.txt``). With
  ``s_scan_en`` high and both clocks at 5 ns, each chain shifts its own
  128-bit pseudo-random pattern, which must appear at ``n_scan_out`` after
  exactly the chain's length, inverted once for every flop and inverter.
- SLVT share. Cells whose master ends in ``_SL`` are counted against every
  standard cell of the DEF. Fill, tap and decap cells carry no logic and are
  left out, and the SRAM macros are not cells.
- Clock. The tree is timed at SS with propagated clocks, the constraints'
  5% derate and extracted parasitics, or a placement estimate with clock
  wires on M5 when no SPEF is given. The registers are the edge-triggered
  ones on ``clk``, so clock gates and SRAMs are left out. Insertion is the
  late arrival of the rising edge at their clock pins, and skew is the
  latest late arrival less the earliest early one.
- Column. The reset check samples the column's eleven control outputs
  (``in0_ready`` to ``in3_ready``, ``out0_valid`` to ``out3_valid``,
  ``s_apb_pready``, ``s_apb_pslverr`` and ``n_scan_out``) as above. For
  scan, the copy's chains are walked on the block's final database, and the
  column's walk passes each copy as one stage, so that a chain is four
  times the copy's length and carries its inverters four times. The clock
  check links both levels' final netlists, reads the block's SPEF once for
  each copy by its instance path and the column's SPEF, and times the
  copies' registers at SS with the column's constraints.
- Idle power. The workload run gives the load and idle windows, and it must
  pass on the netlist. Each window is simulated again, with the activity of
  every cell pin written from the window's start until the run is stopped at
  its end. Power is computed at TT with the functional constraints, and
  standard-cell power is the total less the macros. The figure is an
  estimate while it rests on the synthesized netlist, which has no
  parasitics and no clock tree.
- Views. Each corner's view is wrapped in a one-instance netlist and timed
  against the flat final netlist with its SPEF. Both runs read the
  functional SDC without driving cells, as the views are written, and
  without derates, since a derate would scale a view's arcs whole. The worst
  setup and hold slack from every input and to every output must agree
  within 10 ps, and a port timed in only one run fails.

The simulations use the kit's cell models, renamed for LVT and SLVT,
stripped of their timing and given 10 ps from clock to output
(``scripts/cell_models.py``). The simulator and its options are named in
``tools/checks.mk``.

Results
-------

We ran the checks on the layout of ``txpc`` with 46,995 cells and on a
netlist synthesized from the same RTL. The reset, scan and view figures come
from the layout whose stitch connects every clock gate to the scan enable.

==============  ============================================  ================================
check           input                                         result
==============  ============================================  ================================
reset           RTL                                           0 unknown, pass
reset           synthesized netlist                           0 unknown, pass
reset           final netlist                                 0 unknown, pass
scan            placed database                               9 of 9 chains shift, pass
slvt            final DEF                                     4.33%, pass
clock           final DEF and SPEF                            227.7 ps max, 217.8 ps mean,
                                                              48.2 ps skew, pass
power           final netlist with its SPEF                   1.89% (0.631 of 33.435 mW), pass
views           final views, netlist and SPEF                 8.82 ps worst at SS, 6.23 at TT,
                                                              5.12 at FF, pass
column reset    both levels' final netlists                   0 unknown, pass
column scan     both levels' final databases                  9 of 9 chains shift (5,080 to
                                                              5,084 flops, 800 on ``pclk``),
                                                              pass
column clock    both levels' final netlists and SPEFs         295.9 ps max, 285.8 ps mean,
                                                              57.0 ps skew, pass
==============  ============================================  ================================

The power figure on the synthesized netlist, without a clock tree or
parasitics, was 0.80% (0.137 of 17.05 mW); the final netlist's clock tree
and wires raise both windows.

The column's skew of 57.0 ps holds the 5% derate between the earliest early
arrival and the latest late one. The late arrivals alone spread over
22.7 ps, the figure of the column's flat timing run.

Scan failed before because synthesis ties low the test enable of each of
its 889 inferred clock gates, and the stitch connected only the five root
gates to ``s_scan_en``. In shift those gates passed no clock. The stitch now
puts every gate's test enable on the scan enable tree, and the floorplan
check fails on any gate whose test enable does not come from
``s_scan_en``. The final netlist holds 900 tie cells instead of 1,789.

The reset check failed on ``n_scan_out[1]``, because chain 1 ended on a FIR
flop without a reset (``first_sum``). Each chain now ends on a flop whose
value the asserted resets fix, which the stitch finds by tracing back from
the reset pins.

==============  ============================  ============================
chain           last flop before              last flop now
==============  ============================  ============================
1               ``u_fir`` ``first_sum``       ``u_interpolator`` step 2
                                              ``partial_q``
7               ``u_nco.u_cordic`` ``z``      ``u_nco.u_cordic`` ``x``
8               ``u_apb_bridge``              ``u_apb_regs``
                ``n_apb_pwdata``              acknowledge synchronizer,
                                              second stage
==============  ============================  ============================

The views were written with the SDC's 5% derates, which land whole in the
setup and hold arcs of the inputs, and were up to 37.3 ps too pessimistic
at SS. They are now written without derates and without driving cells.
The largest remaining differences are on the setup arcs of the APB inputs
(``s_apb_paddr[5]`` at SS, ``s_apb_pwrite`` at TT and FF), where the views
are pessimistic.

Not yet run: the column's views, and idle power on the final netlist with
parasitics.
