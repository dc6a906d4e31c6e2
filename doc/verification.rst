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
``samples N``               transfer the next ``N`` (decimal) samples of ``in.hex``
``idle N``                  ``N`` (decimal) cycles with ``in_valid`` low
``drain``                   wait until every expected output so far has arrived
``core_reset N``            hold ``s_rst_n`` low for ``N`` (decimal) cycles, in mid-traffic;
                            the expected outputs of the segment are dropped from the
                            first one not yet received, and the next segment begins
``apb_reset N``             hold ``s_presetn`` low for ``N`` (decimal) ``pclk`` cycles
==========================  ==============================================================

``in.hex`` holds one 32-bit input sample a line. ``out.hex`` holds the
expected outputs in order, one a line, as ``DATA W`` with the window position
``W`` in decimal (the index of the newest sample in the output's window); a
line ``seg`` starts the next segment after a core reset. The bench compares
data in order, whatever the stalls and gaps, and uses ``W`` for latency.

The bench adds random ``in_valid`` gaps and ``out_ready`` stalls from its
plusargs; they never change the expected data.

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
core_reset         core reset alone in mid-traffic, commits at every   R3, R5, case 3
                   cycle offset, access right after reset, doubled
                   strobe
apb_reset          APB reset alone in mid-traffic and in commits       R3
latency            bursts with gaps and odd lengths                    R8, case 4
wrap               more than 2,048 samples with long output stalls     R11
stalls             single-cycle ``out_ready`` stalls                   R12
registers          register map, errors, forwarding north              interface
slots              queued, replaced and lost strobes, no match, phase  case 2, R5
                   reset, saturation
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
