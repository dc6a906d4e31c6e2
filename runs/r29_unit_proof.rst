Run r29: the revision's two changed modules proved against release 1.3
======================================================================

Release 1.5 changes two modules of release 1.3's tree
(``lowpower/rtl.patch``): the input buffer's bank read registers and the
skid buffer's read word load only in the cycle that a read returns. The
whole-block proof against 1.3's tree ended with no answer three times
(r26), so we proved the two modules on their own. ``make lp-equiv-units``
(commit 9825e4e, development build, 4 threads on four pinned cores beside
the release run r28) first shows that the two trees differ in these two
files alone, then synthesizes each patched module with its registers kept
by name, proves that netlist equal to the patched RTL, and proves it equal
to 1.3's RTL at the module's ports, from a reset held four ``clk`` ticks,
with registers free and the SRAMs compared at their pins.

========================================  ==========================  ======
proof                                     verdict                     time
========================================  ==========================  ======
trees differ only in the two modules      PASS
input buffer, netlist against patched     equal (exit 0)              2 s
input buffer, netlist against 1.3         equal (exit 0)              31 s
skid buffer, netlist against patched      equal (exit 0)              1 s
skid buffer, netlist against 1.3          equal (exit 0)              17 s
spoiled input buffer against 1.3          different (exit 1)          3 s
spoiled skid buffer against 1.3           different (exit 1)          2 s
========================================  ==========================  ======

The skid buffer is proved through a wrapper with its clock gate
(``lowpower/proof/txpc_output_buffer_gated.sv``) and ``skid_enable`` held
at 1, which the pass line names. Three tries without that constant ended
with no answer (exit 2):

- both clocks ``clk`` and ``gclk`` free, 306 s;
- one clock behind the gate with its enable free, 776 s;
- the same with unset registers coupled, 776 s.

With the gate free, a read can wait any number of cycles for the edge at
which its word is used, so no bounded number of ticks relates the read
word of the two designs, and the search found no relation for the 64 bits
of ``read_word``. With the gate held open the word is used at the next
edge after it loads, and the proof closes in 17 s.

Before the registers were kept by name, the default synthesis merged
``skid_ready`` into ``occupancy[9]``, and the skid buffer's netlist
could not be proved even against its own RTL (exit 2 after 391 s).

The spoiled run (``make lp-equiv-units-spoiled``) loads both read
registers one stage early (``lowpower/cases/read_enable_early.sed``).
Both proofs against the spoiled tree's own RTL pass and both against 1.3
fail, at ``win_data[163]`` and ``out_data[28]``. The check of the trees
was seen to fail once on a copy of the patched tree with one more changed
file (``rtl/txpc_fir.sv``); that case is not a make target.

Whether the block's gate can close while a skid read is in flight is
checked by simulation, not proved. ``make lp-skid-reads`` (commit 859a3b4) runs every run
of the design file on the patched RTL with a wrapper of the locked bench
(``lowpower/proof/txpc_skid_read_tb.sv``) that fails at any ``clk`` edge
which the skid gate holds while a read stage is set. All 12 runs passed;
four of them read the skid SRAM (wrap 6,220 edges with a read in flight,
stalls 2,979, random 10,211, output_stall 291), and the workload run
reads it at no edge. The spoiled run drops the occupancy from the skid
buffer's busy flag (``lowpower/cases/skid_busy_short.sed``), and the
check then fails on "skid gate held clk edge 5320 with a read in flight".

Not covered: scan mode (no scan at RTL), a skid read with the gate closed
outside the bench's runs, behaviour without a reset, glitches and
crossings. The netlists of the block are proved against the revision's
own RTL by ``make lp-equiv``.
