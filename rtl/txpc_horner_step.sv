// One Horner step of the interpolator, a multiply-add over two cycles.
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

  logic [10*WIDTH-1:0] product_rows;
  logic [WIDTH-1:0]    addend;
  logic [WIDTH-1:0]    tree_sum;
  logic [WIDTH-1:0]    tree_carry;
  logic [WIDTH-1:0]    sum_q;
  logic [WIDTH-1:0]    carry_q;
  logic [WIDTH-1:0]    total;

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

  // FIRST CYCLE: CARRY-SAVE TREE
  txpc_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows({addend, product_rows}),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // SECOND CYCLE: FINAL ADD AND FLOOR SHIFT
  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    s <= OUT_WIDTH'(total >> OUT_SHIFT);
  end

endmodule
