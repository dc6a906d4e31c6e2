# output_stall without its reset, in the asynchronous form of 1.2 and the synchronous one of the grade
/\/\/ OUTPUT STALL/,/\/\/ READ MULTIPLEXER/{
s/always_ff @(posedge clk or negedge rst_n) begin/always_ff @(posedge clk) begin/
s/if (!rst_n) begin/if (1'b0) begin/
}
