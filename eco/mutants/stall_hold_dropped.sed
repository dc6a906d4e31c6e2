# next value of output_stall: hold term dropped, so the bit is not sticky
s/output_stall <= (output_stall \&\& !stall_clear) || (out_valid/output_stall <= (out_valid/
