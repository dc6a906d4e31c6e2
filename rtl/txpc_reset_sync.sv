// Reset synchronizer with asynchronous assertion and a synchronous output.
module txpc_reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    output logic rst_n
);

    logic sync_first;
    logic sync_second;
    logic stage_first;
    logic stage_second;

    // SYNCHRONIZER
    always_ff @(posedge clk or negedge reset_n_async) begin
        if (!reset_n_async) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_second <= sync_first;
        end
    end

    // Two plain flops after the synchronizer make the assertion synchronous too,
    // so the logic and the clock-gate enables never see a reset edge between clocks.
    always_ff @(posedge clk) begin
        stage_first <= sync_second;
        stage_second <= stage_first;
    end

    assign rst_n = stage_second;

endmodule
