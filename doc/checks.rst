Own checks
==========

Sign-off measures most targets of ``txpc`` and ``txpc_column``. The checks
here cover the rest: a four-state reset simulation, a scan shift simulation
through every chain, and the targets for SLVT share, clock insertion and
skew, idle power, the Liberty views, the LEF abstract and the reach of the
spare cells, and a check that a new REVISION value is a change of metal
only. The column has its own reset, scan and clock checks, run flat on its
final netlist with the block's final netlist in each copy, and an abutment
check on both levels' DEF. Each check is a make target that prints its
figures as ``FIGURE name value`` and ends with a ``PASS`` or ``FAIL`` line. A
check whose input is missing fails. Results live in ``build/checks/``, and
the column's in ``build/checks/column/``.

Checks
------

========================  ============================  ==================================  =============================  ==============
check                     limit                         script                              figure                         status
========================  ============================  ==================================  =============================  ==============
``check-reset``           no control output or root     ``scripts/reset_check_tb.sv``       ``reset_unknown_controls``     pass
                          gate enable unknown after
                          reset
``check-scan``            every chain shifts            ``scripts/scan_netlist.tcl``,       ``scan_chains_failing``        pass
                                                        ``scripts/scan_shift_tb.sv``
``check-slvt``            at most 35% of cells          ``scripts/check_slvt.tcl``          ``slvt_share_pct``             pass
``check-clock``           295 ps insertion and 60 ps    ``scripts/check_clock_tree.tcl``    ``clock_insertion_max_ps``,    pass
                          skew in a copy                                                    ``clock_skew_ps``
``check-power``           idle at most 15% of full      ``scripts/power_window_tb.sv``,     ``idle_power_ratio_pct``       pass
                          load                          ``scripts/check_idle_power.tcl``
``check-views``           10 ps on every port arc at    ``scripts/check_views.py``,         ``views_worst_difference_ps``  pass
                          SS, TT and FF                 ``scripts/port_timing.tcl``
``check-lef``             abstract and GDS inside the   ``scripts/check_lef.py``            ``lef_shapes_outside``,        pass
                          outline, pins on the edge,                                        ``lef_pins_off_edge``,
                          layout covered                                                    ``lef_uncovered_layout_um2``,
                                                                                            ``gds_shapes_outside``
``check-spares``          a spare of each kind within   ``scripts/check_spares.py``         ``spare_reach_um.<master>``,   pass
                          20 um of every row point                                          ``spare_share_pct``
``check-handoff-sdc``     every port constrained,       ``flow/handoff_sdc.tcl``,           ``PASS`` per file              pass
                          nothing unmatched, slack      ``scripts/check_handoff_sdc.tcl``
                          equal to the project's SDC
``check-gates``           each root gate open and       ``tb/txpc_gate_tb.sv``              gated edges per run            pass
                          closed as the specification
                          says, in all eleven runs
``mutant-proof``          rotator's bit-13 mutant       ``tools/mutant_proof.sh``           proof exit code                pass
                          equal to the RTL
``check-revision-metal``  every load of the 16          ``scripts/revision_metal.py``,      ``revision_loads_kept``,       pass
                          REVISION nets follows a       ``tb/txpc_tb.sv``                   ``revision_read_moved``
                          move to the other tie, and
                          the moved copy reads
                          ``0xFEFE``
``flat-timing``           no violation, every copy      ``scripts/flat_timing.tcl``         ``copy_k_setup_slack_*``,      pass
                          within 5 ps of the block                                          ``copy_k_hold_slack_*``
                          alone
``check-column-reset``    no control output of the      ``scripts/reset_check_tb.sv``       ``reset_unknown_controls``     pass
                          column unknown after reset
``check-column-scan``     every chain shifts through    ``scripts/scan_netlist.tcl``,       ``scan_chains_failing``        pass
                          all four copies               ``scripts/scan_shift_tb.sv``
``check-column-clock``    350 ps insertion and 80 ps    ``scripts/check_clock_tree.tcl``    ``clock_insertion_max_ps``,    pass
                          skew over the column                                              ``clock_skew_ps``
``column-abutment``       copies abut in ``N``, and     ``scripts/check_abutment.py``       ``abutment_faults``,           pass
                          shapes that meet at a seam                                        ``abutment_pairs_same_net``
                          share a net
========================  ============================  ==================================  =============================  ==============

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
``check-clock-spoiled``           the leaf clock buffer farthest from the core's
                                  south-west corner shrunk and moved there
                                  (``tests/cases/clock_tree_spoiled.tcl``)
``check-power-spoiled``           the five root clock gates held open
                                  (``tests/cases/clock_gates_open.sed``)
``check-views-spoiled``           30 ps more setup on ``in_valid`` in the SS view
                                  (``tests/cases/views_spoiled.py``)
``check-lef-spoiled``             ``in_valid`` moved off the west edge, the south
                                  0.5 um of M3 left open and the M7 obstruction
                                  pushed past the south edge
                                  (``tests/cases/lef_spoiled.sed``), and, with the
                                  good abstract, a GDS with one M7 strap 9 nm past
                                  the north edge and a label 46 nm past the south
                                  edge (``tests/cases/gds_spoiled.py``)
``check-spares-spoiled``          spare group 18 left out of the fabric
``check-gates-spoiled``           one of the five gate mutants in a copy of the RTL
                                  (``tests/cases/gate_*.sed``,
                                  ``tests/cases/cordic_reset_inverted.sed``,
                                  ``tests/cases/nco_busy_high.sed``)
``mutant-proof-spoiled``          bit 15 cleared instead of bit 13
                                  (``tests/cases/rotator_bit15.sed``)
``flat-timing-spoiled``           every cell of copy 2 at a late derate of 1.06
                                  (``tests/cases/flat_timing_spoiled.tcl``)
``check-column-reset-spoiled``    both reset pins of copy 3 left open
                                  (``tests/cases/column_reset_open.sed``)
``check-column-scan-spoiled``     chains 3 and 4 crossed between copies 1 and 2
                                  (``tests/cases/column_scan_spoiled.tcl``)
``check-column-clock-spoiled``    80 ps on the wire from the column's trunk to copy
                                  3's clock pin (``tests/cases/column_clock_spoiled.tcl``)
``column-abutment-spoiled``       copy 2 moved one row (0.27 um) south, into copy 1
                                  (``tests/cases/column_shifted.py``)
``check-handoff-sdc-spoiled``     the functional SS hand-off SDC sources the sign-off
                                  helper, names a missing port, moves ``in_data`` by
                                  1000 ps and drops a reason
                                  (``tests/cases/handoff_sdc_spoiled.sed``)
``check-revision-metal-spoiled``  one load pin of a REVISION net with two loads given a
                                  tie cell of its own (``tests/cases/revision_split_tie.py``)
================================  =======================================================

From release 1.2 on, ``make signoff`` builds release 1.1 at both levels,
makes the change of 1.2 on it and signs off both levels of 1.2
(``scripts/signoff.sh``, lists in ``eco/signoff.mk``). The checks in the
first table then run on the changed layout and column in
``build/checks_eco``, as targets ``eco-check-slvt`` and so on, and the
checks of the patched RTL (``eco-check-reset-rtl``, ``eco-check-gates``,
``eco-mutants``) on the patched tree. ``check-floorplan`` is left out,
because the change does not touch the placed database and sign-off's
``[frozen]`` check holds placement and base layers to 1.1. On the change,
``check-spares`` reports the reach of the spares that remain and holds
nothing to 20 um, ``check-revision-metal`` moves the two bits that the
change put on spare ties back onto their own REVISION ties, and
``eco-views-equal`` and ``eco-pin-caps`` hold the LEF, the pin order and
every pin capacitance to 1.1. Release 1.1 alone was signed off by the same
target at its own commit, with the checks run on ``build/txpc``. The
spoiled variants are not part of it.

From release 1.2.1 on, the column that ``make signoff`` signs off is 1.1's
column as its own flow rebuilds it, with no stage run again, in
``build/txpc_column_kept`` (``make eco-column-kept``). ``eco-column-start``
holds its netlist, DEF and parasitics (the parasitics from release 1.2.2 on)
to the SHA-256 sums of 1.1's column in ``eco/column_start.sha256``, both as
rebuilt in ``build/txpc_column`` and as the copies that sign-off reads. From
release 1.2.2 on it is also the gate of the column's sign-off:
``scripts/signoff.sh`` runs it just before ``signoff run`` of
``txpc_column_kept`` (``SIGNOFF_GATES``) and stops the whole run there when
it fails, so that the column's sign-off never runs on other files. The
column checks (``eco-flat-timing``,
``eco-check-column-reset``, ``eco-check-column-scan``,
``eco-check-column-clock``, ``eco-column-abutment``) read that column with
the copies of the change. ``eco-stall-sweep`` runs ``output_stall`` of the
patched bench against the capture edge of a STATUS read.

===============================  ==================================================
spoiled target of release 1.2.x  spoiled input
===============================  ==================================================
``eco-mutants-spoiled``          bit 4 judged neither by the bench's STATUS
                                 monitor nor in the read after a reset, and the
                                 ``output_stall`` run left out
``eco-pin-caps-spoiled``         ``out_ready`` given 9.9 fF in the SS view
``eco-stall-sweep-spoiled``      the sweep's expected capture edge moved to 9
``eco-stall-monitor-spoiled``    one more register in front of the request
                                 synchronizer, so that commands are taken one
                                 ``clk`` edge late
``eco-column-start-spoiled``     1.1's column DEF with one comment line added
``eco-signoff-gate-spoiled``     every sum of 1.1's column changed, given to the
                                 gate of ``scripts/signoff.sh``: the run must stop
                                 at the gate and run no sign-off of the column
===============================  ==================================================

From release 1.2.2 on, ``make signoff`` runs these two spoiled targets of
the column's start among its own checks.

Checks of the speed grade
-------------------------

``make grade-CHECK`` runs the check ``CHECK`` on the speed grade of release
1.3 in a sub-make (``grade/grade.mk``) that points the build, check and
column folders at ``build/txpc_1250``, ``build/checks_1250`` and
``build/txpc_column_1250``, and the RTL, constraints, design file and bench
at the grade's. ``make grade-check-slvt`` is thus ``check-slvt`` on the
grade's layout, and ``make grade-eco-stall-sweep`` is the sweep of the
patched tree on the grade's tree. The sub-make also hands the checks the
figures of the grade: ``+period_ns=0.8 +capture_edge=9`` for every bench
run on a netlist, 800 ps for the checks that bound the crossings by the
core period, 275 ps of copy insertion for ``check-clock``, and REVISION
``0x0102`` moved to ``0xFEFD`` for ``check-revision-metal``.
``check-floorplan`` runs again, since the grade is placed anew.

The checks of the patched RTL and their spoiled variants place a mutated or
spoiled copy of a module by its path under ``rtl/``, so their sub-make maps
the sources back to ``rtl/`` and finds the grade's tree through
``ECO_DIR``. ``grade-check-gates-spoiled`` runs the five gate mutants on
the grade's tree with its bench. The spoiled sweep expects edge 10, one
after the grade's edge 9, and must fail with "reads are taken at edge 9,
expected edge 10 or 11".

Three checks belong to the speed grade alone. The grade's layout is new,
so its pins are held to the load that the abutted copy's driver is timed
with, where ``eco-pin-caps`` holds 1.2's pins to 1.1's within 0.1 fF.

=========================  ===============================================  =====================================
target                     limit                                            result (r18)
=========================  ===============================================  =====================================
``grade-views-equal``      the grade's LEF and pin-order file equal         equal, pass
                           ``views/txpc.lef`` and ``views/txpc_pins.csv``
                           byte for byte
``grade-pin-caps``         every input that an abutted copy drives within   2.94 fF at ``s_scan_in[3]`` at FF,
                           3.0 fF at SS, TT and FF, ``s_rst_n`` and         128 pins held, pass (run again
                           ``s_presetn`` reported only                      on the views of r18)
``grade-equiv-release``    the grade's RTL equal to 1.2's with the flag's   both proofs exit 0, pass
                           reset taken out of both trees
                           (``grade/output_stall_unreset.sed``), and the
                           synthesized netlist equal to the grade's RTL
=========================  ===============================================  =====================================

The two reset pins are reported only, because flat timing bounds their
feedthroughs end to end with the real loads of the column. The proof pairs
no registers one to one and holds ``s_scan_en`` at 0, and the flag's reset
is left to the bench (``tools/grade_equiv.sh``).

==================================  ========================================================
spoiled target of release 1.3       spoiled input
==================================  ========================================================
``grade-pin-caps-spoiled``          ``s_scan_in[3]`` given 9.9 fF in the SS view
``grade-equiv-release-spoiled``     the grade's flag set while ``out_ready`` is high
                                    (``eco/mutants/stall_ready_polarity.sed``)
``grade-eco-stall-sweep-spoiled``   the sweep's expected capture edge moved to 10
``grade-check-gates-spoiled``       the five gate mutants, each in a copy of the grade's
                                    tree
==================================  ========================================================

In r18 the check failed on each of these inputs, as it must.

``GRADE_SIGNOFF_CHECKS`` in ``grade/grade.mk`` lists what ``make signoff``
runs on the speed grade after its sign-off, and what its hand-off gathers.
The checks of the first three groups run with the prefix ``grade-``:

- the checks of the patched RTL: ``eco-check-reset-rtl``,
  ``eco-check-gates``, ``eco-stall-sweep`` and ``eco-mutants``,
- the block checks: ``check-reset-synth``, ``check-reset-final``,
  ``check-scan``, ``check-slvt``, ``check-clock``, ``check-power``,
  ``check-views``, ``check-lef``, ``check-spares``, ``check-floorplan``,
  ``check-handoff-sdc``, ``integration-figures`` and
  ``check-revision-metal``,
- the column checks: ``flat-timing``, ``check-column-reset``,
  ``check-column-scan``, ``check-column-clock`` and ``column-abutment``,
- ``grade-views-equal``, ``grade-pin-caps``, ``grade-pin-caps-spoiled``,
  ``grade-equiv-release``, ``grade-equiv-release-spoiled``,
  ``grade-eco-stall-sweep-spoiled`` and ``grade-eco-stall-monitor-spoiled``.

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
  setup and hold slack of a rising and of a falling edge, from every input
  and to every output, must agree within 10 ps, and a port timed in only
  one run fails. Both runs use sign-off's timer, which takes each input of a
  gate on its own, and the views are written with the router's model of
  inputs that switch together turned off (``tools/views_timer.tcl``).
- Revision. A copy of the routed netlist has every REVISION bit moved to
  the tie of the other polarity. Where the layout has a spare tie
  ``revision_tie_partner_N`` for bit ``N``, the bit's net is taken off its
  own tie and put on the spare, as a metal change would do. Without spares
  the tie's master is swapped between ``TIEHIx1`` and ``TIELOx1`` instead,
  which moves the base layers and stands in until the spares are placed.
  Every load pin of a bit's net in the synthesized netlist must be on the
  same net in the copy, and that net must have one driver, a tie of the new
  polarity. The register run of ``designs/txpc.json`` then runs on the copy
  with ``+revision=FEFE`` and on the unchanged netlist with
  ``+revision=0101``, and the bench expects that value in every REVISION
  read, the case's own reads of ``0x008`` included.
- LEF. Every pin and obstruction of the abstract must lie inside the
  outline of its ``SIZE``, which must equal the die area of the GDS, and
  every pin shape must touch the edge. The GDS is merged layer by layer
  through the kit's layer map and clipped to the outline. On every routing
  layer, and on every obstructed cut layer, it must be covered by the
  obstructions and pins of that layer. Implant layers have no GDS layer in
  the map and are only listed. The abstract cannot show layout past the
  outline, so every layer of the GDS, mapped or not, is also read for
  shapes and labels past it, and any one fails the check.

The simulations use the kit's cell models, renamed for LVT and SLVT,
stripped of their timing and given 10 ps from clock to output
(``scripts/cell_models.py``). The simulator and its options are named in
``tools/checks.mk``.

Flat timing
-----------

``make flat-timing`` times the column flat in both modes at SS, TT and FF,
one layout timer session each (``scripts/flat_timing.tcl``). The session
first times the block alone on its final netlist, SPEF and own constraints.
It then links the column, reads the block's SPEF once for each copy by its
instance path and the column's SPEF, and adds the copies' crossing bounds and
SRAM derates to the column's constraints. It reports the worst setup and
hold slack, every chain hop, the mean register arrival against the latency
in the SDC and, at SS, insertion and skew.

A copy's internal paths start at a register or SRAM of that copy and end at
a register, SRAM or clock gate enable of the same copy. In every mode and
corner, each copy's internal worst setup and hold slack must be within 5 ps
of the block alone, and every slack must be positive. A missing path, a
slack that cannot be read and a session without its delay model setup all
fail. ``flat-timing-spoiled`` gives every cell of copy 2 a late derate of
1.06 (``tests/cases/flat_timing_spoiled.tcl``), which costs that copy 8.4 ps
of setup slack, and must fail.

Both designs are timed with the delay model of sign-off's timer. The layout
timer also has a model of gate inputs that switch together, which sign-off
does not have. It added 11 to 15 ps to a MAJ arc in the CORDIC carry
chains, and the gates it picks depend on the instance name, so the copies
came out 5.0 to 16.5 ps below the block alone at SS. The file named by
``FLAT_TIMER_SETUP`` in ``tools/checks.mk`` turns the model off. The worst
setup slack with it on is still printed for information
(``setup_slack_joint_switching_*``). With the model off, the layout timer
gave the same block and flat worst slack at SS as OpenSTA on the same files
(20.3 ps setup, 27.7 ps hold).

The last run, on the signed-off layouts of both levels, passed in every mode
and corner:

=====  ======  ==================  ==================  ====================
mode   corner  block alone         worst copy          flat, model on
                setup / hold (ps)   setup / hold (ps)   worst setup (ps)
=====  ======  ==================  ==================  ====================
func   SS      20.3 / 27.7         20.3 / 27.7         3.5
func   TT      273.9 / 16.4        273.9 / 16.4        172.3
func   FF      405.9 / 9.9         406.0 / 9.9         238.2
shift  SS      643.5 / 27.7        643.5 / 27.7        643.3
shift  TT      726.3 / 16.4        726.3 / 16.4        726.2
shift  FF      773.2 / 9.9         773.2 / 9.9         773.2
=====  ======  ==================  ==================  ====================

The last column is the whole column's worst path. At TT and FF it runs from
a column port, where the model does not matter.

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
views           final views, netlist and SPEF                 0.57 ps worst at SS, 0.48 at TT,
                                                              0.44 at FF, pass
lef             abstract and final GDS                        0 shapes outside, 0 pins off the
                                                              edge, 0 um2 uncovered, pass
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
at SS. Written without derates and without driving cells, they still
differed by up to 8.82 ps, on the setup arcs of ``s_apb_paddr[5]``,
``[12]``, ``[13]`` and ``s_apb_pwrite`` and on the hold arc of
``n_apb_pready``, always on the pessimistic side.

The cause was the router's timer, which writes the views. It times two
inputs of a gate that carry one signal as switching together. In the APB
decode that added 7.94 ps to the ``A1`` arc of the ``AO221x1`` behind
``s_apb_paddr[5]``, and took 16.2 ps off an ``AO32x1`` arc on the hold
path of ``n_apb_pready``. Sign-off's timer and the check's flat run take
each input on its own. The views are now written with that model off
(``tools/views_timer.tcl``). With it off, a router session on the r06
database gave the path from ``s_apb_paddr[5]`` 2116.62 ps of setup slack
at SS, against 2116.69 ps in the check's flat run and 2107.87 ps with the
model on. The check also compares rise and fall separately now, 1,312 arcs
at each corner where it compared 656 ports.

Both columns below come from the current check on the r06 layout, before
with the views of r06 and after with the views written by the new flow:

======  ==================================  ==================================
corner  before                              after
======  ==================================  ==================================
SS      8.82 ps, ``s_apb_paddr[5]`` setup,  0.57 ps, ``n_time_base[21]``
        rise                                setup, rise
TT      6.23 ps, ``s_apb_pwrite`` setup,    0.48 ps, ``s_apb_prdata[24]``
        fall                                setup, fall
FF      5.12 ps, ``s_apb_pwrite`` setup,    0.44 ps, ``n_scan_out[3]``
        fall                                setup, rise
======  ==================================  ==================================

Note that the flow's own timing reports keep the router's model, so their
slack can differ from sign-off's by a few ps.

The abstract was written with every occupied layer blocked from the
bounding box of the layout, which ran 23 nm past the south and north edges,
and its M7 supply pins reached 9 nm past them. It is now clipped to the
outline as it is written, and ``check-lef`` finds it inside the outline
with the layout of M1 to M7 covered.

The GDS of release 1.0 itself reached past the south and north edges, on
both edges alike. Half of each edge rail lay outside, with everything drawn
on it:

=========================  ==========  ==============================================
layer (GDS)                reach       shapes
=========================  ==========  ==============================================
M1 (19/0), M2 (20/0)       9 nm        edge rails of the grid and the cells' own rails
V1 (21/0)                  9 nm        8,790 cuts between the M1 and M2 rails
V2 (25/0), M3 (30/0)       9, 17 nm    via stacks from the rails up to the M5 straps
V3, M4, V4 (35, 40, 45/0)  12 nm       the same stacks
M5 (50/0)                  23 nm       strap ends over those stacks
M7 (70/0, 70/251)          9 nm        the 38 supply straps and pins
GATE (7/0)                 5.5 nm      cells of the edge rows
10/0, 16/0                 22, 8 nm    cells of the edge rows (not in the kit's map)
V0 (18/0)                  9 nm        cells of the edge rows
labels (3/251, 19/251)     46 nm       seven ``VSS`` labels of edge-row cells
=========================  ==========  ==============================================

The vias from an edge rail cannot be drawn inside the outline, since V1 is
as wide as the rail, so we left the edge rows empty and cut the straps and
pins back to the outline. ``check-lef`` now reads every layer of the GDS and
finds no shape past the outline (``gds_shapes_outside`` 0).

Not yet run: the column's views, and idle power on the final netlist with
parasitics.
