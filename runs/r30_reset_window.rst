Run r30: the reset-window mend in every product
===============================================

The block bench of the lock now fails when ``in_ready`` is high at the
third ``clk`` edge after ``s_rst_n`` falls, or ``s_apb_pready`` at the third
``pclk`` edge after ``s_presetn`` falls. That is the edge where the domain
takes its reset, so a sample or an access completed there went into logic
being reset. Run r30 showed the miss, mended it in the shared RTL, made the
change of 1.2.2 again on 1.1's routed block, laid out 1.3, 1.4 and 1.5 anew
from their patched trees, and judged all of them in the development build
(commits 282426b to b6816d5, 8 threads a tool).

The miss
--------

Sign-off's design and bench checks on the trees of 1.2.2 and 1.5 as they
were (commit 282426b with the patch ``eco/rtl_reset.patch`` held back)::

    fail run/test=core_reset,reset_sweep=core: BENCH FAIL at 3525.330 ns: in_ready is high
      at the third clk edge after s_rst_n fell, where the core takes its reset
    fail run/test=apb_reset,reset_sweep=apb: BENCH FAIL at 11073.870 ns: s_apb_pready is high
      at the third pclk edge after s_presetn fell, where the APB side takes its reset
    fail run/test=output_stall: BENCH FAIL at 8829.104 ns: in_ready is high at the third clk
      edge after s_rst_n fell, where the core takes its reset
    SIGNOFF FAIL txpc_eco (not signed off): 1 passed; failed: bench

``txpc_compact_lp`` failed the same three runs. Both ready outputs are
registers with a synchronous reset from ``rst_n``, the second plain flop
behind the synchronizer. ``rst_n`` falls after the second edge, so each
register loads 1 at that edge and the logic takes its reset at the third,
with the transfer.

The mend
--------

``txpc_reset_sync`` also gives its first plain flop (``rst_early_n``), which
falls one edge earlier. ``in_ready`` loads ``space_ok && rst_early_n``, and
``s_apb_pready`` loads 0 while ``rst_early_n`` is low. Both are low at the
third edge, and both rise after the release as before, because the first
flop rises one edge before ``rst_n``. The change is ``eco/rtl_reset.patch``,
so the trees of 1.2.2, 1.3, 1.4 and 1.5 take it and 1.1's RTL stays as the
start of the metal-only change.

After the mend the design and bench checks pass on all eight levels (14 or
16 items each, 23 to 25 s a bench). 1.1's own level still fails bench,
coverage and mutants, as its RTL is frozen. Its bench and gate-level rows
stand in ``tb/pending``, and CI moves mutants and coverage to 1.2.2's tree.

1.2.2: the metal-only change again
----------------------------------

``flow/eco_plan.py`` adds two gates in each D path: an INVx1 on the old next
value and a NOR2x1 with the first reset flop's inverted output, so the
register takes ``next & rst_early_n``. The plan's truth-table check proves
both against the patched next values before the edit. The first plan
stopped::

    FAIL the D net of u_input_port.in_ready$_SDFF_PP0_ is missing or routed above M4

In 1.1 that net and both of its sources (``space_ok``'s output and the
buffered reset) reach M5, so no tap below M5 exists. The change therefore
routes on M2 to M6, and ``[frozen]`` holds V6 to M9 in place of V4 to M9.
The plan uses 13 spares (9 before) and changes 40 of 53,248 nets on M1 to
M6 and V1 to V5, with no router violation and no cell added, moved or
resized. The new D paths at the layout timer:

==================================  ============  ==========
pin                                 setup SS ps   hold FF ps
==================================  ============  ==========
``u_input_port.in_ready`` D         +364.6        +110.2
``u_apb_regs.s_apb_pready`` D       +1929.4       +41.9
==================================  ============  ==========

1.3, 1.4 and 1.5: new layouts
-----------------------------

Their flows ran unchanged on the patched trees, from an empty build
folder. LEF and pin files came out equal to the committed ones, and the
Liberty, SDC and spare views were committed anew. Global route had no
overflow in any block (first routes 2,750, 2,143 and 3,029).

Flat timing then failed both derivative columns, because their SDCs held
the arrivals of the old layouts::

    FAIL clk latency 265.3 ps in the SDC, mean register arrival 257.6 ps at SS

The four column SDCs of 1.4 and 1.5 took the measured arrivals at SS, TT
and FF (1.4: clk 257.6 / 199.8 / 168.6, pclk 170.4 / 135.5 / 116.8 ps;
1.5: clk 264.8 / 202.1 / 167.7, pclk 175.2 / 138.1 / 118.2 ps). With the
columns built again every latency lies within 0.1 ps of its arrival and
flat timing passes (commit 45af7ba).

Sign-off
--------

The four blocks ran with ``--record`` (commit 45af7ba, four runs side by
side with ``-j 3``), after plain runs of 1.2.2 and 1.4 had passed. A release
run of 1.3 before the record failed only on it::

    fail setup_slack_ns: 0.049341, recorded as 0.031466 (within 0.016)

==============================  =============  =============  =============  =============
figure (sign-off, r30)          1.2.2          1.3            1.4            1.5
==============================  =============  =============  =============  =============
verdict                         PASS, 30       PASS, 29       PASS, 29       PASS, 29
setup SS / hold FF, ps          +49.0 / +6.5   +49.3 / +13.5  +35.2 / +12.4  +34.9 / +6.7
before the mend (README)        +49.0 / +7.3   +31.5 / +12.5  +41.4 / +13.3  +31.9 / +12.0
copy power, mW                  59.603         66.967         59.462         55.420
cells' power, mW (goal 29.42)   n/a            n/a            n/a            28.717
synthesized cells               42,537         43,671         42,637         38,808
==============================  =============  =============  =============  =============

The verdicts count without ``record``, which a run that records does not
judge. The rows of ``runs/signoff.csv`` for the four blocks are these runs'
figures.

Own checks
----------

Every own check of the four products ran in the development build, one
product a chain, four chains side by side: 1.2.2 28 of 28, 1.3 30 of 30, 1.4
34 of 34 and 1.5 44 of 44. ``lp-power-breakdown`` and its spoiled case
first failed because the revision's sign-off folder did not exist yet
(``instances.tsv is missing``) and passed once the recorded run had written
it (groups 55.420 mW against sign-off's 55.420 mW). The column sign-offs
were not run in r30; the release run r31 runs them.

Not checked
-----------

- The four column levels were not signed off in r30.
- Release 1.1's own level keeps failing its bench and gate-level runs, as
  listed in ``tb/pending``; it is not a product and is not signed off.
