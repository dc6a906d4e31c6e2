s/assign nco_enable = stream_open | ~rst_n;/assign nco_enable = stream_open | 1'b0;/
