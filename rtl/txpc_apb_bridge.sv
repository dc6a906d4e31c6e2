// APB3 requester on the north edge for accesses addressed beyond this copy.
module txpc_apb_bridge (
    input  logic        pclk,
    input  logic        rst_n,

    // south transfer being forwarded
    input  logic        forward_start,
    input  logic        s_apb_pwrite,
    input  logic [15:0] s_apb_paddr,
    input  logic [31:0] s_apb_pwdata,
    output logic        forward_done,
    output logic [31:0] forward_rdata,
    output logic        forward_error,

    // north requester
    output logic        n_apb_psel,
    output logic        n_apb_penable,
    output logic        n_apb_pwrite,
    output logic [15:0] n_apb_paddr,
    output logic [31:0] n_apb_pwdata,
    input  logic [31:0] n_apb_prdata,
    input  logic        n_apb_pready,
    input  logic        n_apb_pslverr
);

    // NORTH TRANSFER
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            n_apb_psel <= 1'b0;
            n_apb_penable <= 1'b0;
            n_apb_pwrite <= 1'b0;
            n_apb_paddr <= 16'd0;
            n_apb_pwdata <= 32'd0;
        end else if (forward_start) begin
            n_apb_psel <= 1'b1;
            n_apb_penable <= 1'b0;
            n_apb_pwrite <= s_apb_pwrite;
            n_apb_paddr <= {s_apb_paddr[15:14] - 2'd1, s_apb_paddr[13:0]};
            n_apb_pwdata <= s_apb_pwdata;
        end else if (n_apb_psel && !n_apb_penable) begin
            n_apb_penable <= 1'b1;
        end else if (forward_done) begin
            n_apb_psel <= 1'b0;
            n_apb_penable <= 1'b0;
        end
    end

    // RESPONSE
    assign forward_done = n_apb_psel && n_apb_penable && n_apb_pready;
    assign forward_rdata = n_apb_prdata;
    assign forward_error = n_apb_pslverr;

endmodule
