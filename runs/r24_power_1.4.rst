Run r24: power of release 1.4 by cell kind and register activity
================================================================

Run r24 is the first step of the low-power revision. It rebuilt release
1.4's block from an empty build folder (``make compact-layout``, 1 min 19 s)
and ran only the sign-off command's power check on it::

    signoff run signoff/txpc_compact.toml --only power -j 8 --out <folder>
    PASS  power        4 of 4 items passed, 200 s
    figures: power_mw=59.389

The rebuilt ``final.v`` and ``final.spef`` have the SHA-256 sums that
``doc/release_1.4.rst`` lists, so the figures are those of release 1.4.
The run is no sign-off (``--only``), and nothing else was checked.

Sign-off's groups
-----------------

==========================  ======
figure                      mW
==========================  ======
``power_mw``                59.389
``clock_power_mw``           6.847
``sequential_power_mw``     16.578
``combinational_power_mw``   9.261
``macro_power_mw``          26.703
cells (the three above)     32.686
==========================  ======

The cells' 32.69 mW and the SRAMs' 26.70 mW are the figures that the
revision's limits start from, so that item is not pending. Leakage of
the whole block is 0.816 mW, of which the SRAM views take 0.773 mW, so a
change of threshold voltage can save at most about 0.04 mW at TT.

By cell kind
------------

Taken from the run's ``power/instances.tsv`` by summing the rows of each
cell kind (the name up to its drive strength), fillers, decaps and taps
left out.

==============  ======  ========  ========  =========
kind            cells   total mW  internal  switching
==============  ======  ========  ========  =========
SDFH (scan)     10,367  16.488    14.430    2.050
BUF              3,153   5.201     1.876    3.313
FA               5,205   2.416     1.108    1.306
INV              8,584   1.973     0.259    1.710
ICG                842   1.952     0.881    1.066
AO32             3,970   0.915     0.506    0.409
XOR2             2,523   0.871     0.552    0.319
other                    2.871
==============  ======  ========  ========  =========

Registers
---------

Of the 10,367 scan registers, 8,269 see the clock on every cycle of the
load window, 456 on part of it and 1,642 never. The first group draws
16.27 mW. A least-squares fit of each of its registers' internal power
against the transitions of its output per cycle gives 1.33 uW with no
output change and 2.75 uW more per transition, so about 11.0 mW of the
16.5 mW is the clock pin alone. This is an estimate from the fit, not a
reading of the Liberty tables.

2,046 of the registers clocked on every cycle never change in the window
(about 2.8 mW). The largest sets are the four input banks' read
registers (256 bits, 0.35 mW), the timing control's second differences
(``delay2``, ``freq1``, 144 bits, 0.20 mW) and the skid buffer's read
word (64 bits, 0.09 mW), whose gates stay open through the stream.

Clock network
-------------

The tree ends in 254 leaf buffers (BUFx12 in SLVT, 3.90 mW with their
nets). 837 gates come from synthesis and 5 from the RTL. A gate's clock
pin is 2.19 fF against a register's 0.48 fF, and synthesis splits most
enabled words over several gates of about seven bits each, so the gates
add about 40% to the register clock-pin load at the leaves.

What was not done
-----------------

No breakdown by unit and no split by the Liberty tables was made in this
run, and 1.2.2's layout was not measured. No means was tried.
