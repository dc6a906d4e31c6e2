// Cubic causal B-spline interpolator, fifteen cycles from fire to sample.
module txpc_interpolator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_adv,
  input  logic [191:0] in_window,
  input  logic [15:0]  in_mu,
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         busy
);

  localparam int LATENCY = 15;
  localparam int MU_STAGES = 8;
  localparam logic [45:0] HALF = 46'd8388608;        // 2^23
  localparam logic [17:0] RECIPROCAL = 18'd174763;    // round(2^24 / 96)

  // VALID PIPELINE
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign busy = |valid_pipe;

  // MU PIPELINE AND BOOTH DIGITS
  // Each Horner step recodes its own copy of mu, and each rail registers its
  // own digits to halve their fanout.
  logic [15:0] mu [1:MU_STAGES];
  logic [7:0]  neg_2;
  logic [7:0]  one_2;
  logic [7:0]  two_2;
  logic [7:0]  neg_5;
  logic [7:0]  one_5;
  logic [7:0]  two_5;
  logic [7:0]  neg_8;
  logic [7:0]  one_8;
  logic [7:0]  two_8;

  always_ff @(posedge clk) begin
    mu[1] <= in_mu;
    for (int k = 2; k <= MU_STAGES; k++) begin
      mu[k] <= mu[k-1];
    end
  end

  txpc_booth_recode u_recode_2 (.value(mu[2]), .neg(neg_2), .one(one_2), .two(two_2));
  txpc_booth_recode u_recode_5 (.value(mu[5]), .neg(neg_5), .one(one_5), .two(two_5));
  txpc_booth_recode u_recode_8 (.value(mu[8]), .neg(neg_8), .one(one_8), .two(two_8));

  // RAILS
  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [15:0] entry_q [6];
    logic [1:0]         adv_q [4];                 // one copy per tap
    logic signed [15:0] x0;
    logic signed [15:0] x1;
    logic signed [15:0] x2;
    logic signed [15:0] x3;
    logic signed [16:0] x1_minus_x3;
    logic signed [16:0] x1_plus_x3;
    logic signed [16:0] x0_minus_x3;
    logic signed [16:0] x1_minus_x2;
    logic signed [15:0] x2_q;
    logic signed [18:0] c3_q;
    logic signed [19:0] c2_q;
    logic signed [18:0] c1_q [4];
    logic signed [18:0] c0_q [7];
    logic [8:0]         step2_neg;
    logic [8:0]         step2_one;
    logic [8:0]         step2_two;
    logic [8:0]         step1_neg;
    logic [8:0]         step1_one;
    logic [8:0]         step1_two;
    logic [8:0]         step0_neg;
    logic [8:0]         step0_one;
    logic [8:0]         step0_two;
    logic signed [24:0] s2;
    logic signed [25:0] s1;
    logic signed [26:0] s0;
    logic [11*46-1:0]   scale_rows;
    logic [2*46-1:0]    scale_pair;
    logic [45:0]        scale_sum_q;
    logic [45:0]        scale_carry_q;
    logic [45:0]        scaled;
    logic signed [21:0] rounded;
    logic signed [15:0] y;

    // Window capture
    always_ff @(posedge clk) begin
      for (int j = 0; j < 6; j++) begin
        entry_q[j] <= in_window[32*j+16*rail +: 16];
      end
      for (int k = 0; k < 4; k++) begin
        adv_q[k] <= in_adv;
      end
    end

    // Window select
    always_comb begin
      case (adv_q[3])
        2'd0: x3 = entry_q[0];
        2'd1: x3 = entry_q[1];
        default: x3 = entry_q[2];
      endcase
      case (adv_q[2])
        2'd0: x2 = entry_q[1];
        2'd1: x2 = entry_q[2];
        default: x2 = entry_q[3];
      endcase
      case (adv_q[1])
        2'd0: x1 = entry_q[2];
        2'd1: x1 = entry_q[3];
        default: x1 = entry_q[4];
      endcase
      case (adv_q[0])
        2'd0: x0 = entry_q[3];
        2'd1: x0 = entry_q[4];
        default: x0 = entry_q[5];
      endcase
    end

    // Difference network, pairs
    always_ff @(posedge clk) begin
      x1_minus_x3 <= 17'(x1) - 17'(x3);
      x1_plus_x3 <= 17'(x1) + 17'(x3);
      x0_minus_x3 <= 17'(x0) - 17'(x3);
      x1_minus_x2 <= 17'(x1) - 17'(x2);
      x2_q <= x2;
    end

    // Difference network, coefficients
    always_ff @(posedge clk) begin
      c3_q <= 19'(x0_minus_x3) - 19'(x1_minus_x2) - (19'(x1_minus_x2) <<< 1);
      c2_q <= 20'(x1_plus_x3) + (20'(x1_plus_x3) <<< 1) - (20'(x2_q) <<< 2) - (20'(x2_q) <<< 1);
      c1_q[0] <= 19'(x1_minus_x3) + (19'(x1_minus_x3) <<< 1);
      c0_q[0] <= 19'(x1_plus_x3) + (19'(x2_q) <<< 2);
      for (int k = 1; k < 4; k++) begin
        c1_q[k] <= c1_q[k-1];
      end
      for (int k = 1; k < 7; k++) begin
        c0_q[k] <= c0_q[k-1];
      end
    end

    // Horner digits
    // mu is unsigned, so a ninth digit of weight 4^8 takes back the negative
    // weight that digit 7 gives bit 15.
    always_ff @(posedge clk) begin
      step2_neg <= {1'b0, neg_2};
      step2_one <= {mu[2][15], one_2};
      step2_two <= {1'b0, two_2};
      step1_neg <= {1'b0, neg_5};
      step1_one <= {mu[5][15], one_5};
      step1_two <= {1'b0, two_5};
      step0_neg <= {1'b0, neg_8};
      step0_one <= {mu[8][15], one_8};
      step0_two <= {1'b0, two_8};
    end

    // Horner steps
    txpc_horner_step #(
      .A_WIDTH(19),
      .C_WIDTH(20),
      .C_SHIFT(16),
      .OUT_SHIFT(12),
      .OUT_WIDTH(25)
    ) u_step2 (
      .clk(clk),
      .neg(step2_neg),
      .one(step2_one),
      .two(step2_two),
      .a(c3_q),
      .c(c2_q),
      .s(s2)
    );

    txpc_horner_step #(
      .A_WIDTH(25),
      .C_WIDTH(19),
      .C_SHIFT(20),
      .OUT_SHIFT(16),
      .OUT_WIDTH(26)
    ) u_step1 (
      .clk(clk),
      .neg(step1_neg),
      .one(step1_one),
      .two(step1_two),
      .a(s2),
      .c(c1_q[3]),
      .s(s1)
    );

    txpc_horner_step #(
      .A_WIDTH(26),
      .C_WIDTH(19),
      .C_SHIFT(20),
      .OUT_SHIFT(16),
      .OUT_WIDTH(27)
    ) u_step0 (
      .clk(clk),
      .neg(step0_neg),
      .one(step0_one),
      .two(step0_two),
      .a(s1),
      .c(c0_q[6]),
      .s(s0)
    );

    // Divide by 96, carry-save product
    for (genvar bit_index = 0; bit_index < 18; bit_index++) begin : g_scale
      if (RECIPROCAL[bit_index]) begin : g_row
        localparam int ROW = $countones(RECIPROCAL[bit_index:0]) - 1;
        assign scale_rows[46*ROW +: 46] = 46'(s0) << bit_index;
      end
    end

    assign scale_rows[46*10 +: 46] = HALF;

    txpc_csa_tree #(.ROWS(11), .WIDTH(46), .KEEP(2)) u_scale (
      .rows(scale_rows),
      .reduced(scale_pair)
    );

    always_ff @(posedge clk) begin
      scale_sum_q <= scale_pair[0 +: 46];
      scale_carry_q <= scale_pair[46 +: 46];
    end

    // Round
    assign scaled = scale_sum_q + scale_carry_q;

    always_ff @(posedge clk) begin
      rounded <= 22'(scaled >> 24);
    end

    // Saturate
    always_ff @(posedge clk) begin
      if (rounded > 22'sd32767) begin
        y <= 16'sh7fff;
      end else if (rounded < -22'sd32768) begin
        y <= 16'sh8000;
      end else begin
        y <= rounded[15:0];
      end
    end

    assign out_data[16*rail +: 16] = y;
  end

endmodule
