Run r25: trials of the low-power revision's means
=================================================

Run r25 judged each means of the low-power revision on a routed block. A
trial is the compact derivative's flow from synthesis to fill with one
change (``make compact-layout`` with another synthesis script, settings
overlay or RTL tree, about 70 s), followed by sign-off's power check alone
(``signoff run ... --only power -j 4``, about 200 s) with the revision's
locked power measure. The trials ran in build folders of their own
(``build/exp_lp1`` to ``exp_lp8``) on commit 1ffaf60 with the files named
below. Each figure is sign-off's, in mW, and cells are the sum of clock,
sequential and combinational power. Timing and clock figures are the layout
timer's final ones at SS (setup) and FF (hold).

=====  ===========================================  =====  ======  ======  ======  =======  =====  ======  ==========
trial  change                                       clock  seq.    comb.   cells   copy     setup  hold    insertion
=====  ===========================================  =====  ======  ======  ======  =======  =====  ======  ==========
1.4    release 1.4 rebuilt (run r24)                6.847  16.578  9.261   32.686  59.389   +36.9  +13.6   229.9
E1     synthesis drops constant registers           6.100  14.397  9.153   29.650  56.353   +30.6  +13.5   216.9
E2     E1 and power recovery after the tree         6.101  14.393  9.135   29.629  56.331   +31.9  +13.3   217.3
E3     E1 and LVT tree buffers                      5.730  14.362  9.216   29.307  56.010   +34.7  +14.3   238.1
E4     E3 and clock gates held at ICGx1 RVT         9.354  14.515  9.455   33.324  60.027   +26.5  +10.5   261.8
E5     E1 and RVT tree buffers                      5.997  14.410  9.332   29.739  56.442   +27.4  +12.9   278.9
E6     E1 and synthesis weighted by workload power  stopped in the scan stitch stage
E7     E3 and a 55 ps slew aim at the leaves        5.423  14.482  9.384   29.289  55.992   +49.5  +11.2   240.7
E8     E3 and the quiet read registers (RTL)        5.981  14.026  9.117   29.124  55.827   +32.9  +10.2   238.3
=====  ===========================================  =====  ======  ======  ======  =======  =====  ======  ==========

Insertion is the copy's clock insertion in ps (limit 270). The copy's goal
is 56.12 mW and the cells' 29.42 mW.

Findings
--------

- E1. 1.4's synthesis kept every register by name (``set_keep_registers``),
  constants included. Without that rule synthesis dropped 1,483 of the
  10,435 registers: 896 whose data pin was tied (508 of them in the FIR's
  first partial sums, where the adder tree's zero and rounding terms sit)
  and those that then load only sums of constants. The register clock pins
  fell from 10.77 to 8.90 mW and the tree by 0.75 mW. Sign-off's rtl check
  then failed on 102 RTL registers without a partner (``second_sum``,
  ``accumulator`` bits and the low bits of the partial products), while
  eqcheck proved the placed netlist equal to the RTL (exit 0). The
  revision lists those 102 under ``[[retimed]]``.
- E2. ``repair_timing -recover_power 100`` after the tree's setup repair
  saved 0.02 mW. Leakage is too small at TT for threshold swaps to matter,
  and downsizing found little. Ruled out.
- E3. An LVT BUFx12 draws 1.14 fJ an edge at the middle of its table
  against 1.38 fJ for SLVT. The tree took 0.37 mW less and grew by 21 ps.
  Kept.
- E4. The tree builder sizes the clock gates by their load (ICGx2 LVT for
  most). With only ICGx1 RVT allowed it put buffers behind the gates, and
  the clock group rose by 3.6 mW. Ruled out.
- E5. RVT buffers need more stages: 279 ps of insertion, over the copy's
  270 ps, and more power than LVT. Ruled out.
- E6. Synthesis with a power weight and the workload's port activity
  (``read_activity`` of an RTL dump, 279 MB) made 947 register bits
  constants that no reset sets, and the scan stitch stage then found no
  chain end with a known value in reset on strip 2 of ``clk``. Not pursued.
- E7. A slew aim of 55 ps at the leaves (37.5 by default) took 0.31 mW off
  the tree but added 0.12 mW in registers and 0.17 mW in logic, net
  0.02 mW. Ruled out.
- E8. ``lowpower/rtl.patch`` lets the banks' read registers and the skid
  buffer's read word load only when a read returns. Synthesis gates them,
  and the registers' power fell by 0.34 mW while the tree rose by 0.25 mW
  with 40 more gates and another tree. Net 0.18 mW. Kept.

The stage estimate (``make stage-power``) came after these trials. Run on
the trees of E1 and E3 it stopped: the workload run on those netlists
failed with ``a core-side output is unknown after reset``. The scan chain
ends had moved onto registers that load unreset words after reset
(``u_core_regs.cmd_rdata[0]``, ``u_interpolator.g_rail[1].entry_q``), so
``n_scan_out`` went unknown in the four-state run, which sign-off's
two-state gate runs do not see. The revision's settings keep chain ends
off those registers (``lowpower/settings.tcl``), and the bench passes on
its netlist. Ideas were therefore judged on the routed block with
sign-off's own check, which the flow reaches in about 70 s, and not at the
tree. The stage estimate reads 1.56% high at the tree on 1.4 (run r26 gives
it on the revision).

Not run: a second seed of any trial, a trial of the SRAM clock gates (left
out by the plan), and the equivalence and bench checks on the trial builds
other than E1's.
