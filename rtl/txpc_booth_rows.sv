// Partial-product rows of a signed multiplicand times a Booth-recoded multiplier.
module txpc_booth_rows #(
  parameter int A_WIDTH = 16,
  parameter int DIGITS = 8,
  parameter int WIDTH = 34
) (
  input  logic signed [A_WIDTH-1:0]     a,
  input  logic [DIGITS-1:0]             neg,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [(DIGITS+1)*WIDTH-1:0]   rows
);

  localparam int N = A_WIDTH + 1;

  // Each row is kept as an unsigned value with its sign bit inverted, which
  // stands for the row plus 2^(N-1). The bias row takes all those offsets
  // back, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] offset_sum();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - ({{(WIDTH-1){1'b0}}, 1'b1} << (N - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSETS = offset_sum();

  logic signed [N-1:0] single;
  logic signed [N-1:0] double;

  assign single = N'(a);
  assign double = {a, 1'b0};

  // DIGIT ROWS
  // A negative digit takes the one's complement here and gets its +1 in the
  // free low bits of the next row.
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [N-1:0] selected;
    logic [N-1:0] signed_row;
    logic [N-1:0] unsigned_row;
    logic [WIDTH-1:0] placed;

    assign selected = one[k] ? single : (two[k] ? double : '0);
    assign signed_row = selected ^ {N{neg[k]}};
    assign unsigned_row = {~signed_row[N-1], signed_row[N-2:0]};
    assign placed = WIDTH'(unsigned_row) << (2 * k);

    if (k == 0) begin : g_first
      assign rows[k*WIDTH +: WIDTH] = placed;
    end else begin : g_next
      assign rows[k*WIDTH +: WIDTH] = placed | (WIDTH'(neg[k-1]) << (2 * k - 2));
    end
  end

  // BIAS ROW
  assign rows[DIGITS*WIDTH +: WIDTH] = OFFSETS | (WIDTH'(neg[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
