// One Horner step of the interpolator, a multiply-add over three cycles.
module txpc_horner_step #(
  parameter int A_WIDTH = 19,
  parameter int C_WIDTH = 20,
  parameter int C_SHIFT = 16,
  parameter int OUT_SHIFT = 12,
  parameter int OUT_WIDTH = 25
) (
  input  logic                        clk,
  input  logic [8:0]                  neg,      // digit 8 carries bit 15 of the unsigned mu
  input  logic [8:0]                  one,
  input  logic [8:0]                  two,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [C_WIDTH-1:0]   c,
  output logic signed [OUT_WIDTH-1:0] s
);

  localparam int WIDTH = OUT_WIDTH + OUT_SHIFT;
  localparam int ROWS = 11;
  localparam int PARTIAL = 4;

  logic [10*WIDTH-1:0]      product_rows;
  logic [WIDTH-1:0]         addend;
  logic [PARTIAL*WIDTH-1:0] partial;
  logic [PARTIAL*WIDTH-1:0] partial_q;
  logic [2*WIDTH-1:0]       pair;
  logic [WIDTH-1:0]         sum_q;
  logic [WIDTH-1:0]         carry_q;
  logic [WIDTH-1:0]         total;

  // PARTIAL PRODUCTS AND ADDEND
  txpc_booth_rows #(
    .A_WIDTH(A_WIDTH),
    .DIGITS(9),
    .WIDTH(WIDTH)
  ) u_rows (
    .a(a),
    .neg(neg),
    .one(one),
    .two(two),
    .rows(product_rows)
  );

  assign addend = WIDTH'(c) << C_SHIFT;

  // FIRST CYCLE: UPPER TREE LEVELS
  txpc_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .KEEP(PARTIAL)
  ) u_upper (
    .rows({addend, product_rows}),
    .reduced(partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // SECOND CYCLE: LOWER TREE LEVELS
  txpc_csa_tree #(
    .ROWS(PARTIAL),
    .WIDTH(WIDTH),
    .KEEP(2)
  ) u_lower (
    .rows(partial_q),
    .reduced(pair)
  );

  always_ff @(posedge clk) begin
    sum_q <= pair[0 +: WIDTH];
    carry_q <= pair[WIDTH +: WIDTH];
  end

  // THIRD CYCLE: FINAL ADD AND FLOOR SHIFT
  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    s <= OUT_WIDTH'(total >> OUT_SHIFT);
  end

endmodule
