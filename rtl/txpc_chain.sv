// Slot strobe and time base register, shared by this copy and the copy above.
module txpc_chain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        s_slot_strobe,
    input  logic [31:0] s_time_base,
    output logic        strobe,
    output logic [31:0] time_base,
    output logic        n_slot_strobe,
    output logic [31:0] n_time_base
);

    // SOUTH PIN REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strobe <= 1'b0;
        end else begin
            strobe <= s_slot_strobe;
        end
    end

    always_ff @(posedge clk) begin
        time_base <= s_time_base;
    end

    // NORTH FORWARDING
    assign n_slot_strobe = strobe;
    assign n_time_base = time_base;

endmodule
