`timescale 1ns / 1ps

module reset_check_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        s_rst_n = 1'b0;
  logic        s_presetn = 1'b0;
  logic        s_scan_en = 1'b0;
  logic [8:0]  s_scan_in = '0;
  logic [8:0]  n_scan_out;

  always #0.4445 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // BLOCK OR COLUMN
`ifdef COLUMN
  `include "column_tb_ports.svh"

  txpc_column dut (.*);

  // CONTROLS UNDER CHECK
  localparam int CONTROLS = 11;
  localparam string NAMES [CONTROLS] = '{
    "in0_ready", "in1_ready", "in2_ready", "in3_ready", "out0_valid", "out1_valid",
    "out2_valid", "out3_valid", "s_apb_pready", "s_apb_pslverr", "n_scan_out"};

  logic [CONTROLS-1:0] unknown;

  always_comb begin
    unknown[0] = $isunknown(in0_ready);
    unknown[1] = $isunknown(in1_ready);
    unknown[2] = $isunknown(in2_ready);
    unknown[3] = $isunknown(in3_ready);
    unknown[4] = $isunknown(out0_valid);
    unknown[5] = $isunknown(out1_valid);
    unknown[6] = $isunknown(out2_valid);
    unknown[7] = $isunknown(out3_valid);
    unknown[8] = $isunknown(s_apb_pready);
    unknown[9] = $isunknown(s_apb_pslverr);
    unknown[10] = $isunknown(n_scan_out);
  end
`else
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        s_apb_psel = 1'b0;
  logic        s_apb_penable = 1'b0;
  logic        s_apb_pwrite = 1'b0;
  logic [15:0] s_apb_paddr = '0;
  logic [31:0] s_apb_pwdata = '0;
  logic [31:0] s_apb_prdata;
  logic        s_apb_pready;
  logic        s_apb_pslverr;
  logic        n_apb_psel;
  logic        n_apb_penable;
  logic        n_apb_pwrite;
  logic [15:0] n_apb_paddr;
  logic [31:0] n_apb_pwdata;
  logic [31:0] n_apb_prdata = '0;
  logic        n_apb_pready = 1'b0;
  logic        n_apb_pslverr = 1'b0;
  logic        s_slot_strobe = 1'b0;
  logic [31:0] s_time_base = '0;
  logic        n_slot_strobe;
  logic [31:0] n_time_base;
  logic        n_rst_n;
  logic        n_presetn;
  logic        n_scan_en;

  txpc dut (.*);

  // CONTROLS UNDER CHECK
  localparam int CONTROLS = 17;
  localparam string NAMES [CONTROLS] = '{
    "in_ready", "out_valid", "s_apb_pready", "s_apb_pslverr", "n_apb_psel",
    "n_apb_penable", "n_apb_pwrite", "n_slot_strobe", "n_rst_n", "n_presetn",
    "n_scan_en", "n_scan_out", "u_gate_fir enable", "u_gate_interp enable",
    "u_gate_eval enable", "u_gate_nco enable", "u_gate_skid enable"};

  logic [CONTROLS-1:0] unknown;

`ifdef GATE_NETLIST
  wire fir_enable = dut.\u_gate_fir.u_icg .ENA;
  wire interp_enable = dut.\u_gate_interp.u_icg .ENA;
  wire eval_enable = dut.\u_gate_eval.u_icg .ENA;
  wire nco_enable = dut.\u_gate_nco.u_icg .ENA;
  wire skid_enable = dut.\u_gate_skid.u_icg .ENA;
`else
  wire fir_enable = dut.u_gate_fir.u_icg.ENA;
  wire interp_enable = dut.u_gate_interp.u_icg.ENA;
  wire eval_enable = dut.u_gate_eval.u_icg.ENA;
  wire nco_enable = dut.u_gate_nco.u_icg.ENA;
  wire skid_enable = dut.u_gate_skid.u_icg.ENA;
`endif

  always_comb begin
    unknown[0] = $isunknown(in_ready);
    unknown[1] = $isunknown(out_valid);
    unknown[2] = $isunknown(s_apb_pready);
    unknown[3] = $isunknown(s_apb_pslverr);
    unknown[4] = $isunknown(n_apb_psel);
    unknown[5] = $isunknown(n_apb_penable);
    unknown[6] = $isunknown(n_apb_pwrite);
    unknown[7] = $isunknown(n_slot_strobe);
    unknown[8] = $isunknown(n_rst_n);
    unknown[9] = $isunknown(n_presetn);
    unknown[10] = $isunknown(n_scan_en);
    unknown[11] = $isunknown(n_scan_out);
    unknown[12] = $isunknown(fir_enable);
    unknown[13] = $isunknown(interp_enable);
    unknown[14] = $isunknown(eval_enable);
    unknown[15] = $isunknown(nco_enable);
    unknown[16] = $isunknown(skid_enable);
  end
`endif

  // SAMPLING
  // Controls are sampled at every falling clk edge once the reset has
  // passed the synchronizers, in reset and for 40 pclk cycles after it.
  logic [CONTROLS-1:0] seen = '0;
  logic                checking = 1'b0;
  int                  samples = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i] && !seen[i]) begin
          $display("UNKNOWN %s at %0.3f ns", NAMES[i], $realtime);
        end
      end
      seen |= unknown;
    end
  end

  // RESET SEQUENCE
  string skip;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip)) skip = "";
    if (skip == "core") s_rst_n = 1'b1;
    if (skip == "apb") s_presetn = 1'b1;

    repeat (8) @(posedge pclk);
    checking = 1'b1;
    repeat (2) @(posedge pclk);
    #1.3;
    s_rst_n = 1'b1;
    s_presetn = 1'b1;
    repeat (40) @(posedge pclk);
    checking = 1'b0;

    $display("FIGURE reset_unknown_controls %0d", $countones(seen));
    $display("checked %0d controls at %0d clk edges", CONTROLS, samples);
    if (seen == '0) $display("PASS none of the %0d controls is unknown after reset", CONTROLS);
    else $fatal(1, "FAIL %0d controls are unknown after reset", $countones(seen));
    $finish;
  end

endmodule
