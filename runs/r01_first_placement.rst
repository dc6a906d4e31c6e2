r01: first placement of the full RTL
====================================

The first synthesis of the whole block at 11 FIR taps gave 39,240 cells
(7,673 registers) and 9,770.5 um2 of cells and macros. The floorplan at 2:1
and 54% came to 191.2 x 95.6 um. Placement ran without timing repair, to see
the RTL's own paths.

Placed timing at SS missed by 124.6 ps, with 179 failing endpoints:

==================================================  =========  ========
start and end                                       endpoints  worst ps
==================================================  =========  ========
``u_rotator`` data registers to sum and carry       61         -124.6
``u_interpolator`` Horner rail to Horner rail       43         -56.9
``u_nco.u_cordic`` stage to stage                   59         -51.6
``u_fir``, ``u_timing_control``, ``u_coef_store``   14         -14.0
``n_rst_n``, ``n_presetn`` (feedthrough bound)      2          -9.4
==================================================  =========  ========

The rotator path starts at one data register that drives an inverter with a
fanout of 32 into the Booth rows and then six full adders, each 70 to 110 ps
at SS::

    0.0    134.6  u_rotator.in_i_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    32     223.4  _46472_/Y (INVx4_ASAP7_75t_L)
           502.6  _48345_/SN (FAx1_ASAP7_75t_R)
           933.3  u_rotator.q_sum_q[18]$_DFF_P_/D
    slack -124.6

r02 loaded the same database and ran setup repair without SLVT: WNS and TNS
came to 0.0 with 44,651 cells. Repair alone would close the block, but it
spends buffers on a structure that is too deep for one cycle, and the clock
tree will take some of the margin back.

Fix: the rotator gets a fifth cycle with its own copy of the data and Booth
digits for each product, each Horner step a third cycle, the divide three
cycles and the CORDIC one iteration a stage (commit 6ea6216). The planned
latency goes from 23 to 30 of 36 cycles. Timing repair runs ahead of
legalization in the flow (commit 2626dd9). The feedthrough misses are left to
repair, which buffers them.
