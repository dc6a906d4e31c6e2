# asynchronous reset sets output_stall instead of clearing it
s/output_stall <= 1'b0;/output_stall <= 1'b1;/
