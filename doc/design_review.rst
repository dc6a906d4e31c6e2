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
