// Cubic causal B-spline interpolator, nine cycles from fire to sample.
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

  localparam logic signed [45:0] RECIPROCAL = 46'sd174763;   // round(2^24 / 96)
  localparam logic signed [45:0] HALF = 46'sd8388608;        // 2^23

  // VALID PIPELINE
  logic [8:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[8];
  assign busy = |valid_pipe;

  // WINDOW CAPTURE
  logic [191:0] window_q;
  logic [1:0]   adv_q;

  always_ff @(posedge clk) begin
    window_q <= in_window;
    adv_q <= in_adv;
  end

  // MU PIPELINE AND BOOTH DIGITS
  // Each Horner step gets its own copy of mu, recoded once for both rails.
  logic [15:0] mu_1;
  logic [15:0] mu_2;
  logic [15:0] mu_3;
  logic [15:0] mu_4;
  logic [15:0] mu_5;
  logic [7:0]  neg_1;
  logic [7:0]  one_1;
  logic [7:0]  two_1;
  logic [7:0]  neg_3;
  logic [7:0]  one_3;
  logic [7:0]  two_3;
  logic [7:0]  neg_5;
  logic [7:0]  one_5;
  logic [7:0]  two_5;
  logic [8:0]  step2_neg;
  logic [8:0]  step2_one;
  logic [8:0]  step2_two;
  logic [8:0]  step1_neg;
  logic [8:0]  step1_one;
  logic [8:0]  step1_two;
  logic [8:0]  step0_neg;
  logic [8:0]  step0_one;
  logic [8:0]  step0_two;

  always_ff @(posedge clk) begin
    mu_1 <= in_mu;
    mu_2 <= mu_1;
    mu_3 <= mu_2;
    mu_4 <= mu_3;
    mu_5 <= mu_4;
  end

  txpc_booth_recode u_recode_1 (.value(mu_1), .neg(neg_1), .one(one_1), .two(two_1));
  txpc_booth_recode u_recode_3 (.value(mu_3), .neg(neg_3), .one(one_3), .two(two_3));
  txpc_booth_recode u_recode_5 (.value(mu_5), .neg(neg_5), .one(one_5), .two(two_5));

  // mu is unsigned, so a ninth digit of weight 4^8 takes back the negative
  // weight that digit 7 gives bit 15.
  always_ff @(posedge clk) begin
    step2_neg <= {1'b0, neg_1};
    step2_one <= {mu_1[15], one_1};
    step2_two <= {1'b0, two_1};
    step1_neg <= {1'b0, neg_3};
    step1_one <= {mu_3[15], one_3};
    step1_two <= {1'b0, two_3};
    step0_neg <= {1'b0, neg_5};
    step0_one <= {mu_5[15], one_5};
    step0_two <= {1'b0, two_5};
  end

  // RAILS
  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [15:0] entry [6];
    logic signed [15:0] x0;
    logic signed [15:0] x1;
    logic signed [15:0] x2;
    logic signed [15:0] x3;
    logic signed [18:0] c3;
    logic signed [19:0] c2;
    logic signed [18:0] c1;
    logic signed [18:0] c0;
    logic signed [18:0] c3_q;
    logic signed [19:0] c2_q;
    logic signed [18:0] c1_q [3];
    logic signed [18:0] c0_q [5];
    logic signed [24:0] s2;
    logic signed [25:0] s1;
    logic signed [26:0] s0;
    logic signed [45:0] scaled;
    logic signed [21:0] rounded;
    logic signed [15:0] y;

    // Window select
    for (genvar j = 0; j < 6; j++) begin : g_entry
      assign entry[j] = window_q[32*j+16*rail +: 16];
    end

    always_comb begin
      case (adv_q)
        2'd0: begin
          x3 = entry[0];
          x2 = entry[1];
          x1 = entry[2];
          x0 = entry[3];
        end
        2'd1: begin
          x3 = entry[1];
          x2 = entry[2];
          x1 = entry[3];
          x0 = entry[4];
        end
        default: begin
          x3 = entry[2];
          x2 = entry[3];
          x1 = entry[4];
          x0 = entry[5];
        end
      endcase
    end

    // Difference network
    assign c3 = 19'(x0) - 19'(x1) - (19'(x1) <<< 1) + 19'(x2) + (19'(x2) <<< 1) - 19'(x3);
    assign c2 = 20'(x1) + (20'(x1) <<< 1) - (20'(x2) <<< 2) - (20'(x2) <<< 1) + 20'(x3) + (20'(x3) <<< 1);
    assign c1 = 19'(x1) + (19'(x1) <<< 1) - 19'(x3) - (19'(x3) <<< 1);
    assign c0 = 19'(x1) + (19'(x2) <<< 2) + 19'(x3);

    always_ff @(posedge clk) begin
      c3_q <= c3;
      c2_q <= c2;
      c1_q[0] <= c1;
      c1_q[1] <= c1_q[0];
      c1_q[2] <= c1_q[1];
      c0_q[0] <= c0;
      for (int k = 1; k < 5; k++) begin
        c0_q[k] <= c0_q[k-1];
      end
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
      .c(c1_q[2]),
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
      .c(c0_q[4]),
      .s(s0)
    );

    // Divide by 96, round and saturate
    assign scaled = 46'(s0) * RECIPROCAL;
    assign rounded = 22'((scaled + HALF) >>> 24);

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
