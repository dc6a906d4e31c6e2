// Complex rotator of interpolated samples by the NCO output.
module txpc_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [15:0] cos_value,
  input  logic [15:0] sin_value,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        saturated,
  output logic        busy
);

  localparam int LATENCY = 5;
  localparam int WIDTH = 34;
  localparam int PARTIAL = 6;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << 14;

  // VALID PIPELINE
  logic [LATENCY-2:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-3:0], in_valid};
      out_valid <= valid_pipe[LATENCY-2];
    end
  end

  assign busy = (|valid_pipe) | out_valid;

  // CYCLE 1: CAPTURE AND RECODE
  // Every product gets its own copy of the multiplicand and of the digits to
  // keep the fanout into the row selection low. The I rail subtracts
  // in_q * sin, which is the sum with every sin digit negated.
  logic [7:0] cos_neg;
  logic [7:0] cos_one;
  logic [7:0] cos_two;
  logic [7:0] sin_neg;
  logic [7:0] sin_one;
  logic [7:0] sin_two;

  txpc_booth_recode u_recode_cos (.value(cos_value), .neg(cos_neg), .one(cos_one), .two(cos_two));
  txpc_booth_recode u_recode_sin (.value(sin_value), .neg(sin_neg), .one(sin_one), .two(sin_two));

  logic signed [15:0] data_q [4];                  // i_cos, q_sin, i_sin, q_cos
  logic [7:0]         neg_q [4];
  logic [7:0]         one_q [4];
  logic [7:0]         two_q [4];

  always_ff @(posedge clk) begin
    data_q[0] <= in_data[15:0];
    data_q[1] <= in_data[31:16];
    data_q[2] <= in_data[15:0];
    data_q[3] <= in_data[31:16];
    neg_q[0] <= cos_neg;
    neg_q[1] <= ~sin_neg;
    neg_q[2] <= sin_neg;
    neg_q[3] <= cos_neg;
    one_q[0] <= cos_one;
    one_q[1] <= sin_one;
    one_q[2] <= sin_one;
    one_q[3] <= cos_one;
    two_q[0] <= cos_two;
    two_q[1] <= sin_two;
    two_q[2] <= sin_two;
    two_q[3] <= cos_two;
  end

  // CYCLE 2: PARTIAL PRODUCTS AND UPPER TREE LEVELS
  logic [9*WIDTH-1:0] product_rows [4];

  for (genvar p = 0; p < 4; p++) begin : g_product
    txpc_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(WIDTH)) u_rows (
      .a(data_q[p]),
      .neg(neg_q[p]),
      .one(one_q[p]),
      .two(two_q[p]),
      .rows(product_rows[p])
    );
  end

  logic [PARTIAL*WIDTH-1:0] i_partial;
  logic [PARTIAL*WIDTH-1:0] q_partial;
  logic [PARTIAL*WIDTH-1:0] i_partial_q;
  logic [PARTIAL*WIDTH-1:0] q_partial_q;

  txpc_csa_tree #(.ROWS(19), .WIDTH(WIDTH), .KEEP(PARTIAL)) u_i_upper (
    .rows({HALF, product_rows[1], product_rows[0]}),
    .reduced(i_partial)
  );

  txpc_csa_tree #(.ROWS(19), .WIDTH(WIDTH), .KEEP(PARTIAL)) u_q_upper (
    .rows({HALF, product_rows[3], product_rows[2]}),
    .reduced(q_partial)
  );

  always_ff @(posedge clk) begin
    i_partial_q <= i_partial;
    q_partial_q <= q_partial;
  end

  // CYCLE 3: LOWER TREE LEVELS
  logic [2*WIDTH-1:0] i_pair;
  logic [2*WIDTH-1:0] q_pair;
  logic [WIDTH-1:0]   i_sum_q;
  logic [WIDTH-1:0]   i_carry_q;
  logic [WIDTH-1:0]   q_sum_q;
  logic [WIDTH-1:0]   q_carry_q;

  txpc_csa_tree #(.ROWS(PARTIAL), .WIDTH(WIDTH), .KEEP(2)) u_i_lower (
    .rows(i_partial_q),
    .reduced(i_pair)
  );

  txpc_csa_tree #(.ROWS(PARTIAL), .WIDTH(WIDTH), .KEEP(2)) u_q_lower (
    .rows(q_partial_q),
    .reduced(q_pair)
  );

  always_ff @(posedge clk) begin
    i_sum_q <= i_pair[0 +: WIDTH];
    i_carry_q <= i_pair[WIDTH +: WIDTH];
    q_sum_q <= q_pair[0 +: WIDTH];
    q_carry_q <= q_pair[WIDTH +: WIDTH];
  end

  // CYCLE 4: FINAL ADD
  logic [WIDTH-1:0]   i_total;
  logic [WIDTH-1:0]   q_total;
  logic signed [18:0] i_scaled;
  logic signed [18:0] q_scaled;

  assign i_total = i_sum_q + i_carry_q;
  assign q_total = q_sum_q + q_carry_q;

  always_ff @(posedge clk) begin
    i_scaled <= 19'(i_total >> 15);
    q_scaled <= 19'(q_total >> 15);
  end

  // CYCLE 5: SATURATE
  logic i_high;
  logic i_low;
  logic q_high;
  logic q_low;

  assign i_high = i_scaled > 19'sd32767;
  assign i_low = i_scaled < -19'sd32768;
  assign q_high = q_scaled > 19'sd32767;
  assign q_low = q_scaled < -19'sd32768;

  always_ff @(posedge clk) begin
    out_data[15:0] <= i_high ? 16'h7fff : (i_low ? 16'h8000 : i_scaled[15:0]);
    out_data[31:16] <= q_high ? 16'h7fff : (q_low ? 16'h8000 : q_scaled[15:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= valid_pipe[LATENCY-2] & (i_high | i_low | q_high | q_low);
    end
  end

endmodule
