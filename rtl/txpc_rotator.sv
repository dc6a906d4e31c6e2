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

  localparam int WIDTH = 34;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << 14;

  // VALID PIPELINE
  logic [2:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      out_valid <= valid_pipe[2];
    end
  end

  assign busy = (|valid_pipe) | out_valid;

  // CYCLE 1: CAPTURE AND RECODE
  logic [7:0]         cos_neg;
  logic [7:0]         cos_one;
  logic [7:0]         cos_two;
  logic [7:0]         sin_neg;
  logic [7:0]         sin_one;
  logic [7:0]         sin_two;
  logic [7:0]         cos_neg_q;
  logic [7:0]         cos_one_q;
  logic [7:0]         cos_two_q;
  logic [7:0]         sin_neg_q;
  logic [7:0]         sin_one_q;
  logic [7:0]         sin_two_q;
  logic signed [15:0] in_i_q;
  logic signed [15:0] in_q_q;

  txpc_booth_recode u_recode_cos (.value(cos_value), .neg(cos_neg), .one(cos_one), .two(cos_two));
  txpc_booth_recode u_recode_sin (.value(sin_value), .neg(sin_neg), .one(sin_one), .two(sin_two));

  always_ff @(posedge clk) begin
    cos_neg_q <= cos_neg;
    cos_one_q <= cos_one;
    cos_two_q <= cos_two;
    sin_neg_q <= sin_neg;
    sin_one_q <= sin_one;
    sin_two_q <= sin_two;
    in_i_q <= in_data[15:0];
    in_q_q <= in_data[31:16];
  end

  // CYCLE 2: PARTIAL PRODUCTS AND TREES
  // The I rail subtracts in_q * sin, which is the sum with every sin digit
  // negated.
  logic [9*WIDTH-1:0] i_cos_rows;
  logic [9*WIDTH-1:0] q_sin_rows;
  logic [9*WIDTH-1:0] i_sin_rows;
  logic [9*WIDTH-1:0] q_cos_rows;
  logic [WIDTH-1:0]   i_sum;
  logic [WIDTH-1:0]   i_carry;
  logic [WIDTH-1:0]   q_sum;
  logic [WIDTH-1:0]   q_carry;
  logic [WIDTH-1:0]   i_sum_q;
  logic [WIDTH-1:0]   i_carry_q;
  logic [WIDTH-1:0]   q_sum_q;
  logic [WIDTH-1:0]   q_carry_q;

  txpc_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(WIDTH)) u_i_cos (
    .a(in_i_q),
    .neg(cos_neg_q),
    .one(cos_one_q),
    .two(cos_two_q),
    .rows(i_cos_rows)
  );

  txpc_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(WIDTH)) u_q_sin (
    .a(in_q_q),
    .neg(~sin_neg_q),
    .one(sin_one_q),
    .two(sin_two_q),
    .rows(q_sin_rows)
  );

  txpc_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(WIDTH)) u_i_sin (
    .a(in_i_q),
    .neg(sin_neg_q),
    .one(sin_one_q),
    .two(sin_two_q),
    .rows(i_sin_rows)
  );

  txpc_booth_rows #(.A_WIDTH(16), .DIGITS(8), .WIDTH(WIDTH)) u_q_cos (
    .a(in_q_q),
    .neg(cos_neg_q),
    .one(cos_one_q),
    .two(cos_two_q),
    .rows(q_cos_rows)
  );

  txpc_csa_tree #(.ROWS(19), .WIDTH(WIDTH)) u_i_tree (
    .rows({HALF, q_sin_rows, i_cos_rows}),
    .sum(i_sum),
    .carry(i_carry)
  );

  txpc_csa_tree #(.ROWS(19), .WIDTH(WIDTH)) u_q_tree (
    .rows({HALF, q_cos_rows, i_sin_rows}),
    .sum(q_sum),
    .carry(q_carry)
  );

  always_ff @(posedge clk) begin
    i_sum_q <= i_sum;
    i_carry_q <= i_carry;
    q_sum_q <= q_sum;
    q_carry_q <= q_carry;
  end

  // CYCLE 3: FINAL ADD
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

  // CYCLE 4: SATURATE
  logic               i_high;
  logic               i_low;
  logic               q_high;
  logic               q_low;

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
      saturated <= valid_pipe[2] & (i_high | i_low | q_high | q_low);
    end
  end

endmodule
