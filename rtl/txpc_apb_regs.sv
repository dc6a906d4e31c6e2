// APB3 completer of one copy, with its own registers and the requester side of the command crossing.
module txpc_apb_regs (
    input  logic        pclk,
    input  logic        rst_n,

    // south completer
    input  logic        s_apb_psel,
    input  logic        s_apb_pwrite,
    input  logic [15:2] s_apb_paddr,
    input  logic [31:0] s_apb_pwdata,
    output logic [31:0] s_apb_prdata,
    output logic        s_apb_pready,
    output logic        s_apb_pslverr,

    // forwarding to the copy above
    output logic        forward_start,
    input  logic        forward_done,
    input  logic [31:0] forward_rdata,
    input  logic        forward_error,

    // command crossing
    output logic        request,
    output logic [1:0]  held_kind,
    output logic [7:0]  held_address,
    output logic [63:0] held_wdata,
    input  logic        acknowledge,
    input  logic [31:0] acknowledge_rdata,
    input  logic        core_reset
);

    localparam logic [31:0] IdValue = 32'h5458_5043;
    localparam logic [15:0] RevisionValue = 16'h0101;  // major 1, minor 1

    typedef enum logic [1:0] {
        IDLE,
        CORE,
        FORWARD,
        RESPOND
    } state_t;

    state_t      state;
    logic        acknowledge_sync;
    logic        core_reset_sync;
    logic [31:0] staging;

    // CROSSING INPUTS
    txpc_sync_bit u_acknowledge_sync (
        .clk(pclk),
        .d  (acknowledge),
        .q  (acknowledge_sync)
    );

    txpc_sync_bit u_core_reset_sync (
        .clk(pclk),
        .d  (core_reset),
        .q  (core_reset_sync)
    );

    // REVISION TIES
    // Each bit has its own tie cell, so that a new revision is a change of metal only.
    logic [15:0] revision;

    for (genvar index = 0; index < 16; index++) begin : g_revision
        txpc_tie #(
            .VALUE(RevisionValue[index])
        ) u_tie (
            .value(revision[index])
        );
    end

    // ADDRESS DECODE
    logic [1:0]  hop;
    logic [13:0] offset;
    logic        is_id;
    logic        is_bridge;
    logic        is_revision;
    logic        is_register;
    logic        is_window;
    logic        is_staging;
    logic        is_core;
    logic        is_mapped;
    logic [31:0] local_value;

    assign hop = s_apb_paddr[15:14];
    assign offset = {s_apb_paddr[13:2], 2'b00};
    assign is_id = offset == 14'h000;
    assign is_bridge = offset == 14'h004;
    assign is_revision = offset == 14'h008;
    assign is_register = offset == 14'h010 || offset == 14'h014 || offset == 14'h018;
    assign is_window = s_apb_paddr[13:10] == 4'b0001;
    assign is_staging = is_window && s_apb_pwrite && !s_apb_paddr[2];
    assign is_core = is_register || (is_window && !is_staging);
    assign is_mapped = is_id || is_bridge || is_revision || is_core || is_staging;

    always_comb begin
        if (s_apb_pwrite) begin
            local_value = 32'd0;
        end else if (is_id) begin
            local_value = IdValue;
        end else if (is_bridge) begin
            local_value = {30'd0, request | acknowledge_sync, core_reset_sync};
        end else if (is_revision) begin
            local_value = {16'd0, revision};
        end else begin
            local_value = 32'd0;
        end
    end

    assign forward_start = state == IDLE && s_apb_psel && hop != 2'd0;

    // STAGING REGISTER
    // Kept through an APB reset, like the held command data.
    always_ff @(posedge pclk) begin
        if (state == IDLE && s_apb_psel && hop == 2'd0 && is_staging) begin
            staging <= s_apb_pwdata;
        end
    end

    // TRANSFER SEQUENCE
    // A transfer starts on psel alone, without penable, so that a copy released from reset
    // one cycle after the copy below still answers an access whose setup it missed.
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            s_apb_pready <= 1'b0;
            s_apb_pslverr <= 1'b0;
            s_apb_prdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (s_apb_psel) begin
                        if (hop != 2'd0) begin
                            state <= FORWARD;
                        end else if (is_core && core_reset_sync) begin
                            state <= RESPOND;
                            s_apb_pready <= 1'b1;
                            s_apb_pslverr <= 1'b1;
                            s_apb_prdata <= 32'd0;
                        end else if (is_core) begin
                            state <= CORE;
                        end else begin
                            state <= RESPOND;
                            s_apb_pready <= 1'b1;
                            s_apb_pslverr <= !is_mapped;
                            s_apb_prdata <= local_value;
                        end
                    end
                end
                CORE: begin
                    if (request && acknowledge_sync) begin
                        state <= RESPOND;
                        request <= 1'b0;
                        s_apb_pready <= 1'b1;
                        s_apb_pslverr <= 1'b0;
                        s_apb_prdata <= s_apb_pwrite ? 32'd0 : acknowledge_rdata;
                    end else if (core_reset_sync) begin
                        state <= RESPOND;
                        request <= 1'b0;
                        s_apb_pready <= 1'b1;
                        s_apb_pslverr <= 1'b1;
                        s_apb_prdata <= 32'd0;
                    end else if (!request && !acknowledge_sync) begin
                        request <= 1'b1;
                    end
                end
                FORWARD: begin
                    if (forward_done) begin
                        state <= RESPOND;
                        s_apb_pready <= 1'b1;
                        s_apb_pslverr <= forward_error;
                        s_apb_prdata <= forward_rdata;
                    end
                end
                default: begin
                    state <= IDLE;
                    s_apb_pready <= 1'b0;
                    s_apb_pslverr <= 1'b0;
                end
            endcase
        end
    end

    // HELD COMMAND
    // No reset, so an APB reset cannot change a word that the core may still be taking.
    always_ff @(posedge pclk) begin
        if (state == CORE && !request && !acknowledge_sync && !core_reset_sync) begin
            held_kind <= {is_window, s_apb_pwrite};
            held_address <= s_apb_paddr[9:2];
            held_wdata <= {s_apb_pwdata, staging};
        end
    end

endmodule
