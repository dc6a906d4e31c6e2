Design review
=============

The plan was reviewed before design work, apart from its writing and with
only the requirements and the plan as input. A second reading of the plan
added four cases (S1 to S4). Each row gives the failing case, its severity,
the fix that the plan or the specification took, and the test or run that
covers it. The bench runs are those of ``verification.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slot reload never slips: with D at 40.99999 and the new set's order-0
       term at 41.00001 the load gives no carry, so the window does not hold and
       the applied delay drops by one sample.
     - serious
     - The slip is the change of the integer delay between outputs, stepped or
       reloaded. A jump of more than one sample is applied one sample per
       output and sets DELAY_JUMP.
     - bench run ``reload`` (both directions), model bit-exact
   * - R2
     - Store and loader on a branch gated only by samples: a coefficient write
       while idle stalls APB, and a strobe while idle is lost.
     - serious
     - Strobe and time base land in ungated flops; the loader branch opens
       while a commit is pending and from each strobe until its set is loaded.
     - bench run ``idle_load``
   * - R3
     - A toggle handshake for commits breaks under a reset of one domain: an
       APB reset commits a word nobody wrote, a core reset shows a commit that
       never happens.
     - serious
     - Four-phase level handshake on held data without reset; the core side
       takes only a rising request; the core in reset answers with PSLVERR.
     - bench runs ``core_reset`` and ``apb_reset`` (reset at every cycle offset
       0 to 40 around a commit, then read-back)
   * - R4
     - Root gates stay shut during a core reset while idle, so synchronously
       reset logic keeps random state.
     - serious
     - Every gate opens while the synchronized core reset is asserted; test
       enable is ``s_scan_en``.
     - gate-level simulation from random starts (sign-off), four-state reset
       simulation
   * - R5
     - Sets chosen by counting strobes drift from the firmware's ring after a
       core reset or an extra strobe.
     - serious
     - The set is selected by start time, from a shadow of the 16 start times.
     - bench runs ``core_reset`` (reset mid-slot) and ``slots`` (doubled strobe)
   * - R6
     - A lockup latch at each chain end misses the 2.5 ns shift output budget.
     - serious
     - No lockup latch; chains end on a scan flop; hold across the hop comes
       from the balanced column tree and the copy's hold repair.
     - sign-off ``shift`` mode of the block (r06, passes); flat timing of the
       column in ``shift`` (chain hops +4,445 ps setup, +80 ps hold at worst);
       scan shift simulation of the block (passes) and of the column
   * - R7
     - Column port budgets counted from the port, 350 ps ahead of the
       registers, leave ``out0_data`` 157 ps.
     - serious
     - The column times its ports against a virtual clock at the copies'
       measured mean register arrival.
     - sign-off ``txpc_column``; the flat timing run, whose measured mean
       register arrivals agree with the virtual clocks within 0.6 ps
   * - R8
     - A latency counted to the centred output waits for later samples, far
       past 36 cycles at a burst end.
     - serious
     - Latency is counted to the first output whose window holds sample n; the
       filters are causal.
     - bench runs ``workload`` and ``latency`` (figure ``latency_cycles``)
   * - R9
     - One-cycle Horner steps are the weakest path.
     - serious
     - Two cycles per Horner step, and three once the first placed run
       showed the two-cycle step about 57 ps short; 30 of 36 cycles used.
     - placed timing at SS of the trial netlist (``runs/``)
   * - R10
     - Clock insertion of about 385 ps against 350 ps.
     - serious
     - SLVT clock buffers and gates, trunks on M5 to M7, 295 ps per copy and
       55 ps in the column.
     - own insertion and skew check: 227.7 ps and 48.2 ps in the block (r06),
       295.9 ps and 22.7 ps at the copies' registers in the column
   * - R11
     - The kit's 256x64 model ORs writes and the 128x64 has none, so the
       bit-exact check fails once the buffer wraps.
     - minor
     - Own overwriting models behind the wrappers.
     - bench run ``wrap``
   * - R12
     - A one-cycle ``out_ready`` stall sends samples through the SRAM and
       costs two or three cycles.
     - minor
     - Head registers and the packing register absorb short stalls.
     - bench run ``stalls``
   * - R13
     - Copy 3's ``n_scan_out`` is not a column port.
     - minor
     - ``n_scan_out[8:0]`` of copy 3 are column ports.
     - column RTL; scan shift simulation through the column
   * - R14
     - A copy that meets 320 ps on each side may spend more inside, so the
       copy's budgets alone do not prove the hop.
     - minor
     - None to the budgets, which are the specification's; the hop is proved
       flat.
     - flat timing of the column in both modes at SS, TT and FF: hops at
       least +334.8 ps setup and +80.2 ps hold

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The Horner polynomial centres the output on ``w - 2 + mu``, so ``mu``
       advances the signal. Taking ``mu`` as the fraction of D makes the
       output jump by two samples at each integer crossing (D = 0.99 then
       1.00 moves the centre from n - 1.01 to n - 2), and a model written
       from the same equations agrees with the faulty RTL.
     - serious
     - ``mu = ceil(D) - D`` and an integer delay of ``ceil(D)``; the slip
       follows ``ceil(D)``.
     - model tests against floating-point interpolation of a tone at known
       delays, both directions; bench run ``reload``
   * - S2
     - Nothing marks a slot's first sample. With 300 old samples queued at a
       strobe, switching at load time applies the new set to them, a burst
       that starts with the strobe reaches the window before the load, and
       copies that see the strobe up to three cycles later switch on
       different samples.
     - serious
     - The strobe records the index of the first sample transferred after
       it, and the switch happens when the window reaches that index;
       outputs wait for an unfinished load; the first sample of a slot comes
       at least 16 cycles after the strobe at the column.
     - bench runs ``slots`` and ``reload``; column bench (one strobe, four
       streams)
   * - S3
     - The synchronizer output falls asynchronously into plain flops and gate
       enables, so a reset close to a clock edge can corrupt a store write
       or cut a clock pulse.
     - serious
     - Two more plain flops after each reset synchronizer; only their output
       resets logic and drives gate enables, so assertion is synchronous too.
     - sign-off ``crossings`` check of the routed block (r06, passes); bench
       run ``core_reset`` (reset at every offset, and a pulse shorter than a
       cycle)
   * - S4
     - An unpaired sample waits in the packing register for its partner:
       after an input gap or at the end of an odd burst the output waits far
       beyond 36 cycles.
     - serious
     - A sample goes straight into the window FIFO whenever nothing is
       queued in the SRAM path, the odd one of a pair included.
     - bench run ``latency`` (gaps and odd bursts)

Review of release 1.1
---------------------

Release 1.1 changes the architecture: a REVISION register from tie cells, a
spare-cell fabric, ungated port and APB registers, a new scan-enable
network and empty edge rows. These changes were reviewed apart from the
work on them, by reading only the requirements and the plan and working
cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The integration notes still quote the release 1.0 layout (cell count,
       clock arrivals, idle power, drop, column clock), so no figure is
       shown to come from the 1.1 database.
     - serious
     - Every figure of the notes, the README and the release notes is taken
       again from the 1.1 release run and names it.
     - release run r12 (``runs/r12_release.rst``)
   * - V2
     - The notes list ID, BRIDGE and low coefficient halves as completing
       while the core is in reset, and say every other register answers
       ``PSLVERR``; REVISION, an APB-side register, completes as usual, so a
       bench written from the notes fails a correct block.
     - minor
     - REVISION added to the list in the integration notes.
     - bench run ``core_reset`` reads REVISION in the first ``pclk`` cycles
       after each core reset, before the core is ready; column bench reads
       it by hop after each reset
   * - V3
     - Every spare register is on ``clk``: a metal-only change on the APB
       side that needs a register would add an unbalanced ``pclk`` sink and
       need a ``clock_tree`` exception.
     - minor
     - The four groups nearest the APB side clock their second register by
       ``pclk``, joined to its tree now (``spare_NN_DFFASRHQNx1_pclk``).
     - spare list ``views/txpc_spares.csv``; sign-off clocks and structure
       checks of the block
   * - V4
     - The spare registers are not scan flops, so a change that uses one adds
       a register that scan neither controls nor observes.
     - minor
     - None: the registers need an asynchronous reset, and the kit has no
       scan flop with one. Listed among the weaknesses.
     - not covered
   * - V5
     - The tester's scan-enable window was derived at SS only; at FF the
       earliest scan-enable arrival against the latest clock arrival gives a
       different bound, and ``pclk`` capture was not stated.
     - minor
     - The window is the intersection over SS and FF and over both clocks,
       from the integration figures of the release run.
     - integration-figures at SS, TT and FF (r12)
   * - V6
     - Clock-gate counts disagree (894 scan-enable gate loads against 835
       inferred gates), and the plan said a branch register sits behind
       exactly one gate level.
     - minor
     - Counts taken again on the 1.1 netlist; the plan now says a branch
       register sits behind its root gate and possibly one inferred gate,
       and that the command handshake and core registers have inferred gates
       only.
     - integration-figures (gate counts, scan-enable loads)
   * - V7
     - Copy origins on a 2.16 um grid in y cannot abut: 99.9 um is not a
       multiple of 2.16 um.
     - minor
     - The rule now puts copy 0 on the 2.16 um grid and copy k 99.9k um above
       it, with M4 tracks per copy as the column already has.
     - column layout and ``column-abutment``
   * - V8
     - The spare stage only warned when it found no REVISION tie, so a
       renamed tie would leave the revision without its partner ties.
     - minor
     - The floorplan stops unless it finds exactly 16 REVISION ties, and the
       spare stage stops unless it finds as many.
     - ``check-revision-metal`` (16 ties, every load follows the move)
   * - V9
     - The copy's skew (latest late less earliest early) and the column's
       flat skew figure are measured on different bases.
     - note
     - The notes give both levels on the same basis (latest late less
       earliest early, ``check-clock`` and ``check-column-clock``).
     - check-clock, check-column-clock (r12)

One further question of the review was whether the M5 straps cross the M5
signal pins in the north and south pin bands. Sign-off's LVS of the block
finds no short, so no strap meets a pin.

Review of release 1.2
---------------------

Release 1.2 adds STATUS[4] OUTPUT_STALL and moves REVISION to ``0x0102`` by a
metal-only change on the routed block of release 1.1. The flag is a spare
register with its next-state, clear and read gates taken from spare cells,
and REVISION bits 0 and 1 move to their partner ties. The change had a
design review by reading, made apart from the change itself. The review
covered the specification, the interface, the RTL, bench and model
patches, the mutants, the plan and edit scripts of the change and the
records of its trial run, and worked cases through them.

The review was backed by scripted runs on the trial database
(``build/txpc_eco``), made outside the repository:

- ``signoff run`` on a copy of ``signoff/txpc.toml`` whose design, synthesis
  netlist, DEF and GDS are those of the 1.2 build, with ``--only
  equiv,rtl,slack,crossings`` and 4 cores. Every check passed. Equivalence
  with the resynthesized netlist proved all 10,374 registers, and the RTL
  check proved 10,534 of 11,016 registers with no difference in 64 random
  runs of 20,000 cycles. Slack was +49.0 ps setup at SS and +7.5 ps hold at
  FF. At the flag's ``RESETN`` recovery was +481.6 ps at SS and removal
  +112.3 ps at FF.
- The same configuration with ``--only
  structure,electrical,routing,antenna,clocks``. Structure, electrical,
  routing and clocks passed. Antenna was N/A because the kit has no antenna
  rules.
- A layout-timer script that reads ``final.odb`` and ``final.spef`` of
  ``build/txpc`` and of ``build/txpc_eco`` with the functional constraints,
  and reports the worst setup (SS) and hold (FF) slack through each existing
  net that the change touches.

These cases held. The gate plan gives exactly the patched RTL: a register
command never meets a store read, because the handshake starts no command
while one runs, and even if they met, both would OR the flag into the store
word. The flag's reset value cannot reach the read data, because the flag
reads 0 while its reset is asserted. A coefficient read of ``0x410`` (set
0, word 2, low half), whose command address equals that of STATUS, is
blocked by the access term at gate level too. The flag sits on the ungated
``clk`` tree, and ``cmd_rdata[4]`` sits behind an inferred gate whose
enable covers every register command. Hold from ``out_ready`` is +27.0 ps at FF.
The review did not cover the column, the own scripts (scan shift, reset,
clock, spares) on the changed layout, the benches on the changed netlist,
power, drop, DRC, LVS or the rebuilt views, and sign-off was not run with
the change's own configuration (``signoff/txpc_eco.toml``) or its
``[frozen]`` table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The flag's next-state gate (``spare_14_OAI22x1_1``) is placed 28 um
       from the ``out_valid`` register and reads its output net directly.
       That net grows from 20.7 to 49.6 um. Its load rises from 3.0 to
       7.7 fF and its worst slew at SS from 61.5 to 130.6 ps. The ``out_valid``
       port loses 46.5 ps of setup slack at SS (296.4 to 249.9 ps). The
       port still meets its 355 ps budget, but the hand-off view
       ``views/eco/txpc_SS.lib`` moves the clock-to-``out_valid`` arc at its
       first table point from 347.5 to 388.1 ps (rise) and from 344.1 to
       391.8 ps (fall). The ECO record lists only the new gate pins and gives
       no 1.1 figures beside them.
     - minor
     - No change of the layout: the nearest spare group (07) is still
       22.5 um from the register, so a buffered tap would save little. The
       ECO record should give 1.1 and 1.2 slack and slew for every touched
       net of 1.1, and the release and integration notes should give the
       new ``out_valid`` arc to the chip team.
     - layout-timer comparison of the review runs and sign-off electrical
       (passed);
       open: a before-and-after table in the ECO record
   * - W2
     - The ``out_ready`` port buffer net grows from 3.5 to 23.7 um.
       ``out_ready`` setup slack at SS falls from 101.2 to 92.0 ps. The new
       path becomes the shortest one from the port, and hold at FF falls
       from 28.6 to 27.0 ps. The pin capacitance does not change, because
       the load sits behind the port buffer.
     - note
     - None needed. Record the two figures with the change.
     - layout-timer comparison of the review runs; ``make eco-pin-caps``
       for the pin capacitance
   * - W3
     - The test notes state that scan observes the read path at
       ``cmd_rdata[4]``. The flag's reset comes from
       ``u_core_reset.stage_second``, which is a flop on a scan chain, so a
       pattern can clear the flag but never set it. As a result, every
       fault in ``register_access``, ``status_stalled`` and ``stall_read_n``
       whose effect needs the flag at 1 is untested, and of the read path
       only faults that force bit 4 high are caught. During shift the
       flag's reset also toggles with the chain data, so after any scan test
       the flag holds an unknown value until a core reset.
     - minor
     - Correct "What scan does not test" to list the untested gates and
       fault classes, and state that the flag needs a core reset after
       scan. A tester that uses two capture pulses could set the flag from
       ``out_valid`` (a scan flop) and ``out_ready`` (a port) and then
       observe it.
     - open: test notes; the project has no fault-coverage run
   * - W4
     - The STATUS subsection defines the read and clear boundaries at the
       capture edge, but nothing places that edge within the APB access
       ("about six ``pclk`` cycles of wait states"). Firmware cannot tell
       whether a stall in the cycle after ``PSEL`` rises is returned. The
       sweep prints "edge 41 after the reference" but checks only that the
       read and clear boundaries are one edge apart, so a block that
       captured one edge later or earlier would still pass.
     - minor
     - State where the capture edge lies: within the access, after the
       setup edge and before ``PREADY``, as a count of ``clk`` edges after
       the ``pclk`` edge that starts the access phase, with the one-edge
       spread of the request synchronizer. The sweep then checks its
       measured edge against that count.
     - stall sweep of run ``output_stall`` at two phases against the
       capture edge of ``interface.rst`` (edge 8 or 9), and the bench
       monitor, which judges every STATUS read exactly outside that spread;
       ``make eco-stall-sweep-spoiled`` (expected edge 9) and ``make
       eco-stall-monitor-spoiled`` (commands taken one edge late) fail
       inside, as they must (release 1.2.1)
   * - W5
     - Both benches drop stalls at the first three ``clk`` edges after
       ``s_rst_n`` falls. The flag samples at edges 1 and 2, is cleared
       asynchronously after edge 2 and is held in reset at edge 3. The
       interface says that samples at these edges are lost, but not STATUS
       events, so the monitor applies a rule that the specification does
       not give.
     - minor
     - State once, with the reset timing in the interface, that STATUS
       events at the first three edges after the fall are lost with the
       reset.
     - three-edge mask of both bench monitors (existing)
   * - W6
     - The flag's clear is asserted by a synchronous reset through an
       asynchronous pin, in mid-cycle (``RESETN`` settles 617 ps after the
       source clock edge at SS). The timer checks recovery and removal, but
       the path from the reset through the clear arc (``RESETN`` to ``QN``)
       to ``cmd_rdata[4]`` is not among its reported paths. If this path
       were slow, a STATUS read taken in that cycle could load a 1 into
       ``cmd_rdata[4]`` at the first edge of reset.
     - note
     - None needed. ``cmd_done`` is low in reset, so the value never
       reaches ``acknowledge_rdata``, and the next edge clears the
       register. The specification should give this, rather than timing,
       as the reason that the reset value cannot leak.
     - sign-off slack (recovery and removal) and rtl proof of the review
       runs
   * - W7
     - The flag keeps its spare name ``spare_14_DFFASRHQNx1_2`` in the
       hand-off netlist, and no instance carries the RTL name
       ``output_stall``. Equivalence pairs the two by behaviour, but a
       lookup by RTL name (debug, activity annotation, the integration
       notes) finds nothing.
     - note
     - Give the instance name beside the RTL name in the specification
       and the release notes.
     - sign-off equiv and rtl of the review runs (passed)
   * - W8
     - ``eco.figures`` gives WNS 34.9 ps, ``clk`` insertion 247.2 ps and skew
       24.6 ps, estimated from global-route parasitics right after the edit.
       The extracted ``final.figures`` of the same database give 45.0, 226.4
       and 21.9 ps, against 45.0, 226.3 and 21.8 ps in 1.1. Any figure
       quoted from the first file misstates the change.
     - note
     - Label ``eco.figures`` as estimates, or drop its timing lines. Quote
       only extracted and sign-off figures.
     - open: sign-off record check of the 1.2 configuration
   * - W9
     - The first STATUS read after each core reset ends with ``PSLVERR``,
       so bit 4 is never judged in that access. After the core reset in
       ``output_stall``, the next judged read comes only after a
       200-sample stream.
     - note
     - After the release, poll ``BRIDGE.CORE_RESET`` until it is low, then
       read STATUS at once with ``out_ready`` held low, and expect bit 4
       clear.
     - runs ``output_stall`` and ``core_reset``, and power-on in every
       block run: STATUS is read as soon as BRIDGE shows CORE_RESET low,
       with ``out_ready`` held low, and must be judged, end with OKAY and
       read bit 4 clear; mutant ``reset_value`` fails there in
       ``core_reset`` (release 1.2.1)

The findings led to these changes. W3, W5 and W6 are fixed in the
specification, the interface and the test notes, and W7 gives the
instance name in the specification. ``eco.figures`` now holds only the
router's violations and the count of touched nets (W8), since timing is
quoted from extraction and sign-off alone. The change's run record gives
the figures of W1 and W2 beside those of 1.1, and the release and
integration notes give the new ``out_valid`` arc. W4 and W9 are closed in
release 1.2.1 by tests of the bench patch, each seen to fail on a wrong
expectation (``verification.rst``).

After the review one part of the change moved. The partner ties that 1.1
placed beside the REVISION ties have no connection at all, and sign-off's
``[frozen]`` check counted the two that the change connected as added
cells (``cells_added`` 2, ``cells_removed`` 2 with the REVISION ties left
unconnected). The loads of bits 0 and 1 now move to the spare ties of group
22, 14 um away, and the REVISION ties keep their nets. With that the check
counts no cell added, removed, moved or resized.

Review of release 1.3
---------------------

Release 1.3 is a speed grade: release 1.2's block laid out anew at 0.8 ns in
1.1's outline and pins, with the OUTPUT_STALL flag reset synchronously so
that it is a scan flop. The plan of the change is the subsection "Speed
grade at 1.25 GHz" of the specification's implementation plan. A review of
that plan, given the requirements, the plan and the speed grade's limits,
found four cases before the work started. They stand below as G1 to G4
(the review's own S1 to S4), because S1 to S4 above are the cases of the
second reading of 1.0. We then held our own review as before: one reviewer
with no part in the plan, given only the requirements, the specification
with its plan and the two limit files, worked cases through it and reported
R-G1 to R-G7. The plan was fixed where the table says. Work on the benches
and on the equivalence proof of the change added B1 and B2.

Figures in the last column come from run r18 (``runs/r18_speed_grade.rst``),
the first layout of the speed grade, unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The capture edge of a core-domain command follows the clock ratio.
       At 0.8 ns the ``pclk`` cycle after the access edge holds 6.25 ``clk``
       periods, so the command is taken at edge 9 or 10. A bench run at the
       default edge fails the stall sweep at the 100 ps lead, and a run at
       the default 0.8889 ns judges the wrong ratio and gives power activity
       at the wrong clock.
     - serious
     - Cycle counts are held inside the ``clk`` domain only. Every bench
       run of the speed grade takes ``+period_ns=0.8 +capture_edge=9``
       (``designs/txpc_1250.json``, ``designs/txpc_column_1250.json``), and
       so do the own netlist runs (``CHECK_BENCH_ARGS``) and sign-off's
       power window. The interface notes give the edge at both clocks.
     - ``make grade-eco-stall-sweep`` (reads at edges 9 and 10) and its
       spoiled run at edge 10; sign-off's bench, 16 of 16 block and 14 of 14
       column items at 0.8 ns; ``grade-check-power`` with the workload at
       0.8 ns (3.07%)
   * - G2
     - A target missed after three attempts cannot be released with
       ``--release``, which fails on any open row, so "SIGNOFF PASS with the
       item pending" and "both hand-offs gathered" contradict each other.
     - serious
     - In that case the speed grade's levels end SIGNOFF OPEN on their own
       rows only, without ``--release``; release 1.2.2's levels still pass
       with ``--release``; the speed grade's hand-off is marked not signed
       off.
     - no target missed in r18, so the case did not arise; the release
       run's record (``runs/r19_release.rst``)
   * - G3
     - The OUTPUT_STALL flag of 1.2 has an asynchronous reset and stays
       outside every scan chain; a new layout that keeps it breaks the
       specification's full scan.
     - serious
     - ``grade/rtl.patch`` resets the flag synchronously like the status
       bits. Scan maps it to ``SDFHx1`` and the stitch puts it on chain 5.
     - ``make grade-check-scan`` (9 chains, 10,367 flops, every chain shifts
       128 bits through); sign-off's structure check; the locked bench's
       ``core_reset`` and ``apb_reset`` runs at 0.8 ns
   * - G4
     - The binding gap was understated. Flat timing of the column, +43.6 ps
       at 888.9 ps, is -45.3 ps at 0.8 ns, on CORDIC stage adders whose
       carry runs through MAJ chains, and pipelining is barred by the locked
       latency.
     - medium
     - The block is synthesized and laid out again against the 0.8 ns
       constraints, with 1.1's flow and settings unchanged.
     - block sign-off +31.5 ps setup at SS and +12.5 ps hold at FF; flat
       timing +14.2 ps setup at SS and +12.7 ps hold at FF, every copy equal
       to the block alone
   * - R-G1
     - Successive accesses step the ``pclk`` edge by 0.2 ns against the
       ``clk`` edges, so one access in four takes edge 10 whatever the
       phase. A single ``+capture_edge=9`` is wrong unless it names the
       earlier of two edges, and an interface table written for 888.9 ps
       rejects edge 10.
     - medium
     - The plan defines ``+capture_edge`` as the earlier of the two edges,
       which is how the locked bench reads it (it accepts that edge or the
       next). ``interface.rst`` gives 8 or 9 at 888.9 ps and 9 or 10 at
       0.8 ns, with the phase at which each applies.
     - ``make grade-eco-stall-sweep``: reads at edges 9 and 10; the spoiled
       sweep at edge 10 fails with "reads are taken at edge 9, expected
       edge 10 or 11"
   * - R-G2
     - The plan split 350 ps as 295 ps in a copy and 55 ps in the column,
       but the column added 68.4 ps to the copy's insertion in 1.2 (294.9
       against 226.5 ps). A copy at 285 ps meets
       its target and the column reaches 353.4 ps.
     - minor
     - The copy's insertion target is 275 ps in the speed grade.
     - ``make grade-check-clock`` (222.7 ps within 275 ps, skew 49.2 ps
       within 60 ps); ``make grade-check-column-clock`` (291.2 ps within
       350 ps, skew 57.8 ps within 80 ps)
   * - R-G3
     - The one-cycle budget recomputes to about 631 ps, not 640 ps, and a
       path between two root gates pays the derate on the unshared clock
       paths, about 15 ps more. Port paths lose 9.8 ps to the derate of the
       register's clock path.
     - minor
     - The plan gives the budget by class of path: about 615 ps between
       gates, 363 ps for ``in_*``, 408 ps for ``out_*``, 443 ps a hop.
     - sign-off's slack check at every corner and mode (the timer includes
       both derates)
   * - R-G4
     - Each copy closes its ``n_`` outputs and ``s_`` inputs against
       453 ps, so two copies can use 906 ps on one hop against 753 ps.
     - minor
     - The plan adds the hop sum (753 ps for both sides together).
     - ``make grade-flat-timing``: every hop +270.7 ps or more setup at SS
       and +92.5 ps or more hold at FF
   * - R-G5
     - The CORDIC row of the plan's table disagreed with its text, and the
       FIR group had no row.
     - minor
     - The row gives the worst stage, +35.4 ps, and a FIR row is added.
     - the plan's table
   * - R-G6
     - The plan's standing text on the flag still called it an unscanned
       spare register with an asynchronous reset. A chain check built from
       it expects the chain one flop shorter.
     - minor
     - The flag's subsection keeps 1.2's text as 1.2's and gives 1.3's
       chain, position and length.
     - ``make grade-check-scan``, whose chain lengths come from the stitch
       record of the speed grade
   * - R-G7
     - The plan gave no REVISION value for 1.3, so 1.3 reads ``0x0102`` and
       cannot be told from 1.2 by software.
     - minor
     - No change. The function is 1.2's and the locked bench reads
       ``0x0102``. The plan and the integration notes say that software
       cannot tell the speed grade by REVISION.
     - ``make grade-check-revision-metal`` (reads ``0x0102``, and a further
       change moves every load)
   * - B1
     - The first runs of the speed grade's mutant and spoiled checks gave
       the sub-make the grade's sources as ``RTL_SOURCES``, so every
       mutated copy mapped back to the unmutated tree. The mutant check
       failed (10 survivors) and the spoiled gate check passed for a wrong
       reason.
     - serious
     - Those checks run with ``RTL_SOURCES`` at ``rtl/`` and find the
       grade's tree through ``ECO_DIR``. The gate mutants run on the
       patched tree with its bench (``eco-check-gates-spoiled``).
     - ``make grade-eco-mutants`` (10 of 10 caught),
       ``grade-eco-mutants-spoiled``, ``grade-check-gates-spoiled`` (all
       five gate mutants fail the gate bench at 0.8 ns)
   * - B2
     - With the synchronous reset the flag keeps its value at the first
       ``clk`` edge of a core reset. A STATUS read taken at that edge sets
       ``cmd_rdata[4]`` after the reset, which 1.2's asynchronous clear
       never does.
     - note
     - No change. ``cmd_done`` is reset at the same edge, so the data is
       never returned, and the APB side ends an access to a core in reset
       with PSLVERR.
     - the locked bench's ``core_reset`` run at 0.8 ns (reset at every
       cycle offset 0 to 40 around a command, then read back)

The equivalence proof of the change (``make grade-equiv-release``) takes
the flag's reset out of both trees with one sed script and proves the
speed grade's RTL equal to 1.2's at the ports and SRAM pins, and the
synthesized netlist equal to the grade's RTL. It does not compare the
flag's reset or reset value, which only the bench judges, it pairs no
registers one to one, and it holds ``s_scan_en`` at 0. Its spoiled copy,
whose flag sets while ``out_ready`` is high, fails.

The reviewer also raised two risks that could not be shown to fail. The
synchronizers lose 88.9 ps of resolution time, which lowers their MTBF by
a factor of the order of exp(88.9 ps / tau), and no MTBF is stated because
the kit gives no resolution constant. A fixed-length pulse from ``clk`` to
``pclk`` needs seven ``clk`` cycles at 0.8 ns. The only one, the core-reset
indication, lasts at least nine.

Review of release 1.4
---------------------

Release 1.4 is a compact derivative: release 1.3's RTL laid out at
888.9 ps in an outline of 181.44 x 90.72 um, with four copies in a shorter
column. Its plan is the subsection "Compact derivative" of the
specification's implementation plan and the section of the same name in
``floorplan.rst``. A review of the job, given the requirements, the plan,
the derivative's limits and the job, found C1 to C6 before the work
started, and the job and the limits were fixed then. We held our own
review of the written plan as before: one reviewer with no part in it,
given the requirements, the plan, the two limit files and the scripts and
figures behind the plan, worked cases through it and reported R-C1 to
R-C6. The work itself added D1 to D4.

Figures come from run r21 (``runs/r21_compact_floorplan.rst``, the final
layout) and run r22 (``runs/r22_compact_signoff.rst``, the sign-off of
both levels) unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - 65% is a measure of the synthesized netlist, which neither the
       placer nor the floorplan check reads. With 1.1's macros and channels
       about 11,340 um2 of rows remain, which the cells after scan, taps,
       tree, spares and repair fill to about 71%, 78% with the placer's
       padding. A trial on 1.1's settings was expected to stop in global
       placement and to fail the check's 53 to 66% window.
     - serious
     - The budget stands on the placed measure beside 1.1's figures at the
       same stages (``scripts/placement_density.py``). The derivative has
       its own placement density (0.80), a gate on synthesized cells over
       free rows (61.2%), its own check window and density bars after
       repair. The trial came first. It did not stop, because the placer
       raised its target from 0.60 to 0.79 by itself, and it routed with no
       overflow at 72.1% (84.3% padded).
     - run r20 (trial: rows 11,318 um2, 72.1% after repair, overflow 0);
       run r21 (71.5%, 83.7% padded, overflow 0);
       ``compact-check-floorplan`` (70.0% placed, window 60 to 80%),
       ``compact-check-density`` and their spoiled cases
   * - C2
     - Cell power per free-row area rises by about 31%, and the copy's drop
       was estimated at 0.83 to 0.98% against a share of 1.0%.
     - serious
     - The locked limits share the 3% per rail as 1.2% in a copy and 1.8%
       in the shorter column.
     - sign-off IR drop: copy 0.476% / 0.536% against 1.2%, column
       1.047% / 1.093% against 1.8% (VDD / VSS, r22)
   * - C3
     - 1.3's design files and power window pass ``+period_ns=0.8
       +capture_edge=9``. A derivative set up from them fails the stall
       sweep at 888.9 ps and takes its power at the wrong clock.
     - medium
     - The derivative's design files and own netlist runs take the bench's
       defaults, as release 1.2.2 does.
     - ``compact-eco-stall-sweep`` (reads at edges 8 and 9) and its spoiled
       sweep; ``compact-check-power`` (idle 3.02%);
       sign-off's bench at both levels
   * - C4
     - Three products share one flow, and an edit of 1.1's settings or
       stage scripts for the derivative reruns 1.2.2 and 1.3 and can break
       their rebuild.
     - medium
     - The derivative's settings, floorplan script, check rules and cases
       stand in ``compact/``. ``compact/run.tcl`` reads them after 1.1's,
       and the Makefile's stage sums of 1.1's levels are unchanged.
     - the release run's rebuild of 1.2.2 and 1.3 (r23)
   * - C5
     - 1.3's view check holds the LEF and pin file to 1.1's byte for byte,
       which a new outline must fail.
     - minor
     - ``compact-pin-order`` holds names, order, edges, layers and
       directions to 1.1's pin file, every south pin at its north twin's x
       and every shape inside the outline, and the LEF and pin file to
       ``views/compact/``.
     - ``compact-pin-order`` (330 pins) and its four spoiled cases;
       sign-off's ``rebuilt``
   * - C6
     - A goal on area alone does not fix 181.44 x 90.72 um, and a column
       cap on area left no room for the frame to grow by one step.
     - minor
     - Width and height goals in the block's limits, and the column's width
       and height capped at 194.4 x 380.16 um.
     - sign-off goals at both levels (block 181.44 x 90.72 um, column
       193.536 x 375.84 um)
   * - R-C1
     - The copy's check held insertion to 1.1's 295 ps. The compact
       column's trunk adds about 65 ps late, 76 ps in the plan, so a copy
       at 290 ps passes and the column reaches 355 ps.
     - medium
     - The derivative's sub-make holds a copy to 270 ps
       (350 - 1.05 x 76). The plan keeps 10 ps of copy-to-copy skew.
     - ``compact-check-clock`` and its spoiled case;
       ``compact-check-column-clock`` (295.3 ps within 350 ps, skew
       58.8 ps within 80 ps)
   * - R-C2
     - The plan's hop budget, 888.9 - 27 - 20 = 841.9 ps, left out the
       5% derate on the two copies' unshared clock paths, about 21 ps.
     - minor
     - The plan gives about 821 ps.
     - ``compact-flat-timing`` (hops +351.3 ps setup at SS and +77.7 ps
       hold at FF or more)
   * - R-C3
     - The floorplan gate admitted 63% synthesized cells over free rows,
       where the placer already needs 0.8235 against its setting of 0.80
       and raises it by itself, as in r20.
     - minor
     - The gate is 61.2%, where the padded cells reach 0.80.
     - the floorplan log of ``compact-layout`` (60.7%); the placement log
       (minimum 0.794 against 0.80)
   * - R-C4
     - The column's virtual-clock latencies were measured on the trial's
       column and were 9.5 ps early for r21's copies, so the column's input
       setup and output hold were optimistic. Flat timing printed both
       figures but did not compare them.
     - minor
     - Measured again on the final column and written into
       ``constraints/txpc_column_compact_*.sdc``. Flat timing fails for the
       derivative when the two differ by more than 1 ps at any corner.
     - ``compact-flat-timing``, which failed on the trial's latencies
       (255.8 against 265.3 ps at SS) and passes on the new ones
   * - R-C5
     - No check held the plan's density budgets after repair (74% of the
       free rows, 76% a region, 80% a macro channel, 85% the highest bin),
       and the floorplan check's window admits a placement that reaches
       about 87% in a bank channel after repair.
     - minor
     - ``compact-check-density`` holds the design after repair at global
       route to those bars.
     - ``compact-check-density`` (71.5%, regions 70.2 to 71.9%, channels at
       most 77.1%, highest bin 81.8%) and its spoiled case, ten points
       lower, which fails
   * - R-C6
     - The plan quoted 1.1's floorplan check on the wrong measure (72.1%
       where the check, dividing by the core, reads 72.6%).
     - minor
     - The plan gives the check's own measure.
     - the log of ``compact-check-floorplan``
   * - D1
     - 1.1's floorplan check holds the aspect ratio but not the outline, so
       a layout one site wider passes it.
     - minor
     - ``compact/check_floorplan.tcl`` adds the derivative's rules
       (``compact/floorplan_rules.tcl``): the outline, the store's top on the
       north edge and the placed cells over the free rows.
     - ``compact-check-floorplan-spoiled`` (die one site wider and store one
       step lower, both caught)
   * - D2
     - The sign-off feed points of the column come from bump arrays placed
       for 1.1's wider column. On the compact column the VSS array lost its
       east column of bumps past the edge (864 feed points against VDD's
       1,065), which overstated the VSS drop.
     - minor
     - ``compact/column_bumps.py`` keeps the arrays' place against the
       column's centre (648 feed points on each rail).
     - sign-off IR drop of ``txpc_column_compact`` (1.047% / 1.093% with
       648 feed points a rail, r22)
   * - D3
     - The derivative's spoiled cases first went into ``tests/cases``,
       which is part of the patched trees of 1.2 and 1.3, so their sums
       changed and both trees were rebuilt.
     - minor
     - They stand in ``compact/cases``.
     - the release run's rebuild of 1.2.2 and 1.3 (r23)
   * - D4
     - 1.1's global route stage writes its ``overflow`` figure as a fixed
       zero. The router stops on overflow that it cannot clear, so the
       figure holds, but the route after repair prints no overflow of its
       own and no congestion map is written when none is left.
     - note
     - No change to 1.1's stage. The derivative's figures come from the
       router's own lines (``tools/route_congestion.py``), and detailed
       routing with no violation stands for the route after repair.
     - run r21 (first routes 1,814 tracks, 0 after the router's passes,
       router violations 0)

The derivative's RTL is release 1.3's tree unchanged, so no proof between
trees was needed. Its synthesized and placed netlists are proved equal to
that tree (``make compact-equiv`` and sign-off's ``rtl`` check), with scan
held off, the scan outputs left out and registers not paired one to one.

Review of release 1.5
---------------------

Release 1.5 is a low-power revision of the compact derivative: a tenth off
its cells' power on the workload, as a drop-in for release 1.4. Its plan is
the subsection "Low-power revision" of the specification. A review of the
job, given the requirements, the job, the revision's limits beside 1.4's
and the project's documents, found P1 to P8 before the work started, and
the job and the limits were fixed then. We held our own review of the
written plan as before: one reviewer with no part in it, given the
requirements, the job, both sets of limits, the plan and the files and
build outputs behind it, worked cases through it and reported R-L1 to
R-L8. The reviewer also traced ``lowpower/rtl.patch`` cycle by cycle
against the SRAM model for reads of one bank and of different banks back
to back, a write after a read and a core reset at each step of a read,
and found no functional fault. The work itself added D5.

Figures come from run r25 (``runs/r25_lowpower_trials.rst``) and run r26
(``runs/r26_lowpower_signoff.rst``) unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A goal on total power alone can be met with the cells barely
       touched: a clock gate on the skid bank, which the workload never
       enables, takes 3.03 mW off, 92% of the 3.29 mW asked.
     - serious
     - The limits bind the cells on their own (``cell_power_mw`` at most
       29.42 mW) beside the copy (56.12 mW). The revision adds no SRAM
       clock gate, and the plan gives the reason.
     - sign-off goals ``cell_power_mw`` 28.82 and ``power_mw`` 55.52 mW
       (r26)
   * - P2
     - The power mode, workload and window stood in the project's own
       configuration, so a window moved to the idle figures would pass.
     - serious
     - The locked limits fix mode, run and window, and the workload's data
       set is locked with the bench. The revision's configurations set none
       of them.
     - ``signoff lock``; sign-off power at both levels (r26), counted from
       2,287.84 to 5,902.52 ns as for 1.4
   * - P3
     - A byte-equal LEF forbids a threshold change that empties a class,
       since the abstract carries an obstruction on each implant layer.
     - serious
     - The revision's LEF equals 1.4's in size, pins and obstructions of
       M1 to M7, and its pin file equals 1.4's byte for byte; other
       obstructions are listed.
     - ``lp-pin-order`` and ``lp-abstract-spoiled`` (r26: the LEF is byte
       equal to 1.4's, SLVT 3.69% keeps its obstructions)
   * - P4
     - The column's bench prints no load window.
     - minor
     - The column measures its whole workload run, as 1.4's does.
     - sign-off power of ``txpc_column_compact_lp``, 222.29 mW (r26)
   * - P5
     - A column bound of 224.6 mW left 14 uW over four copies at their
       bound.
     - minor
     - 224.8 mW.
     - sign-off goal of the column (r26)
   * - P6
     - The fallback asked both for nothing pending and for every own check
       passing, which cannot hold if the missed target is an own check.
     - minor
     - Both except the listed rows.
     - not needed: no target missed (r26)
   * - P7
     - Measuring the overflow edits a 1.1 flow file.
     - minor
     - That change alone is allowed, guarded by the rebuilds of 1.2.2, 1.3
       and 1.4.
     - 1.1, 1.3 and 1.4 rebuilt with equal routed outputs (``runs/index.rst``);
       the release run's rebuilds
   * - P8
     - A gate on an SRAM clock adds insertion that no check judges, beside
       14.8 ps of SRAM-input hold at FF on typical-only views.
     - minor
     - No gate is added on an SRAM clock. The SRAM-input hold at FF is
       reported all the same.
     - ``lp-integration-figures``: SRAM hold at FF +17.0 ps (r26)
   * - R-L1
     - The plan said the proof covered the whole netlist. The patched RTL
       had no proof of its own yet, none against 1.3's tree, and sign-off's
       rtl check rests 427 of 29,605 points on random cycles once the
       dropped registers stand under ``[[retimed]]``.
     - serious
     - ``make lp-equiv`` proves the placed netlist equal to the revision's
       RTL and is among the revision's sign-off checks. ``make
       lp-equiv-grade`` tries the proof against 1.3's tree. The plan and
       the configuration say what each covers, and the benches cover the
       patch.
     - ``lp-equiv`` exit 0 and ``lp-equiv-grade`` (r26); sign-off bench,
       gatesim and coverage on the patched tree; ``lp-equiv-units`` (r29):
       both changed modules equal to 1.3's from reset, the skid buffer
       with its gate held open; ``lp-skid-reads`` (r29): the gate holds
       no edge with a skid read in flight in any bench run
   * - R-L2
     - The plan gave the layout timer's 31.8 ps of skew. The copy's own
       check reads 57.5 ps against its 60 ps, the latest register behind
       a new gate of the read registers, and the column's check had not
       run on the final block.
     - serious
     - The cost table gives both checks' figures. The layout is kept: both
       limits hold. A skew bound of 25 ps in place of 40 gave the same
       layout (r26, trial E9), since the spread runs from the spare
       registers on the tree's root to the gated leaves. The copy's skew
       margin of 2.5 ps is listed as open.
     - ``lp-check-clock`` 240.5 / 57.5 ps, ``lp-check-column-clock``
       305.7 / 65.6 ps (r26)
   * - R-L3
     - 0.30 mW of the result came from one layout with no means behind it,
       half the margin.
     - minor
     - The plan names it as layout spread, and the budget keeps 0.28 mW
       for it. No second seed was run.
     - sign-off power of the release run
   * - R-L4
     - The plan named only 8.3 ps of later clock. Scan chains shrink and
       five change sense, OUTPUT_STALL moves to flop 818 of chain 5, and the
       hand-off SDC moves by about 9 ps.
     - serious
     - The integration notes list each change that a chip must make.
     - ``lp-integration-figures`` and the views beside 1.4's (r26)
   * - R-L5
     - The router's first routes overflow 3,036 tracks against 1.4's
       1,814, which the plan left out.
     - minor
     - The cost table gives both, and the map is read in r26.
     - ``make lp-congestion-map``; global route overflow 0 (r26)
   * - R-L6
     - The rule for chain ends is a list of names, and CI runs no
       four-state check of the stitched netlist.
     - minor
     - None in the flow. The four-state checks on the final netlist
       (``lp-check-reset-final``, the workload run of ``lp-check-power``)
       run in ``make signoff``. Listed as open.
     - r26's checks
   * - R-L7
     - The REVISION tie partners are not at 1.4's places (up to 5.4 um).
     - minor
     - They follow placement; the release notes list the change.
     - ``lp-check-revision-metal`` moves all loads (r26)
   * - R-L8
     - The added insertion was given as about 10, about 20 and 21.2 ps.
     - minor
     - The plan gives 21 ps against trial E1 and 10.6 ps against 1.4.
     - r25, r26
   * - D5
     - ``lp-check-floorplan`` read a ``placed.def`` left from an earlier
       build, because the checks' sub-make takes ``detail_place.odb`` as
       it stands, so make never wrote it again.
     - minor
     - Only in a build folder reused across synthesis changes; a clean
       build writes it. The stale file was removed and the check passed.
     - ``lp-check-floorplan`` (r26); the release run starts empty

Review of the reset-window mend
-------------------------------

Releases 1.2.3 to 1.5.1 hold ``in_ready`` and ``s_apb_pready`` low at the
edge where their domain takes its reset (``eco/rtl_reset.patch``, 1.2.3's
metal-only edit in ``flow/eco_plan.py``). One reviewer with no part in the
change, given the requirements, the plan's and the interface's sections on
resets and APB, the patch, the patched tree, the bench and the edit's
plan, worked cases edge by edge and simulated the column and the routed
netlists of 1.1 and 1.2.3 with a bench of its own. Core resets in
mid-stream, APB accesses of each kind answered at the first three edges
after the fall, resets shorter than a cycle, the release, a commit whose
core side ends during an APB reset, scan shift and the polarity of the
edit's gates all behaved as the documents say. It reported R-R1 to R-R3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R-R1
     - An access whose answer is ready at the second edge after
       ``s_presetn`` falls is held back and dropped by the reset. A
       requester that keeps ``psel`` has it served again after the
       release, so the core runs the command twice and copy 1 serves a
       forwarded access twice. Each access completes once, with the right
       data. The documents said only that the access waits.
     - minor
     - The interface says that such an access is served again from the
       start and that every write leaves the same state when repeated.
     - ``make eco-apb-reset-held``: 42 cases on the column with a
       requester that keeps its access, each completing once with the right
       data; its spoiled copy, which restarts only after an idle cycle,
       hangs (run r32)
   * - R-R2
     - ``n_apb_psel`` of copy 0 can still be high at the third edge after
       the fall, and the interface gave it no span.
     - minor
     - The interface gives its span, from the fourth edge.
     - ``make eco-apb-reset-held`` fails when copy 0's ``n_apb_psel`` is
       high from the fourth edge; moved to the third edge the rule fails,
       as the review found (run r32)
   * - R-R3
     - A comment in the locked bench still says that transfers up to the
       third edge belong to the old segment.
     - none
     - The bench is locked, so the comment stays; the count it describes
       is unchanged.
     - none needed
