Sunlight-TXPC interface
=======================

This is what is seen at the ports and registers of one ``txpc`` copy and of
the ``txpc_column``. It is complete enough to write a testbench from. Numbers
in the function (formats, rounding, slips, set selection) are in
``spec.rst``.

Ports
-----

All ``clk`` ports are sampled and driven by registers in the block. APB ports
follow APB3 on ``pclk``.

=====================  ====  =====  ====  ===========================================
port                   dir   width  edge  meaning
=====================  ====  =====  ====  ===========================================
``clk``                in    1      W     core clock, 1.125 GHz
``pclk``               in    1      W     APB clock, 200 MHz, asynchronous to ``clk``
``in_data``            in    32     W     input sample ``{Q, I}``
``in_valid``           in    1      W     input sample valid
``in_ready``           out   1      W     block takes the sample at this edge
``out_data``           out   32     E     output sample ``{Q, I}``
``out_valid``          out   1      E     output sample valid
``out_ready``          in    1      E     DFE takes the sample at this edge
``s_apb_psel``         in    1      S     APB3 completer, from the copy below
``s_apb_penable``      in    1      S
``s_apb_pwrite``       in    1      S
``s_apb_paddr``        in    16     S     ``[15:14]`` hop count, ``[13:0]`` byte address
``s_apb_pwdata``       in    32     S
``s_apb_prdata``       out   32     S
``s_apb_pready``       out   1      S
``s_apb_pslverr``      out   1      S
``n_apb_*``            ...          N     the same signals as APB3 requester, directions reversed
``s_slot_strobe``      in    1      S     one-cycle slot strobe, ``clk``
``s_time_base``        in    32     S     system time base, ``clk``
``n_slot_strobe``      out   1      N     strobe registered once, to the copy above
``n_time_base``        out   32     N     time base registered once, to the copy above
``s_rst_n``            in    1      S     core reset, active low, asynchronous
``s_presetn``          in    1      S     APB reset, active low, asynchronous
``n_rst_n``            out   1      N     buffered ``s_rst_n``
``n_presetn``          out   1      N     buffered ``s_presetn``
``s_scan_en``          in    1      S     scan shift enable, clock-gate test enable
``s_scan_in``          in    9      S     scan chain inputs (eight ``clk``, one ``pclk``)
``n_scan_en``          out   1      N     buffered ``s_scan_en``
``n_scan_out``         out   9      N     scan chain outputs; 0 in the RTL
=====================  ====  =====  ====  ===========================================

Every ``s_`` pin and its ``n_`` twin share one x position, in the order of
this table, so copy k's north pins land on copy k+1's south pins.

Sample ports
~~~~~~~~~~~~

Both are valid/ready: a transfer happens at a rising ``clk`` edge where valid
and ready are both high. ``in_ready`` does not depend on ``in_valid`` and
``out_valid`` does not depend on ``out_ready``. Once ``out_valid`` is high it
stays high, with ``out_data`` unchanged, until the transfer. ``in_ready`` is
low only while the core is in reset or the input buffer and pipeline are
full. ``in_valid`` may fall and ``in_data`` may change at any edge (gaps and
bursts of any length are allowed).

When the block is empty, that is every output that needs no new sample has
been taken and no set load is in progress, and ``out_ready`` is high, the
first output whose window holds a newly transferred sample is transferred
exactly 29 ``clk`` cycles after that sample.

Slot strobe and time base
~~~~~~~~~~~~~~~~~~~~~~~~~

``s_slot_strobe`` is high for one cycle with the slot's start time on
``s_time_base``. Both are registered at the south pins in ungated flops and
forwarded north from that register, so copy k sees them k cycles after copy 0,
always together. The strobe's mark is the index of the first sample
transferred at or after the edge that registers the strobe. The first sample
of a slot must be transferred at least 16 cycles after the strobe is at the
column's south pins. A copy on its own also takes a shorter gap, down to a
sample transferred at the edge that registers the strobe. The mark is then
found the same way and the first outputs of the slot wait for the load.

A strobe from the third rising ``clk`` edge after ``s_rst_n`` falls up to
the fourth after it rises, both included, is ignored and not forwarded, so
``n_slot_strobe`` stays low. One at the first two edges after the fall is
registered and forwarded, and lost with the reset. From the fifth edge after
the rise a strobe is taken as usual, although ``in_ready`` is still low at
that edge; its mark is then the first sample transferred, at the sixth edge
at the earliest. The time base is still forwarded. In a column, a strobe that
copy 0 ignores reaches no copy.

APB
~~~

Each copy is an APB3 completer on its south edge. An access with
``paddr[15:14] = 0`` is served by the copy. Any other hop count is forwarded
north with the count decremented, as a new APB3 transfer from registers, and
the copy returns the north response south, also from registers. The copy's
own address space is ``paddr[13:0]``; ``paddr[1:0]`` is ignored and accesses
are 32 bits wide (no ``pstrb`` or ``pprot``). A column ties ``n_apb_pready``
and ``n_apb_pslverr`` of its last copy high, so an access beyond the last copy
ends at once with an error.

While the APB domain is in reset ``s_apb_pready`` is low and ``n_apb_psel``
is low. Registers in the core domain are reached through a four-phase
handshake and take about six ``pclk`` cycles of wait states. Registers in the
APB domain complete with no wait state.

Resets
~~~~~~

Each reset pin is synchronized to its own clock, so it reaches the ports a
few edges after the pin changes. This also holds for a pulse shorter than one
cycle.

- ``in_ready`` is low from the third rising ``clk`` edge after ``s_rst_n``
  falls up to the fifth rising edge after it rises, both included, so no
  sample is taken at the edge where the core takes its reset. Samples taken
  at the first two edges after the fall still belong to the stream before
  the reset and are lost with it.
- ``out_valid`` is low over the same span but from the fourth edge after the
  fall. An output taken at the third edge is the last of the old stream.
- ``s_apb_pready`` is low from the third rising ``pclk`` edge after
  ``s_presetn`` falls up to the fifth rising edge after it rises, and
  ``n_apb_psel`` from the fourth edge after the fall until the copy serves
  an access again. An access to an APB-domain register set up at the first
  edge after the release completes at the sixth.
- The reset drops an access that has not completed by the second edge
  after the fall. A requester that keeps ``psel`` has that access served
  again from the start after the release, so its core-domain command, or
  its forwarded access, is carried out twice. Every write of the register
  map leaves the same state when repeated.
- A pulse on ``s_rst_n`` shorter than one ``clk`` cycle holds the core domain
  in reset for two cycles, and the APB side sees it like a longer reset
  (``BRIDGE.CORE_RESET`` and the outcomes below).

Registers
---------

Byte addresses in the copy's space. Unmapped addresses read 0 and complete
with ``PSLVERR``; writes to them are ignored with ``PSLVERR``. A write to a
read-only register is ignored and completes with ``OKAY``.

=============  =========  ====  ===========================================================
address        name       dom   fields
=============  =========  ====  ===========================================================
0x000          ID         apb   RO ``0x54585043``
0x004          BRIDGE     apb   RO ``[0]`` CORE_RESET (synchronized core reset),
                                ``[1]`` BUSY (a handshake is in progress). BUSY
                                stays 1 until the acknowledge has fallen, up to
                                one ``pclk`` cycle after the access completes.
0x008          REVISION   apb   RO ``[15:8]`` MAJOR, ``[7:0]`` MINOR, ``[31:16]`` read 0.
                                Release 1.1 reads ``0x00000101``, release 1.2 reads
                                ``0x00000102``.
0x010          STATUS     core  sticky, write 1 to clear: ``[0]`` DELAY_JUMP, ``[1]`` NO_MATCH,
                                ``[2]`` SATURATED (the rotator's output clamped),
                                ``[3]`` STROBE_LOST, ``[4]`` OUTPUT_STALL
                                (release 1.2, reads 0 in release 1.1)
0x014          SLOT       core  RO ``[3:0]`` SET in use, ``[8]`` LOADED (a set has been
                                applied since reset), ``[16]`` PENDING (a switch is pending)
0x018          SLOT_TIME  core  RO time base latched at the last strobe
0x400-0x7FC    COEF       core  coefficient window; set ``s``, word ``k`` at
                                ``0x400 + 0x40 s + 8 k``, low half at +0, high half at +4
=============  =========  ====  ===========================================================

Bits not listed read 0. SLOT and SLOT_TIME read 0 after a core reset, so SET
reads 0 while LOADED is 0.

Core-domain registers reset with the core. The coefficient store has no
reset. ID and REVISION are constants, so they read the same value in the
first access after either reset and while the core is in reset.

STATUS
~~~~~~

Each STATUS bit is set by its event at a rising ``clk`` edge and stays set
until firmware writes 1 to it. Writing 0 leaves a bit as it is. An event at
the edge where a clear acts wins, so the bit stays set and no event is lost.
A core reset clears every bit. An APB reset alone leaves them as they are.

OUTPUT_STALL (bit 4) is set at every rising ``clk`` edge at which
``out_valid`` is high and ``out_ready`` is low, that is, at every edge where
an output waits for the DFE. ``out_ready`` low while ``out_valid`` is low
sets nothing, and neither does a stream taken at full rate. A stall at the
first three ``clk`` edges after ``s_rst_n`` falls may set the bit, but the
core reset that follows clears it, like every other STATUS event.

Bits 4:0 are read through the same command handshake. The core takes a
command from the handshake at one ``clk`` edge (the capture edge) and answers
from the state after that edge. A read therefore returns every event up to
and including the capture edge, and an event at a later edge is returned by
the next read. A write of 1 acts at the edge after the capture edge, so it
clears the events up to the capture edge, and an event at the edge where it
acts leaves the bit set.

The capture edge is counted in rising ``clk`` edges after the ``pclk`` edge
that starts the access phase, and it follows from the ratio of the clocks:

==============================  ============  ====================
core clock                      capture edge  a write of 1 acts at
==============================  ============  ====================
888.9 ps (releases 1.0 to 1.2)  8 or 9        9 or 10
800 ps (release 1.3)            9 or 10       10 or 11
==============================  ============  ====================

The access phase starts at the ``pclk`` edge at which
``PENABLE`` rises, and edge 1 is the first ``clk`` edge after it. For a copy
reached by hop, the count starts at that copy's own south pins, one ``pclk``
cycle later for each hop.

The count follows from the crossing. The APB side raises the request at the
next ``pclk`` edge, 5.625 ``clk`` periods after the access edge. The first
stage of the request synchronizer takes it at the first ``clk`` edge after
that, the second stage one edge later, and the handshake starts the command
at the next edge, the third after the request rises. Six ``clk`` edges fall
within that ``pclk`` cycle when edge 1 comes at most 0.56 ns (5 ns less five
``clk`` periods) after the access edge, which gives edge 9, and five
otherwise, which gives edge 8. At 800 ps the ``pclk`` cycle holds 6.25
``clk`` periods, so seven edges fall within it when edge 1 comes at most
0.2 ns (5 ns less six periods) after the access edge, which gives edge 10,
and six otherwise, which gives edge 9. Where a ``clk`` edge falls close to the
request's rise, the first stage may take it at that edge or at the next,
which still gives one of the two counts. The handshake is always idle by
then, because the acknowledge of the previous access has fallen before a new
access phase can start. The clock trees only move the phase at which the
count changes. In the block ``pclk`` reaches its registers about 95 ps before
``clk`` at SS (mean arrivals 106.8 and 202.2 ps in the integration-figures
of run r11, on trees that release 1.2 keeps).

The block bench measures both boundaries for OUTPUT_STALL at one phase of
each kind and finds reads taken at edges 8 and 9 (run
``test=output_stall`` of the patched bench, as sign-off's bench check runs
it, and ``make eco-stall-sweep``). At 800 ps the same run takes
``+period_ns=0.8 +capture_edge=9`` and must find edges 9 and 10 (``make
grade-eco-stall-sweep``).

Coefficient window
~~~~~~~~~~~~~~~~~~

A write to a low half is held in an APB-side staging register and completes
at once, also while the core is in reset. There is one staging register for
the whole window, and an APB reset leaves it as it is. A write to a high half
commits the 64-bit word ``{PWDATA, staging}`` to the store through the
handshake and completes when the core acknowledges it. Firmware writes the
low half first.
A read of either half reads the word from the store.

Word ``k`` of a set, low half first:

====  ==============================  ==============================
word  low half [31:0]                 high half [63:32]
====  ==============================  ==============================
0     delay order 0, common           delay order 0, UE-specific
1     delay order 1, common           delay order 1, UE-specific
2     delay order 2, common           delay order 2, UE-specific
3     delay order 3, common           delay order 3, UE-specific
4     frequency order 0, common       frequency order 0, UE-specific
5     frequency order 1, common       frequency order 1, UE-specific
6     frequency order 2, common       frequency order 2, UE-specific
7     start time                      control: ``[0]`` ENABLE, ``[1]`` PHASE_RESET
====  ==============================  ==============================

A commit of word 7 also writes the set's start time and ENABLE into the
shadow used for the match.

Outcomes where requests meet
----------------------------

===========================================  ================================================
case                                         outcome
===========================================  ================================================
commit against a slot load on the store      The store takes one access a cycle. The load
                                             goes first; the commit waits. A commit to the
                                             set being loaded that lands before the loader
                                             reads that word is seen by the load, else not.
                                             The order of the two is otherwise free.
bank write against bank read (input buffer)  The write goes first, the read retries next
                                             cycle. Not visible at the ports.
read and write of the skid SRAM              The write goes first. Not visible at the ports.
strobes closer than a load                   A strobe with the same mark replaces the
                                             pending one; one with a new mark is queued;
                                             a third with yet another mark is dropped and
                                             sets STROBE_LOST.
strobe with no matching enabled set          The current set goes on; NO_MATCH is set.
                                             A pending or queued switch stays as it is.
strobe against a commit of word 7            The shadow is compared once, at the second
                                             ``clk`` edge after the south register takes
                                             the strobe. A commit that acts before that
                                             edge is seen, one at or after it is not. A
                                             queued strobe keeps the set chosen then, and
                                             its words are read when its load runs.
STATUS event at the edge where a clear of    The event wins and the bit stays set.
its bit acts
a slip with the window empty                 The output waits for the samples it needs.
input buffer full                            ``in_ready`` falls; nothing is lost.
output stalled long                          The skid buffer fills, then the timing control
                                             stops, then the input buffer fills.
APB access beyond the last copy              Completes with PSLVERR from the column's tie.
core-domain access while the core is in      Completes at once with PSLVERR; writes are not
reset                                        applied and a read returns 0. A commit
                                             acknowledged with OKAY is always in the store.
core reset during a core-domain access       The access ends with PSLVERR and a read
                                             returns 0, unless the core answered it before
                                             the reset. Then it ends with OKAY and a read
                                             returns the register's value. A commit that
                                             ends with PSLVERR may or may not have been
                                             applied. The access never hangs.
APB reset during a commit                    The commit is applied whole or not at all,
                                             and may be applied again with the same word
                                             when the requester keeps the access.
two hops in flight                           Not possible: a copy serves or forwards one
                                             access at a time, as APB3 does.
===========================================  ================================================

Column
------

``txpc_column`` stacks four copies. Its ports are ``in0_data`` to
``in3_ready`` and ``out0_data`` to ``out3_ready`` (one stream each), the
``s_*`` ports of copy 0 (APB, strobe, time base, resets, scan) and
``n_scan_out[8:0]`` of copy 3. Copy k is reached with hop count k.
