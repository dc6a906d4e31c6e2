// Sine and cosine of an 18-bit phase by a 16-iteration CORDIC in eight stages.
module txpc_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [17:0] in_phase,
  output logic        out_valid,
  output logic [15:0] cos_value,
  output logic [15:0] sin_value,
  output logic        busy
);

  // ANGLE TABLE
  // round(atan(2^-i) / (2 pi) * 2^20) for i = 0 to 15
  localparam logic signed [19:0] ANGLE [16] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753, 20'sd10417, 20'sd5213, 20'sd2607, 20'sd1304,
    20'sd652, 20'sd326, 20'sd163, 20'sd81, 20'sd41, 20'sd20, 20'sd10, 20'sd5
  };

  // Iteration 0 always turns up from x = 159148, y = 0, so the vector after
  // iteration 2 is one of four constants chosen by the next two directions.
  localparam logic signed [19:0] X_UP_UP = 20'sd19894;
  localparam logic signed [19:0] Y_UP_UP = 20'sd258615;
  localparam logic signed [19:0] X_UP_DOWN = 20'sd139254;
  localparam logic signed [19:0] Y_UP_DOWN = 20'sd218829;
  localparam logic signed [19:0] X_DOWN_UP = 20'sd218829;
  localparam logic signed [19:0] Y_DOWN_UP = 20'sd139254;
  localparam logic signed [19:0] X_DOWN_DOWN = 20'sd258615;
  localparam logic signed [19:0] Y_DOWN_DOWN = 20'sd19894;

  // VALID PIPELINE
  logic [7:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[7];
  assign busy = |valid_pipe;

  // STAGE 1: ITERATIONS 0 TO 2
  logic signed [19:0] z0;
  logic signed [19:0] z1;
  logic signed [19:0] z2;
  logic               up1;
  logic               up2;
  logic signed [19:0] x [8];
  logic signed [19:0] y [8];
  logic signed [19:0] z [8];
  logic [1:0]         quad [8];

  assign z0 = {2'b00, in_phase[15:0], 2'b00};
  assign z1 = z0 - ANGLE[0];
  assign up1 = ~z1[19];
  assign z2 = up1 ? z1 - ANGLE[1] : z1 + ANGLE[1];
  assign up2 = ~z2[19];

  always_ff @(posedge clk) begin
    case ({up1, up2})
      2'b11: begin
        x[1] <= X_UP_UP;
        y[1] <= Y_UP_UP;
      end
      2'b10: begin
        x[1] <= X_UP_DOWN;
        y[1] <= Y_UP_DOWN;
      end
      2'b01: begin
        x[1] <= X_DOWN_UP;
        y[1] <= Y_DOWN_UP;
      end
      default: begin
        x[1] <= X_DOWN_DOWN;
        y[1] <= Y_DOWN_DOWN;
      end
    endcase
    z[1] <= up2 ? z2 - ANGLE[2] : z2 + ANGLE[2];
    quad[1] <= in_phase[17:16];
  end

  // STAGES 2 TO 7: ITERATIONS 3 TO 14
  for (genvar k = 1; k < 7; k++) begin : g_stage
    txpc_cordic_stage #(
      .FIRST(2 * k + 1),
      .ANGLE0(ANGLE[2*k+1]),
      .ANGLE1(ANGLE[2*k+2])
    ) u_stage (
      .clk(clk),
      .x_in(x[k]),
      .y_in(y[k]),
      .z_in(z[k]),
      .quad_in(quad[k]),
      .x_out(x[k+1]),
      .y_out(y[k+1]),
      .z_out(z[k+1]),
      .quad_out(quad[k+1])
    );
  end

  // STAGE 8: ITERATION 15, ROUNDING AND QUADRANT
  logic               up15;
  logic signed [19:0] x_last;
  logic signed [19:0] y_last;
  logic signed [19:0] cos_term;
  logic signed [19:0] sin_term;
  logic signed [15:0] cos_rounded;
  logic signed [15:0] sin_rounded;

  assign up15 = ~z[7][19];
  assign x_last = up15 ? x[7] - (y[7] >>> 15) : x[7] + (y[7] >>> 15);
  assign y_last = up15 ? y[7] + (x[7] >>> 15) : y[7] - (x[7] >>> 15);

  // A negated output is rounded as (~v + 4) >> 3, which equals
  // -((v + 4) >> 3), so the quadrant map needs no second adder.
  always_comb begin
    case (quad[7])
      2'd0: begin
        cos_term = x_last;
        sin_term = y_last;
      end
      2'd1: begin
        cos_term = ~y_last;
        sin_term = x_last;
      end
      2'd2: begin
        cos_term = ~x_last;
        sin_term = ~y_last;
      end
      default: begin
        cos_term = y_last;
        sin_term = ~x_last;
      end
    endcase
  end

  assign cos_rounded = 16'((cos_term + 20'sd4) >>> 3);
  assign sin_rounded = 16'((sin_term + 20'sd4) >>> 3);

  always_ff @(posedge clk) begin
    cos_value <= cos_rounded;
    sin_value <= sin_rounded;
  end

endmodule
