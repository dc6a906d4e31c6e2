Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. A second reading of the plan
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
network and empty edge rows. A reviewer who had no part in these changes
read only the requirements and the plan, and worked cases through them.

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

The reviewer also asked whether the M5 straps cross the M5 signal pins in
the north and south pin bands. Sign-off's LVS of the block finds no short,
so no strap meets a pin.
