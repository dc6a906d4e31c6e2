Release 1.2.1
=============

Release 1.2.1 of ``txpc`` is commit 2c14825. Its block is that of release
1.2 (commit 6ce1ef5), byte for byte in netlist, parasitics, DEF and views,
and its column is that of release 1.1 (commit 87291c6), with no stage of
the column run again. It exists because a chip that carries 1.1's column
keeps that layout: in the column of 1.2, built again by 1.1's column flow,
the four ``out_k_ready`` input buffers were one size larger than in 1.1, so
that column would have needed new base layers, and 1.1's column with 1.2's
block had not been signed off. Release 1.2.1 judges that combination,
closes the two open review points of 1.2 (W4, W9) by tests that can fail,
and corrects two records.

**The column of 1.2.1 is not signed off.** The release run r16 made ``make
signoff SIGNOFF_FLAGS=--release`` in a clean checkout of 2c14825 and ended
"35 passed, 2 failed" (``runs/r16_release.rst``). The changed block gave
SIGNOFF PASS. The column passed 29 checks, and failed only on its
``[frozen]`` check and the goals that read it, which sign-off stops because
the column is 1.1's byte for byte (below). Those items stand in
``signoff/pending`` with ``tool:`` reasons, and ``--release`` fails any open
item. Without SIGNOFF PASS at both levels, ``make eco-handoff`` gathers no
hand-off, so the hand-off of release 1.2 (``doc/release_1.2.rst``) remains
the last signed-off one. The block's files that a chip takes are the same
bytes in both. The column and the tests were worked out in run r15
(``runs/r15_kept_column.rst``). Later commits add only records and
documents.

Reading corrected in release 1.2.2
----------------------------------

The record below is kept as it was written, but its reading of the
column's refusal was wrong. Sign-off refused the column's ``[frozen]``
check as it is meant to: a frozen frame judges a change against its start,
and the column of this release has no change. It is release 1.1's column
byte for byte, and the change lies in the block, whose configuration
``signoff/txpc_eco.toml`` carries the frozen frame and the zero-change
goals and passed them. Asking for a frozen frame at the column level was
the error, and the three ``tool:`` rows in ``signoff/pending`` that
followed from it did not describe a fault of the command. Release 1.2.2
withdraws them, removes the ``[frozen]`` table and its goals from
``signoff/txpc_column_kept.toml``, holds the column's netlist, DEF and
parasitics to 1.1's sums before its sign-off, and signs the column off as
the unchanged level that it is (``doc/release_1.2.2.rst``). Nothing else of
1.2.1 is in question: its block, column files, tests and records stand.

What differs from release 1.2
-----------------------------

- **The column.** The column of the release is 1.1's column as its own
  flow rebuilds it from 1.1's files, copied into ``build/txpc_column_kept``
  (``make eco-column-kept``). Before the copy, ``make eco-column-start``
  holds its netlist and DEF to the SHA-256 sums below. The copies inside it
  take the GDS, netlist, SPEF and Liberty of 1.2, and the LEF and
  pin-order file of 1.1, which those of 1.2 equal byte for byte. Only the
  column's GDS is written again, by merging the same DEF with the block's
  GDS of 1.2. The sign-off configuration is ``signoff/txpc_column_kept.toml``,
  which replaces ``signoff/txpc_column_eco.toml`` and includes the same
  ``signoff/txpc_column.limits.toml``.
- **The tests.** The interface places the capture edge of a STATUS read at
  the eighth or ninth ``clk`` edge after the ``pclk`` edge that starts the
  access phase, with a write of 1 acting one edge later (review W4). The
  stall sweep of ``output_stall`` measures it at two phases, finds edges 8
  and 9, and fails when the expected edge is moved by one (``make
  eco-stall-sweep-spoiled``). The bench monitor accepts either value of bit
  4 only for a stall at edge 9 of a read or of the last clear, and fails on
  a block that takes commands one edge late (``make
  eco-stall-monitor-spoiled``), which the bench of release 1.2 passed. After
  power-on and after every core reset that a case makes, STATUS is read as
  soon as BRIDGE shows the release, with ``out_ready`` held low, and bit 4
  must read 0 in a judged access (review W9). Only the bench patch
  ``eco/tb.patch`` changed; the RTL, model and cases of 1.2 are unchanged.
- **The records.** The hand-off SDC credit of 1.1 was quoted as 14.1 ps,
  which is release 1.0's figure. On 1.1 it is 16.5 ps at SS
  (``doc/release_1.1.rst`` corrected, ``doc/constraints.rst``). The 29.1 ps
  of 1.2 comes from the reference register of the project's own
  constraints, which now sits on the leaf buffer of the register that
  launches ``n_scan_out[3]``; the hand-off slack is 1.1's. The design
  reviews are described as reviews by reading, made apart from the work
  (``doc/design_review.rst``).

The block was not changed, because no check of 1.1's column failed with
1.2's block, so REVISION still reads ``0x0102``.

Start of the column
-------------------

``eco/column_start.sha256`` holds the sums of 1.1's column as a rebuild of
release 1.1 gives it. The release run of 1.1 (r12, commit 87291c6), the
release run of 1.2 (r14, commit 6ce1ef5), the development run r15 and the
release run r16 each rebuilt 1.1's column with these sums, and in r16
``eco-column-start`` passed before the copy.

=================================  ================================================================
file of ``build/txpc_column``      SHA-256
=================================  ================================================================
``final.v``                        87116a411a40ffe63260ba4dd74d304adaa3e3330d6cd984398610a79a75cf32
``final.def``                      f0089ca5d429099f103e781e8b0982a450cedc60cf1ccb3d4546ddd3b3b0f935
=================================  ================================================================

Frozen frame
------------

``signoff/txpc_column_kept.toml`` has ``[frozen]`` with start 1.1's column
DEF, keep ports, netlist, placement, base layers, clock tree, pins, pin
order and outline, and every layer of the column's own wiring, M1 to M9 with
V1 to V8. Its goals hold cells added, removed, resized and moved and nets
rerouted at 0. Sign-off stops the check before it compares anything:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The column of this release is 1.1's column byte for byte, so its DEF is
the start itself, and sign-off refuses to compare a layout with itself. It
then gives no ``[frozen]`` figure, and the five goals fail with it. The
three items stand in ``signoff/pending`` with reasons that start with
``tool:``, so the column's sign-off is SIGNOFF OPEN, and FAIL with
``--release``. ``make eco-column-start`` stands in. It holds the column's
netlist and DEF to 1.1's by SHA-256, which leaves no cell added, removed,
resized or moved and no net rerouted, and ``make eco-column-start-spoiled``
shows it failing on 1.1's DEF with one comment line added. (Release 1.2.2
reads this differently: the refusal is right for an unchanged level, so
there is no frozen check to stand in for, and the rows are withdrawn; see
above.)

In r15 a scratch configuration outside the repository took such a DEF, 1.1's
with one comment line added, as the final layout, to see what the check
reads. It passed 25 of 25 items with M1 to M9 listed, and the five goals
at 0, so the check reads the column's own DEF and not the copies' insides.
That run signs nothing off, and its DEF is not the release's.

The ``out_k_ready`` paths
-------------------------

The column drives each copy's ``out_ready`` pin from its port
``out_k_ready`` through a BUFx2 input buffer. Timed by the layout timer on
1.1's column (``make eco-column-ready``, run r15):

==============  ====================  ====================  ====================  ====================
port            setup at SS, 1.1      hold at FF, 1.1       setup at SS, 1.2      hold at FF, 1.2
                block                 block                 block                 block
==============  ====================  ====================  ====================  ====================
``out0_ready``  +111.2 ps             +50.6 ps              +102.4 ps             +48.6 ps
``out1_ready``  +111.1 ps             +50.6 ps              +102.4 ps             +48.7 ps
``out2_ready``  +111.1 ps             +50.6 ps              +102.4 ps             +48.7 ps
``out3_ready``  +111.1 ps             +50.7 ps              +102.3 ps             +48.8 ps
==============  ====================  ====================  ====================  ====================

The block's ``out_ready`` setup arc grew by about 10 ps in 1.2, and the
column of 1.2, built again, kept its buffers at BUFx4 because its repair
sizes buffers down only where timing allows. In 1.1's column the paths
keep over 100 ps of setup and 48 ps of hold.

Figures against the targets
---------------------------

The block's figures are release 1.2's (``doc/release_1.2.rst``): the block
was not changed, and its sign-off gave the same figures on the new bench
(``SIGNOFF PASS txpc_eco: 31 passed`` in r15 and r16). The column's, equal
in r15 and r16:

=====================================  ==============  ======================  ======================
target (specification)                 limit           column of 1.2 (r14)     column of 1.2.1 (r16)
=====================================  ==============  ======================  ======================
setup at SS, column                    0 ps            +69.9 ps                +69.9 ps
hold at FF, column                     0 ps            +39.5 ps                +39.5 ps
flat timing, setup at SS / hold at FF  no violations   +43.6 / +10.6 ps        +43.6 / +10.6 ps
every copy against the block alone     equal           +45.0 ps, equal         +45.0 ps, equal
clock, column: insertion / skew        350 / 80 ps     294.9 / 57.3 ps         294.9 / 57.3 ps
static IR drop, column, worst rail     2.0%            0.91%                   0.91%
mutants, column: all / control         85% / 70%       28 of 30 / 20 of 20     28 of 30 / 20 of 20
power on the workload, column          none            238.6 mW                238.6 mW
=====================================  ==============  ======================  ======================

The figures are the sign-off command's, but flat timing and the clock,
which are the own checks of those names.

Hand-off
--------

The chip takes the block's files of release 1.2, which r16 rebuilt byte
for byte: ``final.v``, ``final.spef``, ``final.def``, the Liberty, SDC and
spare list have the sums of ``doc/release_1.2.rst``, and the GDS differs
only in the date of its writing. The LEF and pin-order file are those of
release 1.1. ``make eco-handoff`` gathers them with both levels' sign-off
reports only when both levels give SIGNOFF PASS, and in r16 it refused::

   FAIL txpc_column_kept: the verdict is SIGNOFF FAIL, not SIGNOFF PASS

The column's own files in ``build/txpc_column_kept`` have 1.1's sums:
``final.v`` and ``final.def`` as above, and ``final.spef``
51f5757c631ff713fa6dbe433f69e35a0bc0b23821145e1a4cf63c08c5c1d232.

How to build releases 1.0, 1.1 and 1.2
--------------------------------------

Release 1.1 builds from its own files in this commit: ``make layout`` and
``make column-layout`` rebuild it, ``make eco-start`` holds its block's
netlist to the sum in ``doc/release_1.1.rst`` and ``make eco-column-start``
its column to the sums above. Its own sign-off is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 87291c6 (run r12).
Release 1.2 is ``make eco`` on that block in this commit, whose files equal
1.2's; its own sign-off, with its rebuilt column, is the same target in a
clean checkout of commit 6ce1ef5 (run r14). Release 1.0 is commit 6775900
(``doc/release_1.0.rst``). None of these older release runs was repeated
for 1.2.1.

What was not checked
--------------------

- The column is not signed off. Its sign-off is SIGNOFF OPEN on the three
  ``tool:`` rows of its ``[frozen]`` check, and with ``--release`` that run
  fails, so ``make eco-handoff``, which needs SIGNOFF PASS at both levels,
  gathers no hand-off. Every other check of the column passes. Release
  1.2.2 withdraws those rows, which asked a frozen frame of a level with no
  change, and signs the column off (``doc/release_1.2.2.rst``).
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
