// Core half of the four-phase command crossing from the APB domain.
module txpc_cmd_handshake (
    input  logic        clk,
    input  logic        rst_n,

    // APB side, held while the request is high
    input  logic        request,
    input  logic [1:0]  held_kind,
    input  logic [7:0]  held_address,
    input  logic [63:0] held_wdata,
    output logic        acknowledge,
    output logic [31:0] acknowledge_rdata,
    output logic        core_reset,

    // core side
    output logic        cmd_start,
    output logic [1:0]  cmd_kind,
    output logic [7:0]  cmd_address,
    output logic [63:0] cmd_wdata,
    input  logic        cmd_done,
    input  logic [31:0] cmd_rdata
);

    logic       request_sync;
    logic       request_taken;
    logic       command_busy;
    logic       command_go;
    logic [2:0] reset_count;

    txpc_sync_bit u_request_sync (
        .clk(clk),
        .d  (request),
        .q  (request_sync)
    );

    // REQUEST DETECTION
    // request_taken resets to 1, so a request still high after a core reset is never
    // started. It clears once the request is seen low, also while a command runs, because
    // an APB reset can drop the request and raise a new one before the old command ends.
    assign command_go = request_sync && !request_taken && !command_busy && !acknowledge;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_taken <= 1'b1;
            command_busy <= 1'b0;
            cmd_start <= 1'b0;
        end else begin
            cmd_start <= command_go;
            if (command_go) begin
                request_taken <= 1'b1;
                command_busy <= 1'b1;
            end else if (!request_sync) begin
                request_taken <= 1'b0;
            end
            if (cmd_done) begin
                command_busy <= 1'b0;
            end
        end
    end

    // COMMAND CAPTURE
    always_ff @(posedge clk) begin
        if (command_go) begin
            cmd_kind <= held_kind;
            cmd_address <= held_address;
            cmd_wdata <= held_wdata;
        end
    end

    // ACKNOWLEDGE
    // A command whose request fell while it ran is finished without an acknowledge, so that
    // a later request never sees an acknowledge that belongs to an abandoned one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (cmd_done && request_taken && request_sync) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_done) begin
            acknowledge_rdata <= cmd_rdata;
        end
    end

    // RESET STATUS
    // The indication is held seven cycles past the reset, so that the APB side, on a clock
    // about six times slower, also sees the shortest core reset (two cycles of rst_n).
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_count <= 3'd7;
            core_reset <= 1'b1;
        end else if (reset_count != 3'd0) begin
            reset_count <= reset_count - 3'd1;
        end else begin
            core_reset <= 1'b0;
        end
    end

endmodule
