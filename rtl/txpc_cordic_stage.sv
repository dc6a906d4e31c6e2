// One CORDIC rotation iteration between pipeline registers.
module txpc_cordic_stage #(
  parameter int SHIFT = 3,
  parameter logic signed [19:0] ANGLE = 20'sd20753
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

  logic up;

  assign up = ~z_in[19];

  always_ff @(posedge clk) begin
    x_out <= up ? x_in - (y_in >>> SHIFT) : x_in + (y_in >>> SHIFT);
    y_out <= up ? y_in + (x_in >>> SHIFT) : y_in - (x_in >>> SHIFT);
    z_out <= up ? z_in - ANGLE : z_in + ANGLE;
    quad_out <= quad_in;
  end

endmodule
