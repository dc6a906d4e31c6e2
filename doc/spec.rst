Sunlight-TXPC specification
===========================

Sunlight-TXPC pre-compensates one NTN uplink transmit chain for the delay and
Doppler shift of the satellite link. It takes I/Q samples from the shared IFFT,
delays them by a slowly varying fractional delay, rotates them by a chirped
frequency and hands them to the digital front end (DFE). The block is hardened
once in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) and the modem abuts four copies
in a column, one per transmit chain and uplink carrier.

Ports, registers and the outcome of every conflict are in ``interface.rst``.
This document gives the function, the number formats and the implementation
plan. The Python model in ``model/txpc_model.py`` is the bit-exact statement of
the function below. Where the two disagree, the model is corrected to this
text.

Function
--------

Firmware propagates the ephemeris and writes, for each slot, a common and a
UE-specific delay polynomial (cubic) and a common and a UE-specific Doppler
polynomial (quadratic), as forward-difference terms. At the slot strobe the
block selects the set whose start time equals the system time base, sums the
common and UE-specific terms and applies them from the first sample of the
slot. Per output sample it then

- steps the delay evaluator and derives the integer delay and the fractional
  delay ``mu``,
- moves the interpolation window by zero, one or two samples (the slip),
- interpolates with the cubic causal B-spline,
- steps the frequency evaluator and the phase accumulator, and rotates the
  interpolated sample.

A linear-phase FIR ahead of the input buffer pre-compensates the passband
droop of the B-spline.

Samples
~~~~~~~

Samples are ``{Q[15:0], I[15:0]}``, two's complement, full scale 1.0 =
2\ :sup:`15`. Every rounding is half-up, that is ``floor(v + 1/2)`` at the
named bit, and written here as ``(v + 2^(s-1)) >> s`` with an arithmetic
shift. Saturation clamps to [-32768, 32767].

Sample indices
~~~~~~~~~~~~~~

Input samples are numbered from 0 after each core reset, in the order of
their transfer at ``in_*``. The FIR is one output per input, so FIR output
``i`` carries index ``i``. Indices below 0 stand for the zero history that a
core reset leaves in the FIR delay line and the window. Hardware keeps indices
modulo 2\ :sup:`16` and compares them as signed 16-bit differences, which is
exact because no two live indices are more than 2,100 apart.

Droop-compensation FIR
~~~~~~~~~~~~~~~~~~~~~~

A 15-tap symmetric FIR with 16-bit signed coefficients ``h[j]``, scaled by
2\ :sup:`14`. The tap count is the design's sizing parameter (7 to 15). The
first synthesis at 11 taps gave 39,240 cells and 44,651 after placement, so
we took 15 taps, which brings the block nearest to 50,000 placed cells.
For each rail::

    acc[i]  = sum_j h[j] * in[i-j]            (exact)
    fir[i]  = sat16((acc[i] + 2^13) >> 14)

The coefficients are the least-squares fit of ``1 / sinc(f)^4`` over
``|f| <= 0.25`` of the sample rate, with a weight of 0.01 above 0.35, scaled to
a DC gain of exactly 1.0 (sum 16,384). ``model/fir_design.py`` computes them
and prints the SystemVerilog constants. The peak gain is about 1.5 at
``f = 0.25``, so the IFFT keeps 4 dB of back-off to avoid saturation here. The
group delay is ``(taps - 1) / 2`` = 7 samples.

Delay evaluator
~~~~~~~~~~~~~~~

The delay ``D`` is in samples. The eight delay terms are signed 32-bit
forward differences with these binary points (fraction bits):

=====  ==============  ===============  =====================================
order  fraction bits   range            resolution
=====  ==============  ===============  =====================================
0      20              +-2,048          9.5e-7 sample
1      36              +-3.1e-2         1.5e-11 sample per sample
2      52              +-4.8e-7         2.2e-16 per sample squared
3      68              +-7.3e-12        3.4e-21 per sample cubed
=====  ==============  ===============  =====================================

At a set switch the loader sums each order's common and UE-specific terms to
33 bits and the evaluator loads four 80-bit two's-complement accumulators with
68 fraction bits::

    a0 = (c0 + u0) << 48      a1 = (c1 + u1) << 32
    a2 = (c2 + u2) << 16      a3 =  c3 + u3

The accumulators hold the values for the next output. After each output they
step as forward differences, all from the old values, wrapping at 80 bits::

    a0 += a1      a1 += a2      a2 += a3

Over a slot of 2\ :sup:`17` samples the rounding of each order contributes at
most 2\ :sup:`-19` of a sample, so the slot length limits nothing in practice.

For output ``m`` the evaluator gives ``D = a0`` (before the step). The
interpolator uses 16 fraction bits::

    Dq      = a0 >> 52                          (floor, 28-bit signed)
    E_t     = ceil(Dq / 2^16) = (Dq + 0xFFFF) >> 16
    mu      = (E_t << 16) - Dq                  (0 to 65,535, unsigned 16-bit)

``E_t`` is the integer delay that the window should have and ``mu`` the
fraction, so that ``D = E_t - mu / 2^16`` to 16 bits.

Interpolator and the sense of mu
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window for output ``m`` is ``x0 = x[w], x1 = x[w-1], x2 = x[w-2],
x3 = x[w-3]``, where ``w`` is the window position. The cubic causal B-spline
is evaluated as a delay-and-difference network and a Horner polynomial in
``mu``, as in the paper on arbitrary-ratio sample rate conversion by
B-spline interpolation for software defined radio (Section 3, Simplified
B-Spline Implementation)::

    c3 = x0 - 3 x1 + 3 x2 - x3
    c2 = 3 (x1 - 2 x2 + x3)
    c1 = 3 (x1 - x3)
    c0 = x1 + 4 x2 + x3

At ``mu = 0`` the output is ``(x1 + 4 x2 + x3) / 6``, centred on ``x[w-2]``,
and at ``mu = 1`` it is ``(x0 + 4 x1 + x2) / 6``, centred on ``x[w-1]``. The
output is therefore centred on ``w - 2 + mu``: a larger ``mu`` means a smaller
delay. That is why ``mu`` is taken from the ceiling of ``D`` and not its
fraction. With ``w = m - E`` (below) the output is centred on
``m - 2 - D``.

Fixed point, per rail, with ``mu`` as an unsigned 16-bit fraction and four
guard bits carried through Horner::

    s2 = ((c3 * mu) >> 12) + (c2 << 4)
    s1 = ((s2 * mu) >> 16) + (c1 << 4)
    s0 = ((s1 * mu) >> 16) + (c0 << 4)
    y  = sat16((s0 * 174763 + 2^23) >> 24)      (174763 = round(2^24 / 96))

The shifts are floors. ``y`` is within one LSB of ``s0 / 96`` rounded
half-up, for ``|s0| < 2^22``, because the reciprocal is rounded. ``s2``,
``s1`` and ``s0`` fit 25, 26 and 27 bits signed.

Timing control and slips
~~~~~~~~~~~~~~~~~~~~~~~~

The timing control keeps the applied integer delay ``E`` and the window
position ``w``. After a core reset ``E = 0``, ``w = -1`` and all evaluator
accumulators are 0. For each output ``m``:

1. If a set switch is due (below), the evaluators are loaded from the new set
   first.
2. ``D = a0`` gives ``E_t`` and ``mu`` as above.
3. ``dE = E_t - E``. The slip is ``s = clamp(dE, -1, +1)`` and ``E += s``.
   If ``|dE| > 1`` the sticky status bit ``DELAY_JUMP`` is set. A larger move
   is so applied one sample per output.
4. ``w += 1 - s``: the window advances by 0, 1 or 2 samples.
5. The output is produced once ``x[w]`` is in the window. Samples with
   negative index are zero and always present.
6. The evaluators step, the frequency evaluator steps and the phase advances.

The slip is the change of the integer delay from one output to the next,
whether ``D`` was stepped or reloaded at a slot switch, so a reload that
crosses an integer slips exactly as a carry does (design review R1). The
output's centre moves by ``1 - (D_m - D_(m-1))`` between outputs with no step
when ``E`` changes, because ``mu`` jumps by one whole sample in the opposite
sense.

Because ``w`` starts at -1 with ``E = 0`` after every core reset, a first
set whose ``D`` is above one sample makes ``E`` climb one sample per output
and sets ``DELAY_JUMP``. Those outputs are taken from the zero history before
sample 0, so the block emits them without waiting for input. They are the
leading silence of the delayed stream.

Frequency evaluator, NCO and rotator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frequencies are in turns per sample. The six frequency terms are signed
32-bit with 32, 48 and 64 fraction bits for orders 0, 1 and 2. The loader sums
each order's pair to 33 bits; the evaluator loads three 64-bit accumulators
with 64 fraction bits, wrapping::

    f0 = (cf0 + uf0) << 32    f1 = (cf1 + uf1) << 16    f2 = cf2 + uf2

The phase ``p`` is a 64-bit unsigned fraction of a turn, 0 after a core reset.
Output ``m`` is rotated by ``p``, and after it::

    p  += f0      f0 += f1      f1 += f2

If the new set's control word has ``PHASE_RESET`` set, ``p`` is cleared at the
switch, before output ``m`` uses it.

Sine and cosine come from an 18-bit phase ``q = p >> 46`` by a CORDIC of 16
iterations on 20-bit signed values, with 20-bit angles in units of
2\ :sup:`-20` turn::

    quad = q >> 16;   z = (q & 0xFFFF) << 2
    x = 159148;  y = 0                         (floor(0.60725293500888 * 32760 * 8))
    for i in 0 .. 15:
        if z >= 0:  x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:       x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    c = (x + 4) >> 3;  s = (y + 4) >> 3
    quad 0: (cos, sin) = ( c,  s)     quad 1: (-s,  c)
    quad 2: (-c, -s)                  quad 3: ( s, -c)

with ``A[i] = round(atan(2^-i) / (2 pi) * 2^20)``. The magnitude of
``(cos, sin)`` stays below 32,767. The rotator then forms, per output::

    out_i = sat16((y_i * cos - y_q * sin + 2^14) >> 15)
    out_q = sat16((y_i * sin + y_q * cos + 2^14) >> 15)

and sets the sticky status bit ``SATURATED`` when either rail clamps.

Coefficient sets and slot switches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient store holds 16 sets of eight 64-bit words (``interface.rst``
gives the layout). Word 7 holds the set's start time and control word. A
shadow of the 16 start times and ``ENABLE`` bits is written with word 7, so
the match at a strobe is one compare. Store and shadow have no reset and keep
their contents through a reset of either domain. After power-up, firmware
writes word 7 of every set before the first strobe.

At each strobe the block latches the time base and records the mark, the
index of the first input sample transferred at or after the clock edge that
registers the strobe. It selects the lowest-numbered enabled set whose start
time equals the latched time base, never by counting strobes (design review
R5). The loader reads the set, sums the pairs, and the switch then happens at
the first output whose nominal window position ``w + 1`` has reached the mark
(signed difference at least 0). The outputs before it finish the old slot; if
the window reaches the mark before the load has finished, outputs wait for it.
With no match the current set goes on and ``NO_MATCH`` is set.

A strobe that arrives while an earlier strobe's switch is still pending is
queued if its mark differs. If no sample was transferred between them (equal
marks) the later strobe replaces the earlier one, so an idle copy that sees
several strobes switches to the latest slot. One queued strobe is kept; a
further strobe with yet another mark is dropped and sets ``STROBE_LOST``.

The copies of a column see the strobe one cycle apart, while their samples
are not staggered. The first sample of a slot must therefore reach copy 0's
``in_*`` at least 16 cycles after the strobe reaches the column's south pins.
That covers three hops and leaves every copy the same mark. The load itself
takes 14 cycles from the registered strobe; a shorter gap only makes the
first outputs of the slot wait for it.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block accepts one sample per cycle and produces one output per cycle,
except that a slip of +1 emits an extra output without a new input and a
slip of -1 takes two inputs for one output. The window takes one sample a
cycle from the buffer, so a run of -1 slips (after ``DELAY_JUMP``) gives one
output every two cycles, even with the buffer nearly full.

Latency is counted from the transfer of sample ``n`` at ``in_*`` to the first
output transfer whose window holds FIR output ``n`` as its newest sample,
with an empty buffer, ``E = 0`` and ``out_ready`` high. The limit is 36
cycles. The FIR and B-spline are causal, so no output waits for a later
sample. Their group delay of ``(taps - 1) / 2 + 2`` samples (9 for 15 taps) is
a delay of the signal, not a wait, and firmware subtracts it from the delay
that it programs.

Resets
~~~~~~

``s_rst_n`` resets the core (``clk``) domain and ``s_presetn`` the APB
(``pclk``) domain. Each is asserted asynchronously into a two-flop
synchronizer, followed by two plain flops on the ungated clock, so that the
logic reset and the clock-gate enables both assert and release synchronously.
Logic uses the last flop's output as a synchronous reset. ``in_ready`` and
``s_apb_pready`` are also cleared from the first plain flop, which falls one
edge earlier, so that neither port completes a transfer at the edge where
its domain takes the reset.

A reset of the core domain alone empties the FIR, the buffers and the
pipeline, and returns the timing control, evaluators, phase and status to
their reset state. The coefficient store and its shadow keep their contents.
While the core is in reset ``in_ready`` and ``out_valid`` are low, and APB
accesses that need the core end at once with ``PSLVERR``. A slot strobe
around the reset is ignored and not forwarded. ``interface.rst`` gives the
edges of each (Resets; Slot strobe and time base).

A reset of the APB domain alone abandons the APB transfer in progress and
the forwarded one, and leaves the stream running. A coefficient commit that
the core had not acknowledged is either applied whole or not at all.

Implementation plan
-------------------

Units and clocks
~~~~~~~~~~~~~~~~

Data flows west to east. Each unit is one or more modules in ``rtl/``.

=====================  ================================================  ==============
unit                   modules                                           clock branch
=====================  ================================================  ==============
input port, FIR        ``txpc_input_port``, ``txpc_fir``                 port: ungated; FIR: ``fir``
input buffer           ``txpc_input_buffer``, ``txpc_sram_256x64``       ``interp``
timing control         ``txpc_timing_control``                           ``interp``
interpolator           ``txpc_interpolator``                             ``interp``
evaluators, loader     ``txpc_coef_store``, ``txpc_sram_128x64``         ``eval``
NCO, rotator           ``txpc_nco``, ``txpc_cordic``, ``txpc_rotator``   ``nco``
output skid buffer     ``txpc_output_buffer``                            ``skid``
APB side               ``txpc_apb_regs``, ``txpc_apb_bridge``,           ``pclk``
                       ``txpc_tie``
crossings              ``txpc_cmd_handshake``, ``txpc_sync_bit``,        ``clk`` root, no
                       ``txpc_reset_sync``                               root gate (1)
chain, activity        ``txpc_chain``, ``txpc_activity``                 ungated
clock gates            ``txpc_clock_gate``                               root of ``clk``
=====================  ================================================  ==============

(1) The synchronizers are ungated; synthesis gates the command and data
registers of ``txpc_cmd_handshake`` (and the core registers) by their
enables, with no root gate above them (section Clock gating).

The delay and frequency evaluators sit in ``txpc_timing_control``, because
they close the one-cycle loop with the slip decision (known risk 1); the phase
accumulator sits in ``txpc_nco`` and steps on the same fire signal (known risk
3).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

==========================================================  ======
step                                                        cycles
==========================================================  ======
input port register (loads at the transfer edge)            0
FIR: delay line, pre-add, constant multiplies, tree,        5
round and saturate
bypass into the window FIFO (buffer empty), or pair         1 (2+2)
packing, bank write, bank read and read register
timing control fire                                         1
window select and difference network                        3
Horner, three steps of three cycles                         9
divide by 6, round and saturate                             3
rotator, round and saturate                                 5
skid bypass and output port register                        2
total with the bypass (36 allowed)                          29
==========================================================  ======

The interpolator, the NCO and the rotator were first built with two-cycle
Horner steps, a one-cycle divide and a four-cycle rotator (22 cycles in
all). The first placed run missed the clock by 124.6 ps in the rotator's
tree and by about 50 ps in the Horner steps and the CORDIC, so each of
those stages was split once more. The interpolator and the NCO are both
15 cycles deep and stay aligned.

When the buffer is empty a sample goes straight from the FIR into the window
FIFO, also when it is the odd sample of a pair, so no sample waits for its
partner (second review, case 4). The SRAM path, four cycles longer, is used
only when samples are already queued. The latency of such a sample is free
within the buffer's depth, and it returns to 29 cycles only after the input
pauses long enough for the block to empty.

Window FIFO and buffer
~~~~~~~~~~~~~~~~~~~~~~

The input buffer is a FIFO of 2,048 samples in four 256x64 banks, two samples
a word, word address interleaved over the banks. It feeds a twelve-entry
window FIFO, whose oldest entry is ``x[w-3]`` of the last output. After reset
the window FIFO holds four zero entries (``x[-4]`` to ``x[-1]``). A fire with
slip ``s`` takes entries ``1 - s`` to ``4 - s``, needs ``5 - s`` entries and
pops ``1 - s``. The read engine refills the window FIFO from the banks ahead
of the timing control, so the slip decision only selects among entries already
held. In one cycle a bank takes either a write or a read; a write goes first
and the read retries in the next cycle. The four banks offer four accesses a
cycle against one write and at most one read a cycle, so the arbitration
never limits throughput. A bank read takes four cycles from request to
window entry, so the window FIFO has twelve entries: with eight, a run with
the SRAM in use starved the window about once every ten outputs.

Output skid buffer
~~~~~~~~~~~~~~~~~~

One 256x64 SRAM, two samples a word, behind eight head registers and the
packing register. While the SRAM is empty the rotator's output goes straight
to the head registers, so a stall of one cycle costs one cycle (design review
R12). Eight head registers cover the SRAM's read time when the buffer drains
after a long stall; with four, single-cycle stalls left output bubbles.
The timing control fires only while the skid buffer has a free place for
every sample in flight, counted by the skid buffer from the fire pulses.

Revision register
~~~~~~~~~~~~~~~~~

REVISION (``interface.rst``) is the only register whose value can change
after a release. Each of its 16 bits is driven by a tie cell of its own
(``TIEHIx1`` for a 1, ``TIELOx1`` for a 0), instantiated through
``txpc_tie`` as ``u_apb_regs.g_revision[i].u_tie``, and the tie cell's output
is the read data of that bit. Synthesis keeps these cells and their nets
(``u_apb_regs.revision[i]``), so that every bit reaches the read multiplexer
from its own cell and no other pin shares it. The layout places a spare tie
of the other polarity beside each one. A new revision is then a change of
metal only, moving each changed bit's net from one tie to the other.

The layout must also hold these nets unchanged from the floorplan on. The
placement repair otherwise gives a second load pin of a tie net a new tie
cell of its own, and that pin would keep the old value after a metal change.

Release 1.2 moves REVISION from ``0x0101`` to ``0x0102``, so bits 0 and 1
move to the tie of the other polarity.

Output stall flag
~~~~~~~~~~~~~~~~~

Release 1.2 adds STATUS[4] OUTPUT_STALL (``interface.rst``) as a metal-only
change on the routed block of release 1.1. The flag is built from spare cells
alone, and the RTL of release 1.2 (``eco/rtl.patch``, which make applies to a
copy of ``rtl/``) describes exactly that logic, so that the equivalence check
proves the changed layout against it:

- The flag is one spare register (``DFFASRHQNx1``) in ``txpc_core_regs``.
  Like every spare register it has an asynchronous reset, taken from the
  synchronized core reset that the other core registers use synchronously.
- It loads ``(flag and not clear) or (out_valid and not out_ready)``, where
  the clear is a register write of STATUS with ``PWDATA[4]`` high.
- Its read is ORed into bit 4 of the core's read-data register, after the
  read multiplexer, when a register command addresses STATUS. Bits 3:0
  pass the multiplexer in the same cycle, so all five bits of one read
  describe the same edge.
- ``out_valid`` and ``out_ready`` are the port register and the port, so the
  flag sees exactly what the DFE sees.

In the layout the flag is the spare register ``spare_14_DFFASRHQNx1_2``,
and the RTL calls it ``output_stall``. Its reset is the synchronized core
reset, so it falls just after a ``clk`` edge. A read that is under way
while the reset falls may see the flag drop within the cycle, and that path
through the reset arc is not timed. The read data of that cycle is never
used, because the core answers nothing while in reset and the APB side ends
the access with PSLVERR.

The flag is not in a scan chain, because the spare registers have an
asynchronous reset and are not scan flops. Its reset comes from a register
that is on a scan chain, so scan shift can clear the flag but never set
it, and after scan the flag holds any value until a core reset. The
integration notes ask for a core reset after scan test, and
``verification.rst`` says what scan loses with the flag.

Release 1.3, the speed grade, is laid out anew, so its flag no longer needs
a spare register. ``grade/rtl.patch`` resets it synchronously like the
status bits, scan maps it to an ``SDFHx1`` and the stitch puts it on a
``clk`` chain (chain 5, flop 874 of 1,271 in the first layout, 10,367 scan
flops against 10,366 in 1.1). Scan can then set and clear it, its reset arc
is gone, and the core reset after scan test is no longer needed for it.

Clock gating
~~~~~~~~~~~~

Five root clock gates (``fir``, ``interp``, ``eval``, ``nco``, ``skid``) sit
at the first level of the ``clk`` tree, each an ``ICGx*`` cell behind
``txpc_clock_gate`` with ``s_scan_en`` as its test enable. The activity
controller, on the ungated clock, opens each gate one cycle before its unit
has work, from registered inputs: ``in_valid`` at the port, the units' busy
flags, a pending commit, a registered strobe until its set is loaded, and the
synchronized core reset, which opens every gate (design review R2, R4).
Synthesis adds 837 enable gates inside the five branches and in the core
side of the command handshake and the core registers (138 registers there
sit behind inferred gates only). The scan
stitch puts the test enable of every gate, root and inferred, on the scan
enable tree, because a gate whose test enable is tied low passes no clock in
shift.

The port registers (``txpc_input_port``, and ``out_data`` and ``out_valid`` of
``txpc_output_buffer``) and the whole APB side (``txpc_apb_regs``,
``txpc_apb_bridge``, on ``pclk``) stay ungated: their enables keep their
multiplexers, and synthesis is told to infer no gate for them. The reasons:

- A port register is timed against the port budgets at the tree's mean
  arrival, and the column balances its trunk to the copies' port registers.
  A gate in front of some of them adds one cell of insertion to those leaves
  only, and makes the clock at a port depend on an enable that the port's
  own handshake computes.
- ``pclk`` has no root gate, and the APB side is idle between accesses at a
  fifth of the core clock's rate; its 202 registers are about 2% of the
  registers, so gates there save little of the idle power that the root gates
  already cut.
- The chip team then sees no gate between either clock and the port and
  APB registers; a register of a branch sits behind its root gate, and
  possibly one inferred gate inside the branch.

The figures before and after this rule are in the integration notes (section
Clocks).

A gate passes an edge of ``clk`` when its enable is high in the low phase
before that edge. The enables are registered from the activity of the cycle
before, so every cycle of work is followed by one more edge. The table gives
the conditions that open each branch at edge ``k``. A value "at ``k``" is the
one that the registers sample at edge ``k``, and the core reset is the
synchronized one that the logic uses (``core_rst_n`` low).

==========================  ====================================================
branch                      open at edge ``k`` when
==========================  ====================================================
every branch                the core reset is asserted at ``k`` or at ``k - 1``
``fir``                     at ``k - 1``: ``in_valid`` at the pin, the input port
                            register holds a sample (``port_valid``) or the FIR
                            does (``fir_busy``)
``interp``, ``nco``,        at ``k - 1``: stream work, that is any ``fir``
``skid``                    condition, a busy flag of the input buffer, timing
                            control, interpolator, NCO, rotator or skid buffer,
                            or a set being loaded (``store_loading``)
``eval``                    the registered strobe at ``k`` or at ``k - 1``, or at
                            ``k - 1`` the store busy (strobe capture, match,
                            load, a window read or a commit in progress) or
                            stream work while a switch is pending (``sw_valid``)
==========================  ====================================================

At every other edge with ``s_scan_en`` low the branch must be closed. With
the stream idle and no strobe, commit, load or switch pending, each branch is
therefore closed from the second edge after its last cycle of work, which is
what the idle power target rests on.

Each unit's busy flag must be high in every cycle in which the unit holds a
sample, because the enables are built from those flags. The interpolator and
the NCO each hold a sample for the 15 edges after its fire and deliver it
together, so ``interp_valid`` equals ``nco_valid`` in every cycle.

The enables are wider than the work of each branch in three places:

- The ``interp``, ``nco`` and ``skid`` gates share one enable, so each of
  these branches runs while any unit of the stream has work.
- The stream branches also run while a set is loaded, because a finished
  load can allow a fire that was waiting for it.
- The ``eval`` branch runs for every cycle of stream work while a switch is
  pending, because the store takes the switch at a fire and has no other
  view of it.

The extra edges cost clock power only. With no sample in flight a unit's
valid flags stay low, so nothing that its data registers take reaches an
output, and the store's registers reload their own values while no strobe,
load or commit is in progress.

Clock tree targets at SS: insertion at most 295 ps and skew at most 60 ps in a
copy, 55 ps of insertion and 20 ps of copy-to-copy skew in the column's own
tree, which gives the specification's 350 ps and 80 ps for the column.

Speed grade at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2's block laid out anew for a core clock of 0.8 ns
at SS, 0.63 V and 100 C. Function, register map, cycle behaviour, pins and
outline (199.854 x 99.9 um) are those of 1.2, and only the period changes.
Every other figure is the specification's own and absolute: the uncertainty
of 27 and 8 ps, 5% OCV, the port delays, 200 MHz for ``pclk`` and for scan
shift, the clock tree limits, 35% SLVT, 15% idle power, 10 ps between views
and flat timing, and signals on M1 to M7. The latency stays at 29 cycles
through an empty block, held by the locked bench, so no ``clk`` cycle count
may change and no pipeline stage can be added.

Timed at 0.8 ns in sign-off's timer, release 1.2's layout misses by 43.8 ps
on the CORDIC stage adders (``g_stage[5]`` to ``g_stage[6]``), and also in
the FIR, the divide by 6, the three accumulators, the Horner steps and
``in_valid``. The speed grade is therefore synthesized and laid out again
against ``constraints/txpc_1250_*.sdc``. The first layout of the speed grade
(build/txpc_1250) closes at +30.8 ps in the layout timer's final report, on
the ``s_presetn`` feedthrough, and at +31.0 ps on ``clk``.

Timing budgets
^^^^^^^^^^^^^^

A one-cycle path has 800 - 27 = 773 ps with the late derate, or 773 / 1.05 =
736 ps before it (862 and 821 ps at 888.9 ps). A scan flop takes about 70 ps
from clock to output and 35 ps of setup at SS, which leaves about 631 ps of
nominal logic against 716 ps in 1.2. A path between two root gates also pays
the 5% derate on the clock paths that the two ends do not share, about 15 ps
on the 200 ps below the gates, so it keeps about 615 ps. A port path keeps the
period less its external delay and the setup uncertainty, from the mean
clock arrival, and loses another 0.05 x 196.5 = 9.8 ps to the derate of the
register's own clock path, so ``in_*`` keeps about 363 ps, ``out_*`` 408 ps
and each hop 443 ps.

The table gives setup slack at SS and hold slack at FF in ps, from sign-off's
timer on each layout's final netlist and SPEF, except the two figures marked
as sign-off's. On the paths that the layout timer also reports for the
first layout, the two timers agree within 2 ps.

=================================  ===================================  ===============  ============
path                               budget at 0.8 ns                     1.2, 888.9 ps    first layout
=================================  ===================================  ===============  ============
any ``clk`` path, worst            773 ps derated, 736 ps nominal       +49.0, sign-off  +29.0
delay accumulators                 one cycle                            +60.8            +37.2
slip decision from ``applied``     one cycle                            +107.4           +80.4
frequency accumulators             one cycle                            +64.9            +50.2
phase accumulator                  one cycle                            +84.5            +93.2
SRAM read into its register        773 - 1.10 x 218 = 533 ps            +568.3           +483.1
Horner steps (``mu`` fan-out)      one cycle                            +81.4            +56.9
divide by 6                        one cycle                            +54.5            +34.3
CORDIC stage adders, worst stage   one cycle                            +45.1            +35.4
FIR adder tree                     one cycle                            not taken        +40.3
``in_data``, ``in_valid``          800 - 400 - 27 = 373 ps              +72.2            +46.3
``in_ready``                       373 ps                               +266.3           +193.8
``out_data``, ``out_valid``        800 - 355 - 27 = 418 ps              +269.6           +234.4
``out_ready``                      418 ps                               +92.6            +29.0
``s_`` strobe, time base, scan     800 - 320 - 27 = 453 ps              +306.0           +194.5
``n_`` strobe, time base, scan     453 ps                               +185.3           +190.4
APB and the ``pclk`` chain         5000 - 2500 - 27 = 2473 ps           +1698.5          +1714.4
reset feedthrough, delay           150 ps, 4 x 150 = 600 of 800 ps      96.8 ps          119.2 ps
hold at FF                         0 ps after 8 ps of uncertainty       +7.3, sign-off   +12.7
=================================  ===================================  ===============  ============

A hop between copies adds the two copies' sides. Each side meets its own
453 ps, but together they must fit one period less the uncertainty and the
copy-to-copy skew of 20 ps, 753 ps. The first layout uses 262.6 + 258.5 =
521 ps on the worst hop, and flat timing of the column judges every hop.

The SRAM row leaves 533 ps for wire and setup after 218 ps from clock to
``rd_out`` with the 10% derate, on typical-only views, so it is an estimate.
The read data is registered at the macro, and each Horner step keeps its
three cycles with ``mu`` registered again. Shift mode was not timed.

Clock, power and the other targets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=====================================  ==========  ================  =====================
target                                 limit       1.2, 888.9 ps     first layout, 0.8 ns
=====================================  ==========  ================  =====================
``clk`` insertion, copy / column       275 / 350   226.5 / 294.9 ps  222.7 ps, copy only
``clk`` skew, copy / column            60 / 80     48.6 / 57.3 ps    49.2 ps, copy only
mean arrival, gated / ungated leaves   equal       202.3 / 201.6 ps  196.5 / 195.9 ps
SLVT share of cells                    35%         5.75%             6.0%
workload power, copy                   none        59.6 mW           about 66.2 mW
idle against full-load cell power      15%         3.12%             about 3.1%
static drop, copy, VDD / VSS           1.0%        0.68% / 0.64%     about 0.76% / 0.71%
static drop, column, VDD / VSS         2.0%        0.81% / 0.91%     about 0.90% / 1.01%
views against flat timing              10 ps       0.85 ps           not compared
latency, empty block                   36 cycles   29                29 required
=====================================  ==========  ================  =====================

The copy's insertion target is 275 ps in the speed grade, 295 ps in 1.2.
The column added 68.4 ps to the copy's insertion in 1.2 (294.9 against
226.5 ps), and its trunk took 73.2 ps on the speed grade's
first column, so the copy keeps the 350 ps less about 75 ps.

Power was not measured on the first layout, so the figures marked "about"
scale 1.2's by frequency. Of 1.2's 59.6 mW, 26.7 mW are the SRAMs (15.9 mW
from their views and 6 x 1.8 mW). At 1.25 GHz the cells take 32.9 x 1.111 =
36.6 mW, the SRAM views 17.7 mW and the six SRAMs 6 x 2.0 = 12.0 mW, so a copy
draws about 66.2 mW (94.6 mA a rail at 0.7 V) and the column about 265 mW.
The static drop grows by the same factor of 1.111, which leaves the column's
VSS at about 1.01% of its 2.0%. Idle and full-load power both scale with the
clock, so the idle share stays near 3.1% unless SLVT leakage raises it.

Means of closure
^^^^^^^^^^^^^^^^

With the cycle counts fixed, a path can only be closed inside its own stage.
The worst groups of the first layout leave less than 5% of the period:
``out_ready`` at +29.0 ps, the divide by 6 at +34.3 ps, the CORDIC at
+35.4 ps in its last stage, the delay accumulators at +37.2 ps and the FIR at
+40.3 ps. These means are open:

- Adder structure within a stage. The CORDIC adders and the final adders of
  the Horner steps, the divide and the accumulators can take a prefix form in
  place of the MAJ carry chains that set the worst path of 1.0 and 1.1.
- Balance between stages of equal count. Logic can move across a register
  inside a unit when the unit's depth stays the same, and the locked bench's
  29 cycles confirm that no count moved.
- Clock skew. The copy's 60 ps leave about 11 ps over the first layout's
  49.2 ps, which the tree builder may spend on the worst endpoints.
- Cell choice. SLVT stands at 6.0% against 35%, but every SLVT cell adds
  leakage to the idle window and shortens hold paths.
- Placement. The skid buffer's head count belongs near the east pins, and
  the CORDIC and the rotator close together.

Hold does not depend on the period. It stands at +12.7 ps at FF on a FIR scan
path. Sign-off, which extracts its own parasitics, read 1.2 at +7.3 ps where
its timer on the flow's SPEF gave +10.5 ps, so we expect about 3 ps less at
sign-off. A target missed after three attempts leaves the speed grade's
levels SIGNOFF OPEN on their own rows, without ``--release``, and its
hand-off is marked as not signed off.

Output stall flag and capture edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

OUTPUT_STALL is reset synchronously like the status bits (``grade/rtl.patch``)
and is a scan flop. In the first layout it is an ``SDFHx1`` with its scan
input and enable on a ``clk`` chain. It clears at the first ``clk`` edge with
the synchronized core reset asserted, which no read can see, because the core
answers nothing while in reset. Scan can now set the flag as well as clear
it, and the untimed reset arc of 1.2 is gone.

At 0.8 ns the ``pclk`` cycle after the access edge holds 6.25 ``clk``
periods. A core-domain command is therefore taken at edge 9 or 10, and at
edge 10 when edge 1 comes at most 0.2 ns (5 ns less six periods) after the
access edge. A write of 1 acts one edge later. At 888.9 ps the capture edge
is 8 or 9, and ``interface.rst`` gives both. The pclk and clk edges step by
0.2 ns against each other from one access to the next, so one access in
four takes edge 10 at any phase. ``+capture_edge`` names the earlier of the
two edges, and the bench accepts that edge or the next. Every bench run of
the speed grade takes ``+period_ns=0.8`` and ``+capture_edge=9``, so that
the workload's activity for power is also taken at 0.8 ns.

Nothing else in the clock crossings depends on the count of ``clk`` cycles
in time. The core-reset indication is high for at least two cycles of the
synchronized reset and seven after it, 7.2 ns at 0.8 ns, which still spans
a ``pclk`` cycle with margin. The synchronizers lose 88.9 ps of resolution
time, which lowers their MTBF by a factor of the order of
exp(88.9 ps / tau); the kit gives no resolution constant, so we state no
MTBF.

REVISION reads ``0x0102`` in the speed grade too, because its function is
1.2's and the locked bench reads that value. Software cannot tell the two
products apart by it.

Column
^^^^^^

The column's port budgets are the block's absolute ones, counted from the
virtual clocks, so each ``clk`` port keeps 373, 418 or 453 ps inside the
column. Release 1.2's column had +69.9 ps at 888.9 ps, which would be
-19.0 ps on the same paths at 0.8 ns, so the column is laid out again on the
speed grade's views:

- The trunk keeps its three ``BUFx16f`` a clock. With 1.2's 68.4 ps between
  copy and column, the first layout's tree gives about 291 ps of the 350 ps.
- The column's flow sizes its port buffers again against the new period.
  The ``out_k_ready`` paths need watching, because the copy's side of that
  path is its worst.
- The grid and the bumps stay, and the drop estimate above is the column's.
- Four reset feedthroughs of at most 150 ps take 600 ps, within one 800 ps
  core period. On the first layout ``s_presetn`` takes 119.2 ps a copy, or
  477 ps through four.
- The virtual-clock arrivals in ``constraints/txpc_column_1250_*.sdc`` start
  as 1.1's (266.3 ps for ``clk`` and 171.9 ps for ``pclk`` at SS). The first
  layout's mean register arrival is 5.8 ps earlier than 1.2's at SS, so flat
  timing measures them again on the speed grade's column at every corner,
  and the column is laid out and signed off with the measured values.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 1.4 is a smaller copy of the block for a modem whose column beside
the transmit front end is shorter. It is release 1.3's RTL, which is 1.2's
function with OUTPUT_STALL on a scan chain and REVISION ``0x0102``, laid out
for 888.9 ps at SS, 0.63 V and 100 C in an outline of 181.44 x 90.72 um.
That is 336 rows of 0.27 um by 3,360 sites of 0.054 um, or 16,460.2 um2,
17.6% less than the 19,965.4 um2 of 1.1's 199.854 x 99.9 um. The outline
is still twice as wide as tall, and its height is 42 x 2.16 um, so that
every copy of a column starts on the macro grid. Function, register map,
``clk`` cycle counts, the latency of 29 cycles and the names, order, edges
and layers of the pins are those of 1.3.

The derivative's limits (``signoff/txpc_compact.limits.toml`` and
``signoff/txpc_column_compact.limits.toml``) are 1.1's at 888.9 ps, with
each SRAM at 1.8 mW, and three changes:

- the outline, as goals on the die's width, height and area,
- the 3% of static drop per rail, split 1.2% in a copy and 1.8% in the
  column, because the copy draws more current per area and its column is
  shorter,
- the column, at most 194.4 x 380.16 um, which is 1.1's frame around the
  smaller copies plus one grid step on each side.

Every other figure is the specification's, as in release 1.2.2. The bench
runs take their defaults at 888.9 ps, where a core-domain command is taken
at edge 8 or 9, and not the speed grade's ``+period_ns=0.8`` and
``+capture_edge=9``.

``compact/compact.mk`` builds the derivative in a sub-make with 1.1's flow.
``compact/run.tcl`` reads ``compact/settings.tcl`` right after
``flow/settings.tcl`` and ``compact/column_settings.tcl`` right after
``flow/column_settings.tcl``, and ``compact/floorplan.tcl`` runs 1.1's
floorplan script before the derivative's own gates. 1.1's flow files stay
byte-identical, and releases 1.2.2 and 1.3 keep rebuilding from the same
tree. The floorplan, pins, grid, scan enable tree and spare cells
are in ``floorplan.rst`` (section Compact derivative).

The figures come from three layouts: the trial of run r20, which is 1.1's
floorplan scaled to the outline, the final layout of run r21, and 1.1's
layout as measured for r20. A figure that no run has made yet is given as a
budget, with the check that will measure it.

Rows and density
^^^^^^^^^^^^^^^^

The six SRAMs keep their 3,872.4 um2 and their halos while the die shrinks,
so the rows left for cells shrink by about a quarter and the cells do not.
The rows are the die less each macro with its 2 um row halo, and less the
empty rows on the south and north edges:

=============================================  ===========  ===========
um2                                            1.1          derivative
=============================================  ===========  ===========
die                                            19,965.4     16,460.2
four input banks, 20.72 x 44.0 each            3,646.7      3,646.7
skid bank on the east edge, 18.72 x 46.0       861.1        861.1
store, 20.72 x 25.6 in 1.1, 20.72 x 23.6 on    530.4        489.0
the north edge
edge rows outside the halos                    85.5         70.0
rows, derived                                  14,841.7     11,393.4
rows of the placed DEF (1.1, r21)              14,813.6     11,368.9
free rows at global placement, less taps       14,720.0     11,285.2
=============================================  ===========  ===========

The DEF holds about 25 um2 less than the derivation, because each cut
snaps to the 0.27 um row. From detailed placement on, the free rows also
lose the 480 spare cells and the 32 REVISION ties (11,224.1 um2 in r21).

On the specification's measure, the synthesized cells and macros over the
die, the derivative stands at 64.6% (10,637.1 um2 in the synthesis report,
r21), where 1.1 stands at 53.4% (10,665.2 um2). The layout counts the same
netlist from the LEF sizes as 6,853.2 um2 of cells and 3,872.4 um2 of
macros, 65.2% of the die. For this product 65% replaces the specification's 54%.
Because neither the placer nor the floorplan check reads that measure, we
keep the budget on the placed one: the movable standard cells over the free
rows, with fill and decap left out, as ``scripts/placement_density.py``
reports it. "Padded" adds the site on each side of each cell that the
placer keeps free.

=========================================  ========  ========  ========  ==============
figure                                     1.1       r20       r21       budget
=========================================  ========  ========  ========  ==============
synthesized cells over free rows           46.7%     61.0%     60.7%     61.2%, gate
cells over free rows, global placement     52.5%     68.4%     68.2%
padded, global placement                   61.2%     79.7%     79.4%     80%, setting
cells over free rows, detailed placement   53.8%     70.4%     70.0%
cells over free rows, after repair         55.1%     72.1%     71.5%     74%
all cells over all rows, after repair      55.5%     72.4%     71.9%
peak bin of 12 x 6, after repair           60.8%     84.7%     81.8%     85%
=========================================  ========  ========  ========  ==============

"After repair" is the global route DEF, which the final DEF matches apart
from fill. The cells grow in three steps, alike in 1.1 and r21:

- From the floorplan to global placement by 12.3%, with the scan flops,
  the port buffers and the placer's timing repair. Padding adds another
  16.4% for this cell mix.
- Detailed placement adds the spare cells, the ties and the legalizer's
  repair, 1.8 points in r21.
- The clock tree and the repairs after it add 1.5 points.

The placement density is set to 0.80, just above the placer's minimum of
0.794 for r21, so that the placer keeps our target. In r20 it was 0.60,
below the minimum, and the placer raised it by itself to 0.79. The padded
cells reach 0.80 at 0.80 / 1.164 / 1.123 = 61.2% on the synthesized
measure, so the floorplan stops on a netlist whose synthesized cells fill
more than that (design review R-C3). r21's netlist keeps 0.5 points, about
56 um2 of cells, and a larger netlist needs a higher placement density
with it. At the gate the design reaches 61.2 x 1.123 + 1.8 + 1.5 = 72.0%
after repair, within the budget of 74%.

The peak bin is held to 85%, just above the 84.7% at which the trial
routed with no DRC marker. ``compact-check-density`` holds every bar of
the table and of ``floorplan.rst`` after repair (design review R-C5). ``floorplan.rst`` gives the regions and their
budgets. The pin channels of the macros run 4 to 5 points above the block,
because the read registers and hold buffers sit there.

Timing and port budgets
^^^^^^^^^^^^^^^^^^^^^^^

Clock, uncertainty, derates and port delays are 1.2's. A one-cycle path
has 888.9 - 27 = 861.9 ps with the late derate, 821 ps before it. No stage
of the RTL moves, and the derivative can lose timing only to wire and
placement: cells that the denser rows keep apart, and paths that cross a
region that the outline shrank.

=================================  ==================  ==================  ==================
figure                             1.1                 trial, r20          final, r21
=================================  ==================  ==================  ==================
WNS at global placement, ideal     -54.2 ps            -125.6 ps           -105.4 ps
clocks
WNS / hold, first routes           +13.5 / +1.8 ps     +17.0 / +9.0 ps     +21.6 / +7.9 ps
WNS / hold, after repair           +42.2 / +15.0 ps    +42.1 / +15.0 ps    +32.9 / +15.0 ps
WNS / hold, final                  +45.0 / +10.6 ps    +41.4 / +11.2 ps    +36.9 / +13.6 ps
cells, SLVT share, final           48,016, 5.8%        47,426, 6.7%        47,412, 4.2%
=================================  ==================  ==================  ==================

WNS is at SS and hold the worse of SS and FF, from the layout timer in each
run's figures, and the placed WNS from its placement log. r21's worst path
at the end is a CORDIC stage adder (``g_stage[5]`` to ``g_stage[6]``) as in
1.1, and at global route the worst paths of every floorplan we tried were
local FIR adder or CORDIC stage paths. The final floorplan, with the store
on the north edge (``floorplan.rst``) and the placement density of 0.80,
ends 9.2 ps below the trial at global route and 4.5 ps below it at the
end, and its first routes overflow 13% less.

Each port keeps the period less its outside delay and the setup
uncertainty, counted from the mean clock arrival. The derate of the
register's own clock path takes about 10 ps more (5% of 1.1's mean arrival
of 205.4 ps at SS).

=================================  =======  ===========  =============
ports                              outside  inside       1.2, sign-off
=================================  =======  ===========  =============
``in_data``, ``in_valid``          400 ps   461.9 ps     +72.2 ps
``in_ready``                       400 ps   461.9 ps     +266.3 ps
``out_data``, ``out_valid``        355 ps   506.9 ps     +269.6 ps
``out_ready``                      355 ps   506.9 ps     +92.6 ps
``s_`` strobe, time base, scan     320 ps   541.9 ps     +306.0 ps
``n_`` strobe, time base, scan     320 ps   541.9 ps     +185.3 ps
APB and the ``pclk`` chain         2.5 ns   2473 ps      +1698.5 ps
reset feedthroughs                 none     150 ps each  96.8 ps
=================================  =======  ===========  =============

The last column is 1.2's slack at 888.9 ps from sign-off's timer, as in the
speed grade's table above, and for the feedthroughs its delay. The ports'
registers sit in r21 as follows:

- ``in_data`` is registered at the west edge (x at most 3.4 um), and
  ``in_ready`` leaves from a register beside its pin. The ``in_valid``
  register sits at (95.8, 47.2) um, by the input buffer, about 102 um
  from its pin where 1.1 had 81 um. It is the ``in_*`` path to watch.
- ``out_data`` is registered at the east edge below the skid bank. The
  ``out_valid`` register and the skid buffer's head count sit at about
  (158, 23) um, 25 and 27 um from their pins (at the edge and 31 um in
  1.1).
- The chain registers centre 26 um north of the south pins and 64 um south
  of the north pins, and the APB side lies under the north pins.

The tightest port of r21 is ``out_ready``. Its path to the head count was
the worst of the block after the clock tree (+11.1 ps, the tree stage's
timing report) and at the first routes (+21.6 ps), where 1.1's worst paths
were in the FIR. The repairs after global routing took the whole block
to +32.9 ps, and at the end every ``clk`` path, the port paths among them, has
at least +36.9 ps. The feedthroughs take 96.8 ps (``s_rst_n``) and 72.4 ps
(``s_presetn``) in r21, against 80.1 and 96.8 ps in 1.1. Four copies then
pass a reset edge in at most 387 ps, within the 600 ps bound. At sign-off
(run r22) the block keeps +41.4 ps setup at SS and +13.3 ps hold at FF.

Clock trees
^^^^^^^^^^^

A copy's tree is built with 1.1's settings: SLVT buffers, trunks on M5 to
M7, the five root gates at its first level and a skew target of 40 ps for
the builder. The clock pins stay at mid-height on the west edge (``clk``
at 45.13 um), and the farthest register lies at most 181.44 + 45.59 =
227.0 um from the pin, against 250.1 um in 1.1, with 1.3's registers
(10,367 scan flops against 10,366).

==================================  ================  ================
figure at SS, layout timer          1.1               r21
==================================  ================  ================
``clk`` insertion / skew, tree      242.2 / 18.6 ps   245.1 / 18.5 ps
``clk`` insertion / skew, final     226.3 / 21.8 ps   229.9 / 26.0 ps
``pclk`` insertion / skew, final    115.2 / 2.1 ps    118.0 / 2.6 ps
==================================  ================  ================

The column adds its trunk and must stay within the specification's 350 ps
and 80 ps at the copies' registers. 1.1's trunk took 76.0 ps
(``column.rst``), and the late derate makes it 1.05 x 76 = 79.8 ps, so
the derivative holds a copy to 270 ps of insertion and 60 ps of skew
(``compact-check-clock``, design review R-C1), where 1.1 held 295 ps. The
copy-to-copy skew at the copies' clock pins is kept within 10 ps, which
leaves 80 - 60 - 10 = 10 ps for the trunk's own spread. r21 measures
230.0 ps and 50.5 ps at its registers.

Power and static drop
^^^^^^^^^^^^^^^^^^^^^

On the workload at TT the trial draws 59.58 mW, 26.70 mW of it in the
SRAMs with each at 1.8 mW (sign-off of the trial of r20), where 1.1 draws
59.6 mW with 26.7 mW in the SRAMs (r11). That is 85.1 mA on each rail at
0.7 V. The cells take 32.9 mW in both, now over 11,173 um2 of free rows
instead of 14,659. A copy therefore draws 31% more cell current per area.

A copy's drop is solved with every M7 pin held at the supply, and it follows
the local current. Scaled by 1.31, 1.1's 0.68% (VDD) and 0.64% (VSS, r11)
give 0.89% and 0.84% against the copy's 1.2%, a margin of about 0.3 points,
and these are the figures we plan with. Sign-off of the trial found less,
0.498% and 0.536%, with the worst points on clock leaf buffers in the FIR
region, at (4.05, 7.83) and (13.77, 30.24) um. These lie below 1.1's own
figures. The peak follows where a strong leaf buffer sits between two straps
more than it follows the mean density, and we do not count on it. r21's drop
at sign-off is 0.536% on the worse rail (run r22).

The column's solver hangs each copy's current on the middle of its M7 pins,
and 1.1's drop splits into about 1.5 mV along a pin to the nearest M8
strap and 4.4 mV from there through M8 and M9 to the bumps
(``column.rst``). A compact copy has 17 pins a rail instead of 19, which
puts 5.0 mA on a pin against 4.5 mA and raises the first part to 1.7 mV. The
second part follows the current per area of the column, which rises by
19,965.4 / 16,460.2 = 1.21, to 5.3 mV. The sum, 7.0 mV, is 1.0% of 0.7 V.
Scaled alike, 1.1's 0.81% and 0.91% (r11) give 0.96% and 1.08%, against the
column's 1.8%. The sign-off of ``txpc_column_compact`` checks it.

Column
^^^^^^

Four compact copies are abutted in R0 as in 1.1's column, in a frame of
1.1's widths. ``compact/column_settings.tcl`` keeps them and sets the grid.

=================  =====================  ===========================================
item               size                   derivation
=================  =====================  ===========================================
copy               181.440 x 90.720 um    the derivative's abstract
west, east frame   6.048 um               14 x 0.432 um, as in 1.1
south, north       6.480 um               3 x 2.16 um, as in 1.1
column             193.536 x 375.840 um   6.048 + 181.44 + 6.048, and
                                          6.48 + 4 x 90.72 + 6.48
limit              194.400 x 380.160 um   one step of 0.432 and of 2.16 um more on
                                          each side
=================  =====================  ===========================================

The column keeps 0.864 um of width and 4.32 um of height in hand. The copy
is 420 x 0.432 um wide and 42 x 2.16 um tall, and 90.72 um is 1,890 M4
pitches, so every copy's origin lies on the 0.432 um and 2.16 um steps and
on one M4 track pattern. In 1.1 only copy 0 sat on the 2.16 um step and M4
needed a track pattern for each copy.

- Grid. The M8 pitch is a tenth of the copy height, 9.072 um. With the
  first pair at 14.052 um, one M8 pair straddles each copy's
  mid-height with 0.5 um of M7 to each side and every seam lies in the
  middle of a pair's gap. M9 stays at 2.0 um on a 6.0 um pitch, and the
  east frame straps keep 1.1's distance from the east edge. The bumps and
  the sign-off's feed points are generated again from the compact grid,
  since the array must cover the shorter column.
- Port buffers. A ``BUFx4_ASAP7_75t_R`` sits on every switching port,
  halfway between the port and the copy pin, as in 1.1 (411 cells there),
  and the ties that end the APB chain sit in the north frame.
- Trunk. Each clock keeps its three ``BUFx16f_ASAP7_75t_SL`` in the west
  frame, ``clk`` at x = 4.0 um and ``pclk`` at 2.0 um. The copies' ``clk``
  pins lie at 51.61, 142.33, 233.05 and 323.77 um, the root at their
  midpoint, 187.69 um, each branch 90.72 um from it (99.9 um in 1.1) and
  each copy pin 45.36 um from its branch (49.95 um). 1.1's trunk took
  76.0 ps, about 50 ps in the buffers and 20 ps in the wire, and 9% less wire
  should bring it near 74 ps. The budget is 76 ps for the trunk, 10 ps of
  copy-to-copy skew at the copy pins (0.3 ps in 1.1), and 350 ps and 80 ps
  at the copies' registers, checked by ``compact-check-column-clock`` and
  the flat timing run. On r21's column the copies' registers see 295.3 ps
  of insertion and 58.8 ps of skew (``compact-check-column-clock``).
- Port clocks. The column's ports are timed against virtual clocks whose
  latency at each corner is the copies' mean register arrival (design
  review R7). Each ``clk`` port then keeps 461.9, 506.9 or 541.9 ps
  inside the column. Flat timing measures the arrivals on the compact column,
  ``constraints/txpc_column_compact_*.sdc`` takes them, and the column is
  laid out and signed off with the measured values: 265.3, 205.7 and
  173.6 ps for ``clk`` and 171.4, 135.9 and 117.1 ps for ``pclk`` at SS,
  TT and FF on r21's column. Flat timing fails when the SDC and the
  measured mean differ by more than 1 ps (design review R-C4).
- Hops. Each side of a hop is timed in the copy against 320 ps outside,
  541.9 ps inside, but the two sides together must fit one period less the
  uncertainty, 10 ps of copy-to-copy skew and the 5% derate on the two
  copies' unshared clock paths (2 x 0.05 x 209 ps), about
  888.9 - 27 - 10 - 21 = 831 ps (design review R-C2).
  The vertical wire of a hop is one copy height, 90.72 um against 99.9 um
  in 1.1, and in r21 the chain registers split it 64 um before the seam
  and 26 um after it. 1.1's worst hop kept 334.8 ps at SS (flat timing,
  column of r09). Flat timing of the compact column judges every hop in
  both modes at SS, TT and FF.
- Resets. Four feedthroughs take at most 4 x 150 = 600 ps, within one
  period. r21's slower one, 96.8 ps, gives 387 ps through the column.

Low-power revision
~~~~~~~~~~~~~~~~~~

Release 1.5 is the compact derivative with a tenth less cell power on the
workload. It drops into 1.4's place: the same function, register map,
``clk``-domain cycle counts at the ports, REVISION 0x0102, clock, outline,
pins and column frame. Its levels are ``txpc_compact_lp`` and
``txpc_column_compact_lp``, with 1.4's limits and two goals more
(``signoff/txpc_compact_lp.limits.toml``): the cells, as the sum of
sign-off's clock, sequential and combinational power, at most 29.42 mW, and
the copy at most 56.12 mW (224.8 mW for the column).

Power is sign-off's measure and no other: TT, func mode, the locked bench's
``workload`` run from ``load_start_ns`` to ``load_end_ns`` (2,287.8 to
5,902.5 ns), activity from a run without cell delays, and each SRAM at
1.8 mW on top of its typical-only view. The SRAM figures are estimates for
that reason. ``make power-breakdown`` splits one run of sign-off's power
check by group, clock cell and unit, and its groups must add up to
sign-off's within 0.5%.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

Groups of 1.2.2's layout rebuilt (run r26), 1.4 (run r24) and the
revision (run r26), in mW.
The clock gates are in sign-off's clock group, and register clock pins are
read from the cells' Liberty tables on the clock pin:

=================================  ======  ======  =========
group                              1.2.2   1.4     revision
=================================  ======  ======  =========
clock buffers and clock gates      6.843   6.847   5.735
register clock pins                10.763  10.771  8.468
register data and scan             5.808   5.807   5.538
combinational logic                9.485   9.261   9.079
cells (``cell_power_mw``)          32.899  32.686  28.820
SRAM views                         15.903  15.903  15.903
SRAM fixed share (6 x 1.8 mW)      10.800  10.800  10.800
copy (``power_mw``)                59.602  59.389  55.523
=================================  ======  ======  =========

The denser floorplan of 1.4 saved 0.21 mW of wire switching in the logic
and nothing in the clock group. In 1.4, 8,537 of the 10,435 registers are
clocked on every cycle of the window, and a register's clock pin alone
draws about 1.3 uW, so the clock pins and the tree that drives them are 17.6
of the 32.7 mW. Leakage is 0.82 mW, 0.77 of it in the SRAM views, so a
threshold swap can save at most about 0.04 mW at TT.

By unit, in mW (1.2.2 rebuilt in run r26, 1.4 in run r24 and the revision
in run r26; SRAM views are in their units, the fixed share apart):

===================  ======  ======  =========  ============================
unit                 1.2.2   1.4     revision   budget of the revision
===================  ======  ======  =========  ============================
FIR                  9.154   8.979   7.156      7.2
input buffer         15.573  15.585  15.227     15.3 (12.62 of it SRAM views)
interpolator         12.100  11.959  10.954     11.0
skid buffer          4.253   4.355   4.042      4.1 (3.16 of it SRAM view)
rotator              3.052   2.996   2.681      2.7
NCO                  2.461   2.441   2.427      2.45
timing control       1.470   1.506   1.496      1.52
APB and control      0.325   0.345   0.307      0.32
spares and ties      0.204   0.181   0.190      0.2
coefficient store    0.152   0.150   0.155      0.16
clock tree (shared)  0.060   0.094   0.087      0.09
===================  ======  ======  =========  ============================

The budget adds up to 45.04 mW with the SRAM views, so 29.14 mW for the
cells and 55.84 mW for the copy, each 0.28 mW under its goal. The revision
stands 0.32 mW under the budget in cells.

Means
^^^^^

Each idea was built through to the routed block, which takes about 70 s, and
measured with sign-off's own power check (run r25). The routed figure is the
same measure as the goal, so no estimate error enters the choice.
``make stage-power`` estimates the power of a clock-tree or global-route
database on the same workload; on 1.4 it reads 1.56% high at the tree and
1.36% at global route against sign-off, mostly in the clock group's wires.

- Constant registers (synthesis). 1.4's synthesis kept every register by
  name, so 896 registers whose data pin is tied and 587 more that load only
  sums of such registers (the adder trees' zero and rounding terms and the
  partial products' low bits) were clocked on every cycle. The revision's
  synthesis script drops registers that can load only a constant, which
  takes 1,483 registers and 1.9 mW of clock pins away (r25 trial E1,
  cells 29.65 mW). Sign-off's rtl check cannot pair 102 of them, so they
  stand under ``[[retimed]]``, and 427 of its 29,605 compare points then
  rest on random cycles (482 of 31,686 in 1.4). ``make lp-equiv`` proves
  the placed netlist equal to the revision's RTL with registers not
  paired, scan held off and the golden free to power up in any state.
- Clock tree buffers. The tree builder takes LVT buffers in place of SLVT.
  An LVT BUFx12 draws about a fifth less internal power than an SLVT one at
  the same load, and the tree grows by 21 ps against trial E1, within the
  copy's 270 ps (trial E3, 0.34 mW less). Against 1.4, whose constant
  registers the tree also drove, the copy's latest register is 10.6 ps
  later.
- Quiet read registers (RTL). The four banks' read registers (256 bits)
  and the skid buffer's read word (64 bits) load the SRAM output on every
  cycle, although it is only used three cycles after a read. They now load
  only in the cycle that a read returns (``lowpower/rtl.patch``), so
  synthesis gates their clocks (trial E8, 0.18 mW less). The word is used
  in the cycle after it loads, for reads of one bank or of different
  banks back to back, and a core reset in mid-read clears the read stages
  before a stale word is pushed. ``make lp-equiv-units`` proves both
  modules equal to 1.3's at their ports from reset (run r29), the skid
  buffer with its clock gate held open. The whole block has no proof
  against 1.3's tree (``make lp-equiv-grade``, run r26), and the benches
  cover the rest.
- Scan chain ends. With other registers in the chains, the stitcher ended
  chains on registers that load unreset words after reset, and the bench's
  four-state run on the netlist then saw ``n_scan_out`` unknown. The
  revision's settings keep chain ends off them.

Ruled out, each by a trial of run r25:

- Power recovery on paths with slack after the tree: 0.02 mW (E2).
- RVT clock buffers: 279 ps of insertion, over 270 ps, and more power than
  LVT because the tree needs more of them (E5).
- Clock gates held at ICGx1: the tree builder then adds buffers behind the
  gates, +3.3 mW in the clock group (E4).
- A slower slew aim at the leaves (55 ps): 0.31 mW less in the tree, but
  0.29 mW more in registers and logic (E7).
- Synthesis with a power weight and the workload's activity: it turns 947
  register bits into constants that no reset sets, and the stitcher then
  finds no chain end with a known value in reset (E6).
- A clock gate on the SRAMs: the views charge every clock edge, and the
  five 256x64 banks are not enabled in the window, so gates on their clocks
  would take up to 15 mW off the copy. They save nothing in the cells,
  which bind on their own (design review P1), and each gate would move an
  SRAM's clock and its input hold at FF on a typical-only view (P8). The
  copy meets its goal without them, so they are left out.

What it costs
^^^^^^^^^^^^^

=========================================  ===============  ===============
figure                                     1.4 (r22)        revision (r26)
=========================================  ===============  ===============
registers                                  10,435           8,952
cells, routed                              47,412           43,026
synthesized cells and macros, um2          10,637.1         9,938.5
setup at SS, sign-off                      +41.4 ps         +31.9 ps
hold at FF, sign-off                       +13.3 ps         +12.0 ps
copy's insertion / skew, 270 / 60 ps       230.0 / 50.5 ps  240.5 / 57.5 ps
column's insertion / skew, 350 / 80 ps     295.3 / 58.8 ps  305.7 / 65.6 ps
column's mean register arrival, SS         265.3 ps         273.6 ps
placed cells over free rows after repair   71.5%            64.0%
global route overflow, first routes        1,814 tracks     3,036 tracks
global route overflow, final               0                0
static drop, copy (1.2%)                   0.48 / 0.54%     0.50%
static drop, column (1.8%)                 1.05 / 1.09%     1.02%
SLVT share                                 4.22%            3.69%
=========================================  ===============  ===============

The copy's skew is the thinnest of these: 57.5 ps against the plan's
60 ps, with the latest register behind one of the read registers' new
gates (``u_input_buffer.bank_read[1][39]``, 240.5 ps) and the earliest a
spare register (183.0 ps). The router's first routes overflow more than
in 1.4, against bank 1's west edge (x = 59.3 um) and south of the store,
and its passes clear them (``make lp-congestion-map``). One layout of the
same means measured 0.30 mW less in cells than trial E8, almost all in
the tree, so about 0.3 mW of the margin is layout spread, not a means.
The budget keeps 0.28 mW for it. The column's virtual clocks take the
revision's own mean arrivals (273.6, 209.0 and 173.2 ps for ``clk`` and
173.5, 136.7 and 116.9 ps for ``pclk`` at SS, TT and FF,
``constraints/txpc_column_compact_lp_*.sdc``), and a chip that balances the
column against the front end sees the copies' registers 8.3 ps later at SS.
