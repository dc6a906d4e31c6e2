Verification plan
=================

The testbench ``tb/txpc_tb.sv`` drives one ``txpc`` copy at its ports and
checks every output sample against the Python model. The model writes each
case's stimulus and expected outputs into ``tests/cases/NAME/`` with
``model/make_cases.py``; the bench reads them with ``$readmemh`` and
``$fscanf`` and writes nothing. The bench is written from ``spec.rst`` and
``interface.rst`` alone.

Case files
----------

``stim.txt`` holds one command a line, numbers in hexadecimal unless noted:

==========================  ==============================================================
command                     bench action
==========================  ==============================================================
``write ADDR DATA``         APB write with hop count 0; expects OKAY
``read ADDR DATA MASK``     APB read; expects OKAY and ``(PRDATA & MASK) == DATA``
``error ADDR``              APB read; expects PSLVERR
``strobe TIME``             one-cycle strobe with ``s_time_base = TIME``, with at least
                            16 cycles before the next sample
``burst_strobe TIME``       the same strobe, raised in the cycle that presents the first
                            sample of the next ``samples`` command, so that this sample
                            is transferred at the edge that registers the strobe
``samples N``               transfer the next ``N`` (decimal) samples of ``in.hex``
``idle N``                  ``N`` (decimal) cycles with ``in_valid`` low
``drain``                   wait until every expected output so far has arrived
``core_reset N``            hold ``s_rst_n`` low for ``N`` (decimal) cycles, in mid-traffic,
                            or for part of one cycle with ``N = 0``; from the fourth edge
                            after the fall the expected outputs of the segment are
                            dropped and the next segment begins
``apb_reset N``             hold ``s_presetn`` low for ``N`` (decimal) ``pclk`` cycles
==========================  ==============================================================

``in.hex`` holds one 32-bit input sample a line. ``out.hex`` holds the
expected outputs in order, one a line, as ``DATA W`` with the window position
``W`` in decimal (the index of the newest sample in the output's window); a
line ``seg`` starts the next segment after a core reset. The bench compares
data in order, whatever the stalls and gaps, and uses ``W`` for latency.

The bench adds random ``in_valid`` gaps and ``out_ready`` stalls from its
plusargs; they never change the expected data.

Besides the data, every run checks these rules of ``interface.rst`` at the
ports:

- ``in_ready`` and ``out_valid`` stay low over the spans that
  ``interface.rst`` (Resets) gives for each core reset, and ``s_apb_pready``
  over its span for each APB reset, counted in edges from the pins.
- The latency of a sample that finds the block empty. The bench applies
  this rule to samples with no transfer in the 40 cycles before, no strobe
  in the 16 cycles before, every earlier output taken and no stall until
  the output.
- The handshake, forwarding and feedthrough rules, and no unknown value on a
  control output after reset.
- REVISION reads ``0x00000101`` with OKAY after power-on reset and after
  every core and APB reset of the run, and a write of its complement after
  power-on reset completes with OKAY and changes nothing. With
  ``+revision=HEX`` the bench expects that value instead, also in the case's
  reads of ``0x008``, so that a netlist with a new revision can run the
  cases (``check-revision-metal`` in ``checks.rst``).

Runs
----

At most twelve runs, all together under 40 seconds in Verilator.

=================  ==================================================  =================
run                what it shows                                       review finding
=================  ==================================================  =================
workload           4,096-sample full-rate burst, then an idle window;  R8, power
                   prints the throughput and latency figures
reload             slot reloads that cross an integer, both ways       R1, case 1
idle_load          coefficient writes and strobes while idle           R2
core_reset         core reset alone in mid-traffic, also shorter than  R3, R5, case 3
                   a cycle, long and short resets at every cycle
                   offset of a commit and of a read, access right
                   after reset, doubled strobe
apb_reset          APB reset alone in mid-traffic and in commits       R3
latency            bursts with gaps and odd lengths, steep delay       R8, case 4
                   ramps that slip while the timing control waits
wrap               more than 2,048 samples with long output stalls     R11
stalls             single-cycle ``out_ready`` stalls                   R12
registers          register map, errors, forwarding north              interface
slots              queued, replaced and lost strobes, no match, phase  case 2, R5
                   reset, saturation, a strobe with the first sample
                   of a burst
random             random gaps and stalls over a delay and Doppler     all
                   ramp
=================  ==================================================  =================

Figures
-------

The workload run prints ``FIGURE samples_per_cycle`` (output transfers per
cycle from the first to the last output of a 4,096-sample burst with
``out_ready`` high) and ``FIGURE latency_cycles`` (the largest latency in the
run, measured for each output whose ``W`` is new as the cycles from the
transfer of sample ``W`` to that output's transfer). It also prints
``FIGURE load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and
``idle_end_ns`` for the power windows.

Coverage
--------

The runs together reach every line and branch of the RTL except the clamp
after the interpolator's divide by 6, which no input reaches. The cubic
B-spline is a convex combination of four samples and the floors in the Horner
steps only lower it, so we exclude the clamp in ``signoff/txpc.toml`` with
that reason.

Mutants that no port shows
--------------------------

The mutant check draws 50 mutants and runs every run above on each. Four of
them change nothing that a port can show, so they survive the testbench. The
mutant check with ``--only mutants`` on the frozen RTL caught 28 of 30
mutants over all modules (at least 26 needed) and 18 of 20 in control logic
(at least 14). The whole runs r06 and r09 and the release run r10 gave the
same counts and the same four survivors (mutants 5, 16, 97 and 100 of the
draw). We keep them listed, and each is caught by a check of our own or
proved equivalent.

Three of them act on the clock gates or the units' busy flags, which no port
shows. The testbench that sign-off runs may not reach inside the design, and
the mutant check simulates a flattened copy whose internal nets have lost
their names, so these checks stand in a bench of their own.
``tb/txpc_gate_tb.sv`` instantiates ``txpc_tb``, repeats its runs and
watches the five gated clocks and the activity controller's inputs by
hierarchical names. At every ``clk`` edge after the power-on reset, with
``s_scan_en`` low, it checks that:

- each branch is clocked exactly at the edges that the table of
  ``spec.rst`` (Clock gating) opens, counted from the rising edges of the
  gated clocks;
- ``interp_busy`` and ``nco_busy`` are high for the 15 edges after each fire
  and low at every other edge, because a flag that stays high keeps the
  stream branches open and shows only in the idle power;
- ``nco_valid`` equals ``interp_valid``.

``make check-gates`` runs the eleven runs of ``designs/txpc.json`` in the
simulator, and all pass. They also pass in Verilator with a plain latch
model of the gate cell, which no target runs. ``make check-gates-spoiled``
copies the RTL, applies one mutant with a sed script from ``tests/cases/``
and removes the RTL's alignment assertion, as the mutant check does, and
fails for each of its five mutants (the three above and two of the column's,
below). The gated edges that
``make check-gates`` counted in the workload run and in ``idle_load``:

==================  ======  =====  ===============================  ====
run                 edges   fir    interp, nco, skid                eval
==================  ======  =====  ===============================  ====
``workload``        8,897   4,383  4,489                            186
``idle_load``       6,501   1,337  1,456                            257
==================  ======  =====  ===============================  ====

The rotator's mutant is equivalent, and ``make mutant-proof`` proves it. The
script writes the mutated module from ``rtl/txpc_rotator.sv`` with
``tests/cases/rotator_bit13.sed``, synthesizes it, proves the netlist equal
to the mutated source and then to the original module, with free registers
and the original's unreset registers taken to power up as needed. Both
proofs end with exit 0. ``make mutant-proof-spoiled`` clears bit 15 instead,
which changes the clamp, and the second proof ends with exit 1 (a difference
on ``out_data[10]``).

=============================  ==========================  ======================================  ==============================
mutant                         change                      why no port shows it                    caught by
=============================  ==========================  ======================================  ==============================
``txpc_activity.sv`` line 67   ``~rst_n`` stuck at 0 in    Only the first cycle of a core reset    ``check-gates``, run
                               ``interp_enable``           that starts while the stream is idle    ``core_reset``: "interp gate
                                                           loses its ``interp`` edge. The enable   held clk edge 7965, where its
                                                           register opens the gate for the next    branch must be open"
                                                           edge, and the synchronizer holds the
                                                           reset for at least two cycles, so the
                                                           same registers are reset one edge
                                                           later with the same result.
``txpc_rotator.sv`` line 151   ``i_scaled[13]`` stuck at   A 19-bit value is above 32,767 exactly  ``mutant-proof``: equal to
                               0 in ``i_scaled > 32767``   when it is positive and one of bits 15  ``rtl/txpc_rotator.sv``
                                                           to 17 is set. Bit 13 cannot change      (exit 0)
                                                           that, so the mutant is equivalent.
``txpc_activity.sv`` line 59   ``switch_pending`` stuck    The ``eval`` gate then also opens for   ``check-gates``, all eleven
                               at 1 in ``eval_open``       stream work with no switch pending.     runs, first in ``workload``:
                                                           With no strobe, load or commit in       "eval gate passed clk edge
                                                           progress every register behind it       2210, where its branch must
                                                           reloads its own value, so the extra     be closed"
                                                           edges change only clock power.
``txpc_cordic.sv`` line 38     reset inverted on           The CORDIC's busy flag is a subset of   ``check-gates``, all eleven
                               ``valid_pipe``              the interpolator's, which is OR'ed      runs, first in ``workload``:
                                                           into the same gate enable, so no gate   "nco_busy is low 2 cycles
                                                           edge changes either. Its valid output   after a fire"
                                                           feeds only an assertion that the
                                                           mutant check leaves out.
=============================  ==========================  ======================================  ==============================

Column bench
------------

``tb/txpc_column_tb.sv`` drives ``txpc_column`` from the same case files.
All four streams get the case's samples, each access of the case goes to
every copy by hop in turn, and every copy's outputs are checked against the
model. A case runs twice, with a core reset of the whole column between the
passes and an APB reset in the first long burst. The runs are those of the
block's bench except ``registers``, whose accesses carry hop counts of their
own.

Copy k registers the slot strobe k cycles after copy 0. A plain strobe
therefore goes out 16 cycles ahead of the next sample, as the column needs,
and every copy takes the same mark. A ``burst_strobe`` goes out with copy 0's
next sample, and stream k holds that sample back k cycles, so that each copy
registers the strobe at the edge that transfers it, as a copy alone does in
``slots``. The streams then run k cycles apart. The bench fails if a copy is
already past that sample when the strobe goes out.

After every reset (power-on, each core reset and each APB reset) the bench
reads REVISION of every copy by hop and expects ``0x0101`` with OKAY.

At the end of every run the bench resets the core of the column and checks
what only the column shows:

- A strobe at ``0x5A5AA5A5``, where no enabled set starts, leaves SLOT_TIME
  at that value, SLOT at 0 and STATUS at NO_MATCH alone in every copy.
- NO_MATCH is cleared in one copy at a time by writing 1 by hop, and the
  copies not yet cleared keep it.
- Sets 14 and 15 are written into every copy by hop, both with zero delay.
  Set 14 (start ``0x0F0FF0F0``) holds the phase, and set 15 (start
  ``0xA5A55A5A``, PHASE_RESET) turns it by an eighth of a turn a sample.
- 400 full-scale samples (``0x7FFF7FFF``) go to all four streams. The strobe
  of set 14 goes out with the first sample and that of set 15 with sample
  200, so the second strobe lands in mid-burst in every copy.
- Every copy gives 400 outputs equal to those of copy 0. Every copy reads
  SLOT_TIME ``0xA5A55A5A``, SLOT ``0x10F`` and STATUS ``0x4``, because a
  full-scale sample turned by an odd multiple of an eighth of a turn clamps.
  SATURATED is then cleared one copy at a time like NO_MATCH.

The two strobe times are complements, so every bit of the time base is seen
at both levels after each hop.

Column mutants
--------------

The column's mutant check draws its mutants from all four copies. The
release run r10 and a run on commit 73f61be gave the same draw and seven
survivors. The column bench above now catches five of them and the gate
bench the other two. The counts after are those of the RTL with REVISION:

=============  ========  ========  ======
draw           before    after     needed
=============  ========  ========  ======
all modules    26 of 30  28 of 30  26
control logic  17 of 20  20 of 20  14
=============  ========  ========  ======

=======  ========================================  ==========================================  ==========================================
mutant   change                                    why it survived                             caught by
=======  ========================================  ==========================================  ==========================================
12       ``txpc_nco.sv`` line 62, CORDIC ``busy``  ``nco_busy`` stays high, so the             ``check-gates``, all eleven runs:
         stuck at 1 in ``step_q | cordic_busy``,   ``interp``, ``nco`` and ``skid`` branches   "nco_busy is high with no fire in the last
         copy 2                                    never close. The extra edges reload         15 cycles" (``nco_busy_high.sed``)
                                                   registers with no sample in flight, which
                                                   changes only clock power.
14       ``txpc_activity.sv`` line 68, ``~rst_n``  As for line 67 in the block's table, the    ``check-gates``, run ``core_reset``: "nco
         stuck at 0 in ``nco_enable``, copy 0      same registers are reset one edge later     gate held clk edge 7965, where its branch
                                                   with the same result.                       must be open" (``gate_nco_reset.sed``)
20       ``txpc_chain.sv`` line 22,                No strobe time of the cases has bit 12      column checks, every run: copy 1 and the
         ``time_base[12]`` stuck at 0, copy 1      set.                                        copies above miss set 15, and output 202
                                                                                               of copy 1 differs from that of copy 0
32       ``txpc_core_regs.sv`` line 57, bit 2 of   Only ``slots`` saturates, and the column    column checks, every run: STATUS of copy 1
         ``~status_clear`` inverted, copy 1        did not run it.                             reads 0 after the full-scale burst; run
                                                                                               ``slots``
90       ``txpc_coef_store.sv`` line 174,          Only ``slots`` drops a strobe while one is  run ``slots``: output 2354 of copy 1
         ``enqueue || replace_queued`` stuck at    queued.                                     differs from the model
         1, copy 1
104      ``txpc_coef_store.sv`` line 148, ``take   Only ``slots`` queues a strobe.             run ``slots``: copy 0 never gives output
         && queued_valid`` stuck at 0, copy 0                                                  2354
107      ``txpc_input_port.sv`` line 31,           The index is used only when the edge that   column checks, every run: copy 3 takes the
         ``transfer`` inverted for                 registers the strobe transfers a sample     burst's first sample as the mark of set 15
         ``port_index``, copy 3                    and the edge before it did too. No case     and turns from output 192
                                                   had a strobe in mid-burst.
=======  ========================================  ==========================================  ==========================================

Mutants 12 and 14 change no port, so the column bench cannot catch them and
sign-off still counts them as survivors. ``make check-gates-spoiled`` applies
both to a copy of the RTL and fails for each.

Release 1.2
-----------

Release 1.2 adds STATUS[4] OUTPUT_STALL and reads REVISION ``0x0102``. The
bench, model and case changes are patches in ``eco/``, which ``make
eco-tree`` applies to a copy of the tree in ``build/eco/tree``.
``designs/txpc_eco.json`` and ``designs/txpc_column_eco.json`` run the
patched benches on the patched RTL.

Tests of the new bit
~~~~~~~~~~~~~~~~~~~~

The model does not predict bit 4, and the cases read STATUS with mask
``0xF``. A port monitor in each bench judges bit 4 of every STATUS read
instead. It records every ``clk`` edge at which ``out_valid`` is high and
``out_ready`` is low, and for every STATUS access the first ``clk`` edge
after the ``pclk`` edge that starts its access phase (at copy k of the
column, k ``pclk`` cycles after copy 0). From these it applies the capture
edge of ``interface.rst``, edge 8 or 9:

- A read must return 1 after a stall at edge 8 of the read or earlier, if
  the stall came after the edges that the last clear or core reset removed
  for certain.
- A read must return 0 when no stall came from the first edge that the last
  clear may have left, up to edge 9 of the read.
- Only a stall at edge 9 of the read, or at edge 9 of the last clear (which
  acts at edge 9 or 10), leaves the bit open. A clear that an APB reset
  abandoned may or may not have acted.

Stalls at the first three edges after ``s_rst_n`` falls are not counted,
because the reset clears them. A read during which a core reset falls is
not judged, and none occurs in the runs below. The expected edge is a
bench parameter (``+capture_edge``, 8 by default).

After power-on in every block run, and after every core reset that a case
makes (runs ``core_reset`` and ``output_stall``), the bench holds
``out_ready`` low, waits until BRIDGE shows CORE_RESET low, and reads STATUS
at once. That read must end with OKAY, be judged by the monitor, and return
bit 4 clear. No output is due then, so an output that stalls before the
read fails the run too. This read covers review finding W9. On the mutant
``reset_value`` of ``make eco-mutants``, run ``core_reset`` fails there after
power-on and again after its first core reset ("after a core reset: STATUS
reads 00000010 with out_ready held low", a simulator run outside the make
targets).

=====================  ==========================================================
run                    what it shows for bit 4 and REVISION
=====================  ==========================================================
``output_stall``       A full-rate stream sets nothing, and neither does
                       ``out_ready`` low while ``out_valid`` is low. One
                       stalled edge sets the bit, a write of 0 keeps it and a
                       write of 1 clears it. The stall sweep follows. An APB
                       reset alone and a core reset alone, each in a long
                       stall, are followed by a STATUS read. After the core
                       reset STATUS is also read as soon as BRIDGE shows the
                       release, with ``out_ready`` low, and bit 4 reads 0.
``core_reset``,        A STATUS read in the first access after each reset.
``apb_reset``          In ``core_reset`` also the read once BRIDGE shows the
                       release, judged as above.
``registers``          REVISION reads ``0x00000102``, and a write of its
                       complement changes nothing.
every block run        The monitor judges every STATUS read of the case, and
                       REVISION is read after every reset.
every column run       Each copy in turn has ``out_ready`` held low alone. Only
                       that copy reads bit 4 set, and a clear by hop clears it.
                       REVISION reads ``0x0102`` from every copy after every
                       reset.
=====================  ==========================================================

In ``output_stall`` the monitor judged 52 STATUS reads over 2,192 stalled
edges, 24 of them with the bit set, and two of the reads were those after
power-on and after the core reset. ``core_reset`` judged 6 reads, four of
them after a release. The ``random``, ``stalls`` and ``wrap`` runs stall
7,281, 328 and 34,631 edges (``stalls`` moved from 331, because its
single-edge stalls wait for ``out_ready`` to be high, which is now held low
through power-on). No read was left unjudged in any run. The counts are the same in the
simulator and in sign-off's bench check on ``designs/txpc_eco.json``
(``--only bench,mutants,coverage``), where all twelve runs passed. The
column's ten runs judged 76 to 116 STATUS reads each, none left unjudged,
and passed in sign-off's bench check on ``designs/txpc_column_eco.json``.

Read and clear boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~

The stall sweep of ``output_stall`` counts edges from the ``pclk`` edge
that starts the access phase, as ``interface.rst`` does. It runs twice, at
two phases of ``pclk`` against ``clk``. At the first, edge 1 comes 722 ps
after the access edge, so five ``clk`` edges fall in the next ``pclk`` cycle.
At the second it comes after 277 ps and six fall there. Each phase lies in
the middle of its range, 555 ps being the point where the count changes. At
each phase ten read trials start a stall at edges 3 to 12 and ten clear
trials end one there. The sweep and the monitor together cover review
finding W4. ``make eco-stall-sweep`` printed:

.. code-block:: text

   stall sweep: clk edge 1 at 722 ps, a read returns stalls up to edge 8, a clear keeps them from edge 9
   stall sweep: clk edge 1 at 277 ps, a read returns stalls up to edge 9, a clear keeps them from edge 10
   stall sweep: reads are taken at edges 8 and 9 after the pclk edge that starts the access phase

Sign-off's bench check printed the same lines. At each phase the run fails unless the reads' boundary and the clears'
boundary are one edge apart and the capture edge is ``+capture_edge`` or one
later, and it fails if both phases give the same edge. The spread of one
edge is therefore seen at both of its ends.

``make eco-stall-sweep-spoiled`` runs the sweep with ``+capture_edge=9`` and
passes only if the bench fails with the sweep's own line. It did:

.. code-block:: text

   BENCH FAIL at 5450.015 ns: stim.txt line 84: with clk edge 1 at 722 ps, reads are taken at edge 8, expected edge 9 or 10

With ``+capture_edge=7`` the run also fails, at the second phase ("reads
are taken at edge 9, expected edge 7 or 8"). In both runs the monitor fails
first, on the sweep's reads of a stall at edge 9 (or 8).

``make eco-stall-monitor-spoiled`` adds a register in front of the request
synchronizer, so that the core takes every command one edge late, at edge 9
or 10. This is the block that review finding W4 describes. The monitor
fails on it, and the target passes only if it does:

.. code-block:: text

   BENCH FAIL at 6743.870 ns: STATUS reads 00000010, OUTPUT_STALL is set with no stall from the last clear to edge 9 of the access

The sweep fails on it as well ("reads are taken at edge 10, expected edge 8
or 9"). The bench of release 1.2, with its looser monitor and a sweep that
checked only that the two boundaries lie one edge apart, passed
``output_stall`` on the same mutant (a simulator run outside the make
targets).

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw has no mutant in the new lines, so ``make eco-mutants``
applies ten mutants of its own, each a sed script in ``eco/mutants/``, to a
copy of the patched RTL. Each mutant runs ``output_stall``, ``registers``,
``core_reset`` and ``apb_reset`` in the simulator until one fails. A mutant
that no run catches is proved against the patched module as ``make
mutant-proof`` does, and survives if the proof does not end with exit 0.
The check first runs the four runs with no mutant, and fails if any survives.

=========================  ======================================================  ===============================
mutant                     change                                                  outcome
=========================  ======================================================  ===============================
``stall_set_and``          hold and set terms of the next value ANDed              caught, ``output_stall``
``stall_ready_polarity``   set while ``out_ready`` is high                         caught, ``output_stall``
``stall_hold_dropped``     hold term dropped, so the bit is not sticky             caught, ``output_stall``
``clear_bit``              clear decodes PWDATA bit 3                              caught, ``output_stall``
``clear_on_read``          clear without the write term                            caught, ``output_stall``
``read_without_access``    ``stall_read`` without ``register_access``              caught, ``output_stall``
``read_bit``               the stall ORed into read data bit 3                     caught, ``output_stall``
``reset_value``            the asynchronous reset sets the bit                     caught, ``output_stall``
``valid_tied``             ``out_valid`` of the core registers tied high           caught, ``output_stall``
``revision``               REVISION left at ``0x0101``                             caught, ``output_stall``
=========================  ======================================================  ===============================

``make eco-mutants`` ends with "10 caught, 0 proved equivalent, 0
survived, of 10". In its first form the check failed with
``read_without_access`` surviving. Without the access term, a coefficient
read of ``0x410`` (set 0, word 2, low half, whose command address equals
that of STATUS) returns bit 4 set while OUTPUT_STALL is set, and the proof
against ``txpc_core_regs`` ended NOT-EQUIVALENT (exit 1). Only ``registers``
read ``0x410``, with no stall and with bit 4 of the word set. The case
generator of ``output_stall`` now reads ``0x410`` after the single stalled
edge, where the word is 0, and the mutant fails there ("read 00000410 gave
00000010, expected 00000000").

``make eco-mutants-spoiled`` runs the same check with a bench that judges
bit 4 of no read, neither in the monitor nor in the read after a release,
and without ``output_stall``. Only ``revision`` is caught,
nine mutants survive with their proofs failing, and the check fails as it
must. The proof of ``valid_tied`` on ``txpc`` ends INCONCLUSIVE (exit 2),
because the job file of the proof does not turn off the rule for designs
with several clocks. A survivor in ``txpc.sv`` therefore always counts as a
survivor.

Sign-off's own mutant and coverage checks on ``designs/txpc_eco.json``
(``--only bench,mutants,coverage``, 4 cores, with the bench of the two
sections above) caught 28 of 30 mutants over all
modules and 18 of 20 in control logic, with the same four survivors as
release 1.1 (5, 16, 97 and 100). Coverage reached 100% of lines (794 of 794)
and branches (342 of 342).

Gate and reset checks on the patched tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-check-gates`` runs the gate bench of the patched tree over the
twelve runs of ``designs/txpc_eco.json``, and all pass. The workload run
counts 8,932 gated edges against 8,897 in release 1.1, because the patched
bench adds STATUS reads. ``make
eco-check-reset-rtl`` runs the four-state reset check on the patched RTL.
None of the 17 controls is unknown after reset, over 236 ``clk`` edges.

What scan does not test
~~~~~~~~~~~~~~~~~~~~~~~

The new register is a spare register with an asynchronous reset. It is not
a scan flop, so scan patterns neither load nor observe its state. Its reset
comes from ``u_core_reset.stage_second``, which is a scan flop, so a
pattern can clear the flag but never set it.

- The read path ends in ``cmd_rdata[4]``, a scan flop. Its gates are
  observed there only for the values they take with the flag at 0, so the
  faults that need the flag at 1 (the flag's own input to the read gates)
  are not tested by scan. The clear decode reaches only the flag.
- The OAI22 next-state gate, the two buffers that delay ``out_ready`` and
  the register's reset are not covered by scan patterns.
- After scan test the flag holds any value until a core reset.

Only the functional benches above test them.

Weaknesses
~~~~~~~~~~

- The model leaves bit 4 to the bench monitor, which accepts either value
  only for a stall at edge 9 of the read or of the last clear. Outside the
  sweep no read of the block or column runs has a stall near its capture
  edge: with ``+capture_edge`` moved to 7 or 9, the block's ``random``,
  ``wrap`` and ``stalls`` runs and the column's ``random``, ``latency`` and
  ``stalls`` runs still passed. The column's count of one ``pclk`` cycle a
  hop is therefore not tested at the edge by any run.
- The capture edge is measured at two phases in RTL simulation only. The
  layout's clock trees and the request register's delay move the phase at
  which the count changes, and that was not simulated.
- The column's compare clears bit 4 of the read value when the expected
  value has it low, and leaves it to the monitor.
- The samples of the column's one-copy stall are not compared with the
  model.
- The block's SLOT check after a core reset moved to the second access,
  because the first access after the reset now reads STATUS.
- The first STATUS read after every core reset still ends with PSLVERR and
  is not judged. The read after BRIDGE shows the release is judged instead.
  With it and the monitor switched off in ``make eco-mutants-spoiled``,
  ``reset_value`` survived ``core_reset``.
- Twelve runs is sign-off's maximum, so the new run took the last place.

Release 1.3
-----------

The speed grade runs release 1.2's bench, model and cases on the tree of
``build/grade/tree``, which holds 1.2's patches and ``grade/rtl.patch``.
``designs/txpc_1250.json`` and ``designs/txpc_column_1250.json`` give every
run ``+period_ns=0.8 +capture_edge=9``. The bench then clocks ``clk`` at
0.8 ns, and its monitor expects the capture edge that ``interface.rst``
gives at that clock, edge 9 or 10. The workload run also gives sign-off's
power check and ``check-power`` their activity at 0.8 ns. A run without
``+period_ns=0.8`` judges the grade at 1.2's ratio of the clocks, and a
run at 0.8 ns without ``+capture_edge=9`` expects edge 8 or 9, which the
sweep's phase at 100 ps contradicts (not run). Sign-off's bench check
confirmed that every run applied 0.8 ns, and all twelve block runs and the
column's ten runs passed (r18).

The stall sweep must find reads taken at edges 9 and 10. At 0.8 ns the
count changes where edge 1 comes 0.2 ns after the access edge, so the
sweep's two phases put edge 1 at 500 ps and at 100 ps. ``make
grade-eco-stall-sweep`` printed (r18):

.. code-block:: text

   stall sweep: clk edge 1 at 500 ps, a read returns stalls up to edge 9, a clear keeps them from edge 10
   stall sweep: clk edge 1 at 100 ps, a read returns stalls up to edge 10, a clear keeps them from edge 11
   stall sweep: reads are taken at edges 9 and 10 after the pclk edge that starts the access phase

``make grade-eco-stall-sweep-spoiled`` expects edge 10, and the bench
failed on it as it must:

.. code-block:: text

   BENCH FAIL at 5125.200 ns: stim.txt line 84: with clk edge 1 at 500 ps, reads are taken at edge 9, expected edge 10 or 11

With one register more in front of the request synchronizer
(``grade-eco-stall-monitor-spoiled``) the monitor failed with "OUTPUT_STALL
is set with no stall from the last clear to edge 10 of the access".
``grade-eco-mutants`` caught 10 of its 10 mutants, and its spoiled run
caught one and failed. ``grade-check-gates-spoiled`` runs the five gate
mutants on the grade's tree, and each failed the gate bench at 0.8 ns.

``grade-equiv-release`` proves the grade's RTL equal to 1.2's outside the
flag's reset (``checks.rst``). The new reset and its value are therefore
judged by the bench alone, in ``core_reset`` (a reset at every cycle
offset around a command, then a read) and ``output_stall``.

The flag is reset synchronously and is a scan flop, flop 874 of chain 5 in
r18, and ``grade-check-scan`` shifts it with the chain. Scan patterns can
load and observe it, so What scan does not test above applies to release
1.2 only, and the speed grade needs no core reset after scan test on the
flag's account.

At 0.8 ns with 1.2's runs, sign-off's coverage of ``txpc_1250`` reached 790
of 794 lines and 341 of 342 branches, against all of them in 1.2 (r18). No
run reached the ``drain_both`` branch of the skid buffer's head registers
(``txpc_output_buffer.sv``, lines 191 to 194 of the patched tree), where the
packing register and the incoming sample enter the head at the same edge.
The APB side's timing against ``clk`` moves with the period, so the random
run's stream and stalls met differently. In the simulator, seed 7 at
888.9 ps reaches the branch once, and at 0.8 ns seeds 5, 6 and 12 reach it
once each while nine other seeds do not. The speed grade's random run
therefore takes ``+seed=5``, and sign-off then covers 794 of 794 lines and
342 of 342 branches (``--only bench,coverage,mutants`` after r18). The
branch is still reached by one run only. The column's coverage equals
1.2's (788 of 794 lines and 341 of 342 branches, the same APB branch
left).
