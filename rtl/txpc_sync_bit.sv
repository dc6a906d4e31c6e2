// Two-flop synchronizer for one level signal.
module txpc_sync_bit (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic sync_first;
    logic sync_second;

    always_ff @(posedge clk) begin
        sync_first <= d;
        sync_second <= sync_first;
    end

    assign q = sync_second;

endmodule
