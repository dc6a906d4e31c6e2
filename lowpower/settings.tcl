source compact/settings.tcl

# CLOCK TREE
# LVT buffers take about a fifth less internal power than SLVT ones of the
# same drive, for about 10 ps more insertion within the copy's 270 ps.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# SCAN CHAIN ENDS
# The stitcher passes over these registers when it picks a chain's last
# flop, as it does over a synchronizer's first stage. Each can load a word
# of unreset registers after reset (the read value of a command, the window
# FIFO's entries), and the bench's four-state run flags n_scan_out unknown.
lappend sync_first_stage *cmd_rdata* *entry_q* *scale_sum_q* *scale_carry_q*
