// Two CORDIC rotation iterations between pipeline registers.
module txpc_cordic_stage #(
  parameter int FIRST = 3,
  parameter logic signed [19:0] ANGLE0 = 20'sd20753,
  parameter logic signed [19:0] ANGLE1 = 20'sd10417
) (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic signed [19:0] z_in,
  input  logic [1:0]         quad_in,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out,
  output logic signed [19:0] z_out,
  output logic [1:0]         quad_out
);

  logic               up0;
  logic               up1;
  logic signed [19:0] x_mid;
  logic signed [19:0] y_mid;
  logic signed [19:0] z_mid;

  // ITERATION FIRST
  assign up0 = ~z_in[19];
  assign x_mid = up0 ? x_in - (y_in >>> FIRST) : x_in + (y_in >>> FIRST);
  assign y_mid = up0 ? y_in + (x_in >>> FIRST) : y_in - (x_in >>> FIRST);
  assign z_mid = up0 ? z_in - ANGLE0 : z_in + ANGLE0;

  // ITERATION FIRST + 1
  assign up1 = ~z_mid[19];

  always_ff @(posedge clk) begin
    x_out <= up1 ? x_mid - (y_mid >>> (FIRST + 1)) : x_mid + (y_mid >>> (FIRST + 1));
    y_out <= up1 ? y_mid + (x_mid >>> (FIRST + 1)) : y_mid - (x_mid >>> (FIRST + 1));
    z_out <= up1 ? z_mid - ANGLE1 : z_mid + ANGLE1;
    quad_out <= quad_in;
  end

endmodule
