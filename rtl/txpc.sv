// Sunlight-TXPC transmit pre-compensator, one copy of the column.
module txpc (
    input  logic        clk,
    input  logic        pclk,

    // samples
    input  logic [31:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,
    output logic [31:0] out_data,
    output logic        out_valid,
    input  logic        out_ready,

    // APB, south completer
    input  logic        s_apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        s_apb_penable,      // not needed by the completer
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_apb_pwrite,
    input  logic [15:0] s_apb_paddr,
    input  logic [31:0] s_apb_pwdata,
    output logic [31:0] s_apb_prdata,
    output logic        s_apb_pready,
    output logic        s_apb_pslverr,

    // APB, north requester
    output logic        n_apb_psel,
    output logic        n_apb_penable,
    output logic        n_apb_pwrite,
    output logic [15:0] n_apb_paddr,
    output logic [31:0] n_apb_pwdata,
    input  logic [31:0] n_apb_prdata,
    input  logic        n_apb_pready,
    input  logic        n_apb_pslverr,

    // slot strobe and time base
    input  logic        s_slot_strobe,
    input  logic [31:0] s_time_base,
    output logic        n_slot_strobe,
    output logic [31:0] n_time_base,

    // resets
    input  logic        s_rst_n,
    input  logic        s_presetn,
    output logic        n_rst_n,
    output logic        n_presetn,

    // scan
    input  logic        s_scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  s_scan_in,          // stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        n_scan_en,
    output logic [8:0]  n_scan_out
);

    // RESETS
    logic core_rst_n;
    logic apb_rst_n;

    txpc_reset_sync u_core_reset (
        .clk          (clk),
        .reset_n_async(s_rst_n),
        .rst_n        (core_rst_n)
    );

    txpc_reset_sync u_apb_reset (
        .clk          (pclk),
        .reset_n_async(s_presetn),
        .rst_n        (apb_rst_n)
    );

    // FEEDTHROUGHS
    assign n_rst_n = s_rst_n;
    assign n_presetn = s_presetn;
    assign n_scan_en = s_scan_en;
    assign n_scan_out = 9'd0;

    // CLOCK GATES
    logic fir_enable;
    logic interp_enable;
    logic eval_enable;
    logic nco_enable;
    logic skid_enable;
    logic gclk_fir;
    logic gclk_interp;
    logic gclk_eval;
    logic gclk_nco;
    logic gclk_skid;

    txpc_clock_gate u_gate_fir (
        .clk        (clk),
        .enable     (fir_enable),
        .test_enable(s_scan_en),
        .gclk       (gclk_fir)
    );

    txpc_clock_gate u_gate_interp (
        .clk        (clk),
        .enable     (interp_enable),
        .test_enable(s_scan_en),
        .gclk       (gclk_interp)
    );

    txpc_clock_gate u_gate_eval (
        .clk        (clk),
        .enable     (eval_enable),
        .test_enable(s_scan_en),
        .gclk       (gclk_eval)
    );

    txpc_clock_gate u_gate_nco (
        .clk        (clk),
        .enable     (nco_enable),
        .test_enable(s_scan_en),
        .gclk       (gclk_nco)
    );

    txpc_clock_gate u_gate_skid (
        .clk        (clk),
        .enable     (skid_enable),
        .test_enable(s_scan_en),
        .gclk       (gclk_skid)
    );

    // SLOT STROBE CHAIN
    logic        strobe;
    logic [31:0] time_base;

    txpc_chain u_chain (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .s_slot_strobe(s_slot_strobe),
        .s_time_base  (s_time_base),
        .strobe       (strobe),
        .time_base    (time_base),
        .n_slot_strobe(n_slot_strobe),
        .n_time_base  (n_time_base)
    );

    // INPUT PORT AND FIR
    logic        space_ok;
    logic        port_valid;
    logic [31:0] port_data;
    logic [15:0] port_index;
    logic [15:0] in_count;
    logic        fir_valid;
    logic [31:0] fir_data;
    logic        fir_busy;

    txpc_input_port u_input_port (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .space_ok  (space_ok),
        .port_valid(port_valid),
        .port_data (port_data),
        .port_index(port_index),
        .in_count  (in_count)
    );

    txpc_fir u_fir (
        .clk      (gclk_fir),
        .rst_n    (core_rst_n),
        .in_valid (port_valid),
        .in_data  (port_data),
        .out_valid(fir_valid),
        .out_data (fir_data),
        .busy     (fir_busy)
    );

    // INPUT BUFFER
    logic [3:0]   win_count;
    logic [191:0] win_data;
    logic         fire;
    logic [1:0]   adv;
    logic         buffer_busy;

    txpc_input_buffer u_input_buffer (
        .clk      (gclk_interp),
        .rst_n    (core_rst_n),
        .reserve  (port_valid),
        .wr_valid (fir_valid),
        .wr_data  (fir_data),
        .space_ok (space_ok),
        .win_count(win_count),
        .win_data (win_data),
        .fire     (fire),
        .adv      (adv),
        .busy     (buffer_busy)
    );

    // TIMING CONTROL
    logic        skid_ready;
    logic        sw_valid;
    logic        sw_ready;
    logic [15:0] sw_mark;
    logic [32:0] sw_d0;
    logic [32:0] sw_d1;
    logic [32:0] sw_d2;
    logic [32:0] sw_d3;
    logic [32:0] sw_f0;
    logic [32:0] sw_f1;
    logic [32:0] sw_f2;
    logic        sw_phase_reset;
    logic        sw_taken;
    logic [15:0] mu;
    logic [63:0] freq;
    logic        phase_reset;
    logic        delay_jump;
    logic        timing_busy;

    txpc_timing_control u_timing_control (
        .clk           (gclk_interp),
        .rst_n         (core_rst_n),
        .win_count     (win_count),
        .skid_ready    (skid_ready),
        .sw_valid      (sw_valid),
        .sw_ready      (sw_ready),
        .sw_mark       (sw_mark),
        .sw_d0         (sw_d0),
        .sw_d1         (sw_d1),
        .sw_d2         (sw_d2),
        .sw_d3         (sw_d3),
        .sw_f0         (sw_f0),
        .sw_f1         (sw_f1),
        .sw_f2         (sw_f2),
        .sw_phase_reset(sw_phase_reset),
        .sw_taken      (sw_taken),
        .fire          (fire),
        .adv           (adv),
        .mu            (mu),
        .freq          (freq),
        .phase_reset   (phase_reset),
        .delay_jump    (delay_jump),
        .busy          (timing_busy)
    );

    // INTERPOLATOR
    logic        interp_valid;
    logic [31:0] interp_data;
    logic        interp_busy;

    txpc_interpolator u_interpolator (
        .clk      (gclk_interp),
        .rst_n    (core_rst_n),
        .in_valid (fire),
        .in_adv   (adv),
        .in_window(win_data),
        .in_mu    (mu),
        .out_valid(interp_valid),
        .out_data (interp_data),
        .busy     (interp_busy)
    );

    // NCO AND ROTATOR
    logic        nco_valid;
    logic [15:0] cos_value;
    logic [15:0] sin_value;
    logic        nco_busy;
    logic        rotator_valid;
    logic [31:0] rotator_data;
    logic        saturated;
    logic        rotator_busy;

    txpc_nco u_nco (
        .clk        (gclk_nco),
        .rst_n      (core_rst_n),
        .step       (fire),
        .freq       (freq),
        .phase_reset(phase_reset),
        .out_valid  (nco_valid),
        .cos_value  (cos_value),
        .sin_value  (sin_value),
        .busy       (nco_busy)
    );

    txpc_rotator u_rotator (
        .clk      (gclk_nco),
        .rst_n    (core_rst_n),
        .in_valid (interp_valid),
        .in_data  (interp_data),
        .cos_value(cos_value),
        .sin_value(sin_value),
        .out_valid(rotator_valid),
        .out_data (rotator_data),
        .saturated(saturated),
        .busy     (rotator_busy)
    );

    // ALIGNMENT CHECK
    // Both units are built fifteen cycles deep and share one gate enable, so their valid flags agree.
    // The check also waits for the reset pin, because from a random start the synchronized reset
    // can read high for the first edges, before any reset has reached the pipelines.
    always_ff @(posedge clk) begin
        if (core_rst_n && s_rst_n) begin
            assert (interp_valid == nco_valid)
            else $error("interpolator and NCO outputs out of step");
        end
    end

    // OUTPUT SKID BUFFER
    logic skid_busy;

    txpc_output_buffer u_output_buffer (
        .clk       (clk),
        .gclk      (gclk_skid),
        .rst_n     (core_rst_n),
        .reserve   (fire),
        .skid_ready(skid_ready),
        .in_valid  (rotator_valid),
        .in_data   (rotator_data),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .busy      (skid_busy)
    );

    // COEFFICIENT STORE
    logic        store_request;
    logic        store_write;
    logic [6:0]  store_address;
    logic [63:0] store_wdata;
    logic        store_acknowledge;
    logic [63:0] store_rdata;
    logic [3:0]  slot_set;
    logic        slot_loaded;
    logic [31:0] slot_time;
    logic        no_match;
    logic        strobe_lost;
    logic        store_busy;
    logic        store_loading;

    txpc_coef_store u_coef_store (
        .clk              (gclk_eval),
        .rst_n            (core_rst_n),
        .strobe           (strobe),
        .time_base        (time_base),
        .port_valid       (port_valid),
        .port_index       (port_index),
        .in_count         (in_count),
        .store_request    (store_request),
        .store_write      (store_write),
        .store_address    (store_address),
        .store_wdata      (store_wdata),
        .store_acknowledge(store_acknowledge),
        .store_rdata      (store_rdata),
        .sw_valid         (sw_valid),
        .sw_ready         (sw_ready),
        .sw_mark          (sw_mark),
        .sw_d0            (sw_d0),
        .sw_d1            (sw_d1),
        .sw_d2            (sw_d2),
        .sw_d3            (sw_d3),
        .sw_f0            (sw_f0),
        .sw_f1            (sw_f1),
        .sw_f2            (sw_f2),
        .sw_phase_reset   (sw_phase_reset),
        .sw_taken         (sw_taken),
        .slot_set         (slot_set),
        .slot_loaded      (slot_loaded),
        .slot_time        (slot_time),
        .no_match         (no_match),
        .strobe_lost      (strobe_lost),
        .busy             (store_busy),
        .loading          (store_loading)
    );

    // CLOCK ACTIVITY
    txpc_activity u_activity (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .in_valid      (in_valid),
        .port_valid    (port_valid),
        .fir_busy      (fir_busy),
        .buffer_busy   (buffer_busy),
        .timing_busy   (timing_busy),
        .interp_busy   (interp_busy),
        .nco_busy      (nco_busy),
        .rotator_busy  (rotator_busy),
        .skid_busy     (skid_busy),
        .strobe        (strobe),
        .store_busy    (store_busy),
        .store_loading (store_loading),
        .switch_pending(sw_valid),
        .fir_enable    (fir_enable),
        .interp_enable (interp_enable),
        .eval_enable   (eval_enable),
        .nco_enable    (nco_enable),
        .skid_enable   (skid_enable)
    );

    // CORE REGISTERS
    logic        cmd_start;
    logic [1:0]  cmd_kind;
    logic [7:0]  cmd_address;
    logic [63:0] cmd_wdata;
    logic        cmd_done;
    logic [31:0] cmd_rdata;

    txpc_core_regs u_core_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cmd_start        (cmd_start),
        .cmd_kind         (cmd_kind),
        .cmd_address      (cmd_address),
        .cmd_wdata        (cmd_wdata),
        .cmd_done         (cmd_done),
        .cmd_rdata        (cmd_rdata),
        .delay_jump       (delay_jump),
        .no_match         (no_match),
        .saturated        (saturated),
        .strobe_lost      (strobe_lost),
        .slot_set         (slot_set),
        .slot_loaded      (slot_loaded),
        .slot_pending     (sw_valid),
        .slot_time        (slot_time),
        .store_request    (store_request),
        .store_write      (store_write),
        .store_address    (store_address),
        .store_wdata      (store_wdata),
        .store_acknowledge(store_acknowledge),
        .store_rdata      (store_rdata)
    );

    // COMMAND CROSSING
    logic        request;
    logic [1:0]  held_kind;
    logic [7:0]  held_address;
    logic [63:0] held_wdata;
    logic        acknowledge;
    logic [31:0] acknowledge_rdata;
    logic        core_reset;

    txpc_cmd_handshake u_cmd_handshake (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .request          (request),
        .held_kind        (held_kind),
        .held_address     (held_address),
        .held_wdata       (held_wdata),
        .acknowledge      (acknowledge),
        .acknowledge_rdata(acknowledge_rdata),
        .core_reset       (core_reset),
        .cmd_start        (cmd_start),
        .cmd_kind         (cmd_kind),
        .cmd_address      (cmd_address),
        .cmd_wdata        (cmd_wdata),
        .cmd_done         (cmd_done),
        .cmd_rdata        (cmd_rdata)
    );

    // APB REGISTERS AND BRIDGE
    logic        forward_start;
    logic        forward_done;
    logic [31:0] forward_rdata;
    logic        forward_error;

    txpc_apb_regs u_apb_regs (
        .pclk             (pclk),
        .rst_n            (apb_rst_n),
        .s_apb_psel       (s_apb_psel),
        .s_apb_pwrite     (s_apb_pwrite),
        .s_apb_paddr      (s_apb_paddr[15:2]),
        .s_apb_pwdata     (s_apb_pwdata),
        .s_apb_prdata     (s_apb_prdata),
        .s_apb_pready     (s_apb_pready),
        .s_apb_pslverr    (s_apb_pslverr),
        .forward_start    (forward_start),
        .forward_done     (forward_done),
        .forward_rdata    (forward_rdata),
        .forward_error    (forward_error),
        .request          (request),
        .held_kind        (held_kind),
        .held_address     (held_address),
        .held_wdata       (held_wdata),
        .acknowledge      (acknowledge),
        .acknowledge_rdata(acknowledge_rdata),
        .core_reset       (core_reset)
    );

    txpc_apb_bridge u_apb_bridge (
        .pclk         (pclk),
        .rst_n        (apb_rst_n),
        .forward_start(forward_start),
        .s_apb_pwrite (s_apb_pwrite),
        .s_apb_paddr  (s_apb_paddr),
        .s_apb_pwdata (s_apb_pwdata),
        .forward_done (forward_done),
        .forward_rdata(forward_rdata),
        .forward_error(forward_error),
        .n_apb_psel   (n_apb_psel),
        .n_apb_penable(n_apb_penable),
        .n_apb_pwrite (n_apb_pwrite),
        .n_apb_paddr  (n_apb_paddr),
        .n_apb_pwdata (n_apb_pwdata),
        .n_apb_prdata (n_apb_prdata),
        .n_apb_pready (n_apb_pready),
        .n_apb_pslverr(n_apb_pslverr)
    );

endmodule
