r11: the release 1.1 layout
===========================

Release 1.1 brings five changes into one layout revision with the same
outline, pins and pin order: the REVISION register (the only RTL change
since the freeze), no inferred clock gates on port and APB registers, a
spare-cell fabric, a scan-enable network with one port buffer, and every
shape inside the outline. Each was built and checked on its own first, on
the release 1.0 database, then merged and laid out together in the main
build. The runs below decided the final settings. Timing is the sign-off
command's (``--only timing`` unless a whole run is named), or flat timing
with sign-off's delay model where it says so.

Steps
-----

==========================================  ===========  ==========  ===================================
layout                                      setup SS     hold FF     outcome
==========================================  ===========  ==========  ===================================
release 1.0 (r10)                           +25.9 ps     +8.3 ps     reference
port and APB registers ungated (synthesis)  n/a          n/a         +14.4 ps in the layout timer
REVISION, spares, scan enable, shapes       +20.6 ps     +9.3 ps     whole block run: SIGNOFF PASS;
inside the outline, merged                                           every own check passed
spare registers on pclk (review V3)         +19.8 ps     +9.1 ps     flat timing +16.2 ps on a CORDIC
                                                                     stage adder
repairs keep 15 ps of setup                 +44.3 ps     +8.2 ps     electrical failed: port_buffers,
                                                                     s_rst_n without its input buffer
port nets held                              +39.2 ps     +5.6 ps     worst hold: s_scan_in[4], a port
                                                                     path
hold repair aims for 15 ps (r11)            +49.0 ps     +7.4 ps     whole block run with --record:
                                                                     SIGNOFF PASS
==========================================  ===========  ==========  ===================================

Diagnoses
---------

- The first merged layout's worst setup figure was the reset feedthrough,
  ``s_rst_n`` to ``n_rst_n`` against its 150 ps bound (129.4 ps, four
  buffers); the worst ``clk`` path had +33.0 ps.
- With the spare registers of four groups moved to ``pclk``, the whole
  layout after the spare stage changed, and the worst path became a
  CORDIC stage adder (``g_stage[3]`` to ``g_stage[4]``, about 700 ps of
  logic) at +16.2 ps in flat timing, where the launching register's clock
  came 37 ps after the capturing one's. The repairs after the tree stopped
  at zero slack in the layout timer. With ``-setup_margin 15`` they took
  the same path to +38.2 ps.
- Setup repair with that margin took away the input buffer of ``s_rst_n``
  to speed up the feedthrough, and the synchronizer's flops then met the
  port directly. The net between each signal port and its buffer is now
  dont_touch after ``buffer_ports``; the feedthrough takes 70.3 ps at SS
  (integration-figures), against 112.1 ps in release 1.0.
- The worst hold paths at FF are input-port paths (``s_scan_in[4]``,
  ``in_data[24]``), which sign-off reads about 4.5 ps below the layout
  timer. The hold repairs now aim for 15 ps (321 more hold buffers); hold
  at FF came out at +7.4 ps, 0.9 ps below release 1.0.

Figures of r11
--------------

The block's whole run ``signoff run signoff/txpc.toml -j 8 --record`` ended
``SIGNOFF PASS txpc: 29 passed`` and wrote ``runs/signoff.csv``:

======================================  =====================================
figure                                  r11
======================================  =====================================
setup at SS / hold at FF                +49.0 / +7.4 ps (sign-off)
drop VDD / VSS                          0.68% / 0.64% (sign-off)
power on the workload                   59.6 mW (sign-off)
cells after synthesis                   42,868 (42,795 without buffers and
                                        ties, sign-off size)
placed cells                            48,016, of which 480 spare cells
                                        and 16 spare REVISION ties; 47,520
                                        without them (layout)
lines, branches, mutants                100%, 100%, 28 of 30 and 18 of 20
                                        (sign-off)
clock insertion / skew                  226.4 / 48.6 ps (check-clock)
idle against full-load cell power       3.12% (check-power)
flat timing, block alone and copies     +45.0 ps setup at SS, +10.6 ps hold
                                        at FF, every copy equal
                                        (flat-timing)
scan-enable transition, worst           104.3 ps at SS (integration-figures)
======================================  =====================================

The column's whole run ``signoff run signoff/txpc_column.toml -j 8
--record`` ended ``SIGNOFF FAIL txpc_column``: 27 checks passed, and
coverage stopped with an error. The simulator's coverage build could not
compile the new column bench, because a ``fork ... join`` inside the
column-check task left a synchronization variable undeclared in the
generated code (``__Vfork_5__sync``). The mid-burst strobe now comes from a
process started with ``join_none``, and the task waits for its request
itself; ``--only coverage,bench`` then passed (5 of 5 and 14 of 14). The
column's figures went into ``runs/signoff.csv``; the release run r12 runs the
column again in full.

Every own check of ``make signoff`` passed on this layout. Of the spoiled
variants (``make -k checks-spoiled`` and ``checks-column-spoiled``), every
one failed as it must but ``check-clock-spoiled``: its case moved the first
leaf buffer it found, which on this layout already lay near the corner it
was moved to, and the check passed it (skew 55.3 ps). The case now moves the
leaf buffer farthest from that corner, and the check fails it (891.9 ps of
insertion, 684.9 ps of skew); the other variants were run again with it and
all failed.
``make ci`` in a fresh clone of a8b2c51 with an empty HOME ended
``7 passed, 0 failed``.
