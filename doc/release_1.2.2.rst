Release 1.2.2
=============

Release 1.2.2 of ``txpc`` is commit 3edc65f. It is release 1.2.1's
combination, release 1.2's block in release 1.1's column, with the column
signed off as the unchanged level that it is, and it gathers the hand-off
that 1.2.1 could not. The release run r17 made ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of 3edc65f with an empty
build folder and ended "40 passed, 0 failed" (``runs/r17_release.rst``): SIGNOFF PASS on
the changed block ``txpc_eco`` and on the column ``txpc_column_kept``, with
nothing pending and the lock compared, every own check passed, and ``make
eco-handoff`` gathered the hand-off. Later commits add only records,
documents and tool notes.

Why the release exists
----------------------

Release 1.2.1 (commit 2c14825, run r16) left the column at SIGNOFF FAIL.
Its configuration asked for a ``[frozen]`` check whose start was release
1.1's column DEF, and the column's final DEF is that same file, so
sign-off refused the check ("frozen.start is the final layout itself") and
gave no figure to the five zero-change goals. The column's notes then took
the refusal for a fault of the command and listed three ``tool:`` rows in
``signoff/pending``, which ``--release`` fails. That reading was wrong.
A frozen frame judges a change against its start, and the column has no
change: its netlist, DEF and parasitics are release 1.1's column byte for
byte. The change lies in the block, whose own configuration
``signoff/txpc_eco.toml`` carries the frozen frame and the zero-change
goals, and passed them in r16 and r17. Sign-off refused a check that does
not apply to an unchanged level, as it is meant to; the error was asking
for it.

What differs from release 1.2.1
-------------------------------

Only how the column is signed off. The block's files and the column's files
are unchanged (sums below), and so are the RTL, bench, model, cases and
flow.

- ``signoff/txpc_column_kept.toml`` has no ``[frozen]`` table and none of
  its five goals (cells added, removed, resized and moved, nets rerouted).
  A comment says why: the column is not changed, so it has no frozen frame,
  and ``make eco-column-start`` holds it to release 1.1's column before its
  sign-off. Every other table of the configuration is as in 1.2.1.
- ``signoff/pending`` is empty; the three ``tool:`` rows of 1.2.1 are
  withdrawn.
- ``eco/column_start.sha256`` holds the column's ``final.spef`` beside
  ``final.v`` and ``final.def``. ``make eco-column-start`` checks the three
  sums on the column as rebuilt from 1.1's files and on the copies in
  ``build/txpc_column_kept`` that sign-off reads, so a stale copy cannot
  pass.
- ``make signoff`` runs ``eco-column-start`` as the gate of the column's
  sign-off (``SIGNOFF_GATES`` in ``scripts/signoff.sh``) and stops before
  that sign-off when any sum differs. ``make eco-signoff-gate-spoiled``
  gives the gate spoiled sums and must see the run stop with no sign-off
  of the column, and ``make eco-column-start-spoiled`` still fails on 1.1's
  DEF with one comment line added. Both spoiled targets now run among
  ``make signoff``'s own checks.

Sums of the unchanged files
---------------------------

The column, as a rebuild of release 1.1 gives it and as copied into
``build/txpc_column_kept`` (``eco/column_start.sha256``; the same in r12,
r14, r15, r16 and r17):

=================================  ================================================================
file of the column                 SHA-256
=================================  ================================================================
``final.v``                        87116a411a40ffe63260ba4dd74d304adaa3e3330d6cd984398610a79a75cf32
``final.def``                      f0089ca5d429099f103e781e8b0982a450cedc60cf1ccb3d4546ddd3b3b0f935
``final.spef``                     51f5757c631ff713fa6dbe433f69e35a0bc0b23821145e1a4cf63c08c5c1d232
=================================  ================================================================

The block's files are release 1.2's: see the hand-off below.

Sign-off
--------

Both release runs of r17 passed, with the lock compared and nothing in
``signoff/pending``::

    SIGNOFF PASS txpc_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS txpc_column_kept: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The block's run passed ``frozen`` 17 of 17 and ``goals`` 16 of 16, with 0
cells added, removed, resized and moved against release 1.1. The column's
run found ``frozen`` and ``goals`` not applicable, since its configuration
freezes nothing, and ``levels`` found the block's passing run. The gate
passed just before it, and every own check passed, the two spoiled runs of
the column's start included.

The figures are those of release 1.2.1, which r17 gave again (sign-off
unless an own check is named):

=====================================  ==============  ============================================
target (specification)                 limit           release 1.2.2 (r17)
=====================================  ==============  ============================================
setup at SS, block                     0 ps            +49.0 ps
hold at FF, block                      0 ps            +7.3 ps
setup at SS, column                    0 ps            +69.9 ps
hold at FF, column                     0 ps            +39.5 ps
flat timing, setup at SS / hold at FF  no violations   +43.6 / +10.6 ps (``eco-flat-timing``)
clock, column: insertion / skew        350 / 80 ps     294.9 / 57.3 ps (``eco-check-column-clock``)
static IR drop, block / column         1.0% / 2.0%     0.68% / 0.91%
idle against full-load cell power      15%             3.12% (``eco-check-power``)
Liberty views against flat timing      10 ps           0.85 ps (``eco-check-views``)
mutants, block: all / control          85% / 70%       28 of 30 / 18 of 20
mutants, column: all / control         85% / 70%       28 of 30 / 20 of 20
=====================================  ==============  ============================================


Hand-off
--------

``make eco-handoff`` gathered these files in ``build/txpc_eco/handoff``
in run r17, with their sums in ``SHA256SUMS`` beside them. This is the
hand-off that a chip keeping release 1.1's column takes
(``doc/integration.rst``). The netlist, SPEF, Liberty, SDCs and spare list
have the sums of release 1.2's hand-off (``doc/release_1.2.rst``), and the
LEF and pin-order file those of release 1.1. The GDS carries the date of
its writing in its header, so its sum differs from 1.2's; ``strmcmp`` found
the two layouts equal. The sign-off reports and the own checks' results
carry run times, so their sums change from run to run.

========================================  ================================================================
file                                      SHA-256 (r17)
========================================  ================================================================
``final.gds``                             2924eded4a81fdb7eaf957f8ca160d2ddfa1346e396b916425f9c1ee20aef4d5
``final.spef``                            cd3289b2dda5e5d170dc67e6def57fe546855b9c31e5b5bb96ada13a0b987cd0
``final.v``                               1ebc3601097c3a4864e988fb25689ff69c7dbb538b723077ee460c0f1e86f677
``signoff/own_checks.txt``                8eed1a294aaa8bdfc8c67e0d65ac250fcfd4b7d035f7b694a7317edbf443892e
``signoff/txpc_column_kept_report.json``  634c53bdfe06168b065c466c48d5b1fb186aaf7ba3f1523c83b1491ff9f17437
``signoff/txpc_column_kept_summary.txt``  366031c47b65ad29274de4a8a85b7b617a77363d1e9d5a6c85a2469922559b6e
``signoff/txpc_eco_report.json``          b09fff8ee7d013fec4bfbbf196795ec533cd1bd8478162f6c5077a681e9501eb
``signoff/txpc_eco_summary.txt``          58ecfd1c8a22134e8c5b8df4c56c0c78a2f3577f597f398132a13a6fb6f37f1d
``txpc.lef``                              8b391baa8017940aefabcaab5e08f3f42c210a67e372175d24b3fce876c8c889
``txpc_FF.lib``                           64638749d87120a85996c23b9a6e6147de954bd7aaaeeafc3803d27ea5888377
``txpc_SS.lib``                           089c2aba20730f8a62a9e0bd60418624266d2237567abc11ecfa43c8813bc772
``txpc_TT.lib``                           f96227ab40289b476dbe2c5283bb6f8f851d7c0dceeea855b735d4e97a59a9c8
``txpc_func_FF.sdc``                      a08ab0a07714ccd3aea9e63fc43bcd3f4b57e18179dfc5f57293fe0b1dcbfd9b
``txpc_func_SS.sdc``                      b90eac18e70c5ab16a44bbe722a12a2cf936597f855e97884deb69f96f2ccc43
``txpc_func_TT.sdc``                      218bec5738c2bfb1ace6d141d7bb14b9ba93c0f6c607b569f53b723369dfcb97
``txpc_pins.csv``                         7881dba7f705b5dbf663445fa4f6bfc8cbbc4b70c2f906bcbe47c4ec5d1b3209
``txpc_shift_FF.sdc``                     4c8896af51d1d6957d4178fafbe43e49b71b92b3eae1cfe42cadbd44c3ba2795
``txpc_shift_SS.sdc``                     ed88b2b56ab55be8e298a65fb4a102ada9db7327a3a7c90fcad5af877ddbe477
``txpc_shift_TT.sdc``                     186dd0d3252899fbba0c57cc90e4cd01ac74e746c7c66f3f3804b58060643669
``txpc_spares.csv``                       c3c31ef5031a4f877b917fa994c1b31e44df6844f9e81835ea4a697e3bb12d86
========================================  ================================================================


How to build releases 1.0, 1.1, 1.2 and 1.2.1
---------------------------------------------

- Release 1.1 builds from its own files in this commit: ``make layout``
  and ``make column-layout`` rebuild it, ``make eco-start`` holds its
  block's netlist to the sum in ``doc/release_1.1.rst``, and ``make
  eco-column-start`` its column to the sums above. Its own sign-off is
  ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
  87291c6 (run r12).
- Release 1.2's block is ``make eco`` on 1.1's block in this commit, and
  its files equal 1.2's (hand-off above). Release 1.2's own sign-off, with
  its column built again by 1.1's column flow, is the same target in a
  clean checkout of commit 6ce1ef5 (run r14).
- Release 1.2.1 is commit 2c14825; ``make eco-column-kept`` in this commit
  builds the same column files, and its own run is r16, whose column was
  not signed off.
- Release 1.0 is commit 6775900 (``doc/release_1.0.rst``, run r10).

None of these older release runs was repeated for 1.2.2.

What was not checked
--------------------

The open points of release 1.2.1 remain, but for its first one (the column
not signed off), which this release closes:

- The capture edge of a STATUS read was measured in RTL simulation only.
  The layout's clock trees move the phase at which the count changes and
  were not simulated, and the column's runs do not probe the per-hop offset
  at the ends of the spread.
- The first STATUS read after a core reset still ends with PSLVERR and is
  not judged; the read once BRIDGE shows the release is.
- The new register is not in a scan chain. Scan can clear it but not set
  it, and a core reset is needed after scan test (``doc/verification.rst``).
- The SRAMs have typical-only timing views, used at every corner with a 10%
  derate, so every path into or out of them and their power are estimates.
  The GDS holds them as empty cells, so DRC and LVS inside them were not
  run.
- The kit's DRC deck reads a sample of windows (40 of 200 in the block, 185
  of 924 in the column).
- Current density and electromigration are not judged; the kit gives no
  limits.
- The spare list of 1.2 leaves the used cells out; the reach of the
  remaining fabric is reported (41.77 um for BUFx2 at worst) and not held
  to 20 um.
- Four mutants survive the block's sign-off benches and two the column's;
  the clock-gate bench catches five and the rotator's is proved
  equivalent (``doc/verification.rst``).
- The hand-off SDC gives output ports up to 29.1 ps less slack than the
  project's constraints at SS (``n_scan_out[3]``), as in 1.2.
- The column clock trunk takes 77 ps against the plan's 55 ps share; the
  specification's 350 ps insertion and 80 ps skew are met.
- The gate of the column's sign-off compares sums of the netlist, DEF and
  parasitics; the column's GDS is merged again from that DEF and the
  block's GDS of 1.2, and its sum is not held, since the GDS carries the
  date of its writing.
- No locked limit that misstates the requirements was found, and nothing
  stands in ``signoff/pending``.
