# next value of output_stall: set while out_ready is high instead of low
s/|| (out_valid \&\& !out_ready)/|| (out_valid \&\& out_ready)/
