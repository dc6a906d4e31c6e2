// Sine and cosine of an 18-bit phase by a 16-iteration CORDIC in fourteen stages.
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

  localparam int STAGES = 14;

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
  logic [STAGES-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign busy = |valid_pipe;

  // STAGE 1: ITERATIONS 0 TO 2
  // The direction of iteration 2 comes from a compare and the angle after it
  // from four sums formed beside that compare, so no two carry chains are in
  // series.
  logic signed [19:0] z0;
  logic signed [19:0] z1;
  logic               up1;
  logic               up2;
  logic signed [19:0] z3_up_up;
  logic signed [19:0] z3_up_down;
  logic signed [19:0] z3_down_up;
  logic signed [19:0] z3_down_down;
  logic signed [19:0] x [STAGES];
  logic signed [19:0] y [STAGES];
  logic signed [19:0] z [STAGES];
  logic [1:0]         quad [STAGES];

  assign z0 = {2'b00, in_phase[15:0], 2'b00};
  assign z1 = z0 - ANGLE[0];
  assign up1 = ~z1[19];
  assign up2 = up1 ? z1 >= ANGLE[1] : z1 >= -ANGLE[1];
  assign z3_up_up = z1 - ANGLE[1] - ANGLE[2];
  assign z3_up_down = z1 - ANGLE[1] + ANGLE[2];
  assign z3_down_up = z1 + ANGLE[1] - ANGLE[2];
  assign z3_down_down = z1 + ANGLE[1] + ANGLE[2];

  always_ff @(posedge clk) begin
    case ({up1, up2})
      2'b11: begin
        x[1] <= X_UP_UP;
        y[1] <= Y_UP_UP;
        z[1] <= z3_up_up;
      end
      2'b10: begin
        x[1] <= X_UP_DOWN;
        y[1] <= Y_UP_DOWN;
        z[1] <= z3_up_down;
      end
      2'b01: begin
        x[1] <= X_DOWN_UP;
        y[1] <= Y_DOWN_UP;
        z[1] <= z3_down_up;
      end
      default: begin
        x[1] <= X_DOWN_DOWN;
        y[1] <= Y_DOWN_DOWN;
        z[1] <= z3_down_down;
      end
    endcase
    quad[1] <= in_phase[17:16];
  end

  // STAGES 2 TO 13: ITERATIONS 3 TO 14
  for (genvar k = 1; k < STAGES - 1; k++) begin : g_stage
    txpc_cordic_stage #(
      .SHIFT(k + 2),
      .ANGLE(ANGLE[k+2])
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

  // STAGE 14: ITERATION 15, ROUNDING AND QUADRANT
  // Iteration 15 moves each coordinate by at most 16, so it is folded into the
  // rounding constant. A negated output is rounded as (~v + 4) >> 3, which
  // equals -((v + 4) >> 3), and ~(u + d) + 4 = ~u + (4 - d), so every case is
  // a single add.
  logic               up15;
  logic signed [19:0] x_last;
  logic signed [19:0] y_last;
  logic signed [6:0]  x_move;
  logic signed [6:0]  y_move;
  logic signed [19:0] cos_base;
  logic signed [19:0] sin_base;
  logic signed [7:0]  cos_offset;
  logic signed [7:0]  sin_offset;
  logic signed [19:0] cos_sum;
  logic signed [19:0] sin_sum;

  assign x_last = x[STAGES-1];
  assign y_last = y[STAGES-1];
  assign up15 = ~z[STAGES-1][19];
  assign x_move = up15 ? -7'(y_last >>> 15) : 7'(y_last >>> 15);
  assign y_move = up15 ? 7'(x_last >>> 15) : -7'(x_last >>> 15);

  always_comb begin
    case (quad[STAGES-1])
      2'd0: begin
        cos_base = x_last;
        cos_offset = 8'sd4 + 8'(x_move);
        sin_base = y_last;
        sin_offset = 8'sd4 + 8'(y_move);
      end
      2'd1: begin
        cos_base = ~y_last;
        cos_offset = 8'sd4 - 8'(y_move);
        sin_base = x_last;
        sin_offset = 8'sd4 + 8'(x_move);
      end
      2'd2: begin
        cos_base = ~x_last;
        cos_offset = 8'sd4 - 8'(x_move);
        sin_base = ~y_last;
        sin_offset = 8'sd4 - 8'(y_move);
      end
      default: begin
        cos_base = y_last;
        cos_offset = 8'sd4 + 8'(y_move);
        sin_base = ~x_last;
        sin_offset = 8'sd4 - 8'(x_move);
      end
    endcase
  end

  assign cos_sum = cos_base + 20'(cos_offset);
  assign sin_sum = sin_base + 20'(sin_offset);

  always_ff @(posedge clk) begin
    cos_value <= 16'(cos_sum >>> 3);
    sin_value <= 16'(sin_sum >>> 3);
  end

endmodule
