// Column of four txpc copies abutted north to south.
module txpc_column (
    input  logic        clk,
    input  logic        pclk,

    // stream 0
    input  logic [31:0] in0_data,
    input  logic        in0_valid,
    output logic        in0_ready,
    output logic [31:0] out0_data,
    output logic        out0_valid,
    input  logic        out0_ready,

    // stream 1
    input  logic [31:0] in1_data,
    input  logic        in1_valid,
    output logic        in1_ready,
    output logic [31:0] out1_data,
    output logic        out1_valid,
    input  logic        out1_ready,

    // stream 2
    input  logic [31:0] in2_data,
    input  logic        in2_valid,
    output logic        in2_ready,
    output logic [31:0] out2_data,
    output logic        out2_valid,
    input  logic        out2_ready,

    // stream 3
    input  logic [31:0] in3_data,
    input  logic        in3_valid,
    output logic        in3_ready,
    output logic [31:0] out3_data,
    output logic        out3_valid,
    input  logic        out3_ready,

    // south edge of copy 0
    input  logic        s_apb_psel,
    input  logic        s_apb_penable,
    input  logic        s_apb_pwrite,
    input  logic [15:0] s_apb_paddr,
    input  logic [31:0] s_apb_pwdata,
    output logic [31:0] s_apb_prdata,
    output logic        s_apb_pready,
    output logic        s_apb_pslverr,
    input  logic        s_slot_strobe,
    input  logic [31:0] s_time_base,
    input  logic        s_rst_n,
    input  logic        s_presetn,
    input  logic        s_scan_en,
    input  logic [8:0]  s_scan_in,

    // north edge of copy 3
    output logic [8:0]  n_scan_out
);

    // CHAIN NETS
    // Index k is the south edge of copy k, and index 4 the north edge of copy 3.
    logic        apb_psel [5];
    logic        apb_penable [5];
    logic        apb_pwrite [5];
    logic [15:0] apb_paddr [5];
    logic [31:0] apb_pwdata [5];
    logic [31:0] apb_prdata [5];
    logic        apb_pready [5];
    logic        apb_pslverr [5];
    logic        slot_strobe [5];
    logic [31:0] time_base [5];
    logic        rst_n [5];
    logic        presetn [5];
    logic        scan_en [5];
    logic [8:0]  scan_chain [5];

    // STREAM NETS
    logic [31:0] in_data [4];
    logic        in_valid [4];
    logic        in_ready [4];
    logic [31:0] out_data [4];
    logic        out_valid [4];
    logic        out_ready [4];

    // SOUTH END
    assign apb_psel[0] = s_apb_psel;
    assign apb_penable[0] = s_apb_penable;
    assign apb_pwrite[0] = s_apb_pwrite;
    assign apb_paddr[0] = s_apb_paddr;
    assign apb_pwdata[0] = s_apb_pwdata;
    assign s_apb_prdata = apb_prdata[0];
    assign s_apb_pready = apb_pready[0];
    assign s_apb_pslverr = apb_pslverr[0];
    assign slot_strobe[0] = s_slot_strobe;
    assign time_base[0] = s_time_base;
    assign rst_n[0] = s_rst_n;
    assign presetn[0] = s_presetn;
    assign scan_en[0] = s_scan_en;
    assign scan_chain[0] = s_scan_in;

    // NORTH END
    // An access that passes copy 3 ends at once with an error.
    assign apb_prdata[4] = 32'd0;
    assign apb_pready[4] = 1'b1;
    assign apb_pslverr[4] = 1'b1;
    assign n_scan_out = scan_chain[4];

    // STREAM PORTS
    assign in_data[0] = in0_data;
    assign in_valid[0] = in0_valid;
    assign in0_ready = in_ready[0];
    assign out0_data = out_data[0];
    assign out0_valid = out_valid[0];
    assign out_ready[0] = out0_ready;

    assign in_data[1] = in1_data;
    assign in_valid[1] = in1_valid;
    assign in1_ready = in_ready[1];
    assign out1_data = out_data[1];
    assign out1_valid = out_valid[1];
    assign out_ready[1] = out1_ready;

    assign in_data[2] = in2_data;
    assign in_valid[2] = in2_valid;
    assign in2_ready = in_ready[2];
    assign out2_data = out_data[2];
    assign out2_valid = out_valid[2];
    assign out_ready[2] = out2_ready;

    assign in_data[3] = in3_data;
    assign in_valid[3] = in3_valid;
    assign in3_ready = in_ready[3];
    assign out3_data = out_data[3];
    assign out3_valid = out_valid[3];
    assign out_ready[3] = out3_ready;

    // COPIES
    for (genvar k = 0; k < 4; k++) begin : g_copy
        txpc u_txpc (
            .clk          (clk),
            .pclk         (pclk),
            .in_data      (in_data[k]),
            .in_valid     (in_valid[k]),
            .in_ready     (in_ready[k]),
            .out_data     (out_data[k]),
            .out_valid    (out_valid[k]),
            .out_ready    (out_ready[k]),
            .s_apb_psel   (apb_psel[k]),
            .s_apb_penable(apb_penable[k]),
            .s_apb_pwrite (apb_pwrite[k]),
            .s_apb_paddr  (apb_paddr[k]),
            .s_apb_pwdata (apb_pwdata[k]),
            .s_apb_prdata (apb_prdata[k]),
            .s_apb_pready (apb_pready[k]),
            .s_apb_pslverr(apb_pslverr[k]),
            .n_apb_psel   (apb_psel[k + 1]),
            .n_apb_penable(apb_penable[k + 1]),
            .n_apb_pwrite (apb_pwrite[k + 1]),
            .n_apb_paddr  (apb_paddr[k + 1]),
            .n_apb_pwdata (apb_pwdata[k + 1]),
            .n_apb_prdata (apb_prdata[k + 1]),
            .n_apb_pready (apb_pready[k + 1]),
            .n_apb_pslverr(apb_pslverr[k + 1]),
            .s_slot_strobe(slot_strobe[k]),
            .s_time_base  (time_base[k]),
            .n_slot_strobe(slot_strobe[k + 1]),
            .n_time_base  (time_base[k + 1]),
            .s_rst_n      (rst_n[k]),
            .s_presetn    (presetn[k]),
            .n_rst_n      (rst_n[k + 1]),
            .n_presetn    (presetn[k + 1]),
            .s_scan_en    (scan_en[k]),
            .s_scan_in    (scan_chain[k]),
            .n_scan_en    (scan_en[k + 1]),
            .n_scan_out   (scan_chain[k + 1])
        );
    end

endmodule
