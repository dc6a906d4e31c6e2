// Core-domain registers and the route from the command crossing to the coefficient store.
module txpc_core_regs (
    input  logic        clk,
    input  logic        rst_n,

    // command from the crossing
    input  logic        cmd_start,
    input  logic [1:0]  cmd_kind,           // [1] coefficient window, [0] write
    input  logic [7:0]  cmd_address,        // byte address [9:2]
    input  logic [63:0] cmd_wdata,          // {PWDATA, staging}
    output logic        cmd_done,
    output logic [31:0] cmd_rdata,

    // status events
    input  logic        delay_jump,
    input  logic        no_match,
    input  logic        saturated,
    input  logic        strobe_lost,
    input  logic [3:0]  slot_set,
    input  logic        slot_loaded,
    input  logic        slot_pending,
    input  logic [31:0] slot_time,

    // coefficient store
    output logic        store_request,
    output logic        store_write,
    output logic [6:0]  store_address,
    output logic [63:0] store_wdata,
    input  logic        store_acknowledge,
    input  logic [63:0] store_rdata
);

    localparam logic [7:0] AddressStatus = 8'h04;
    localparam logic [7:0] AddressSlot = 8'h05;
    localparam logic [7:0] AddressSlotTime = 8'h06;

    logic [3:0]  status;
    logic [3:0]  status_events;
    logic [3:0]  status_clear;
    logic [31:0] register_value;
    logic        register_access;
    logic        window_access;
    logic        window_pending;

    assign register_access = cmd_start && !cmd_kind[1];
    assign window_access = cmd_start && cmd_kind[1];

    // STATUS
    // An event in the same cycle as a clear wins, so no event is lost.
    assign status_events = {strobe_lost, saturated, no_match, delay_jump};
    assign status_clear = (register_access && cmd_kind[0] && cmd_address == AddressStatus) ? cmd_wdata[35:32] : 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status <= 4'd0;
        end else begin
            status <= (status & ~status_clear) | status_events;
        end
    end

    // READ MULTIPLEXER
    always_comb begin
        case (cmd_address)
            AddressStatus: register_value = {28'd0, status};
            AddressSlot: register_value = {15'd0, slot_pending, 7'd0, slot_loaded, 4'd0, slot_set};
            AddressSlotTime: register_value = slot_time;
            default: register_value = 32'd0;
        endcase
    end

    // COMMAND SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_done <= 1'b0;
            cmd_rdata <= 32'd0;
            window_pending <= 1'b0;
            store_request <= 1'b0;
        end else begin
            cmd_done <= 1'b0;
            if (register_access) begin
                cmd_done <= 1'b1;
                cmd_rdata <= register_value;
            end
            if (window_access) begin
                window_pending <= 1'b1;
            end
            if (window_pending && !store_request && !store_acknowledge) begin
                store_request <= 1'b1;
            end
            if (store_request && store_acknowledge) begin
                store_request <= 1'b0;
                window_pending <= 1'b0;
                cmd_done <= 1'b1;
                cmd_rdata <= cmd_address[0] ? store_rdata[63:32] : store_rdata[31:0];
            end
        end
    end

    // STORE PORT
    assign store_write = cmd_kind[0];
    assign store_address = cmd_address[7:1];
    assign store_wdata = cmd_wdata;

endmodule
