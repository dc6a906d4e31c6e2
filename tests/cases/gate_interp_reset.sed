s/assign interp_enable = stream_open | ~rst_n;/assign interp_enable = stream_open | 1'b0;/
