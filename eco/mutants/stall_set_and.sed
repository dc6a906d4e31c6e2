# next value of output_stall: the hold and set terms ANDed instead of ORed
s/(output_stall \&\& !stall_clear) || (out_valid \&\& !out_ready)/(output_stall \&\& !stall_clear) \&\& (out_valid \&\& !out_ready)/
