// Output skid buffer behind its own clock gate, clocked as the block clocks it.
module txpc_output_buffer_gated
  import txpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  skid_enable,
  input  logic                  rst_n,
  input  logic                  reserve,
  output logic                  skid_ready,
  input  logic                  in_valid,
  input  logic [DATA_WIDTH-1:0] in_data,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  busy
);

  logic gclk;

  // Scan mode is outside the proof, so the gate's test enable is held low.
  txpc_clock_gate u_gate (
    .clk        (clk),
    .enable     (skid_enable),
    .test_enable(1'b0),
    .gclk       (gclk)
  );

  txpc_output_buffer u_buffer (
    .clk       (clk),
    .gclk      (gclk),
    .rst_n     (rst_n),
    .reserve   (reserve),
    .skid_ready(skid_ready),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .busy      (busy)
  );

endmodule
