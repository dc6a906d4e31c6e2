// Carry-save reduction of a set of rows to a given number of rows.
module txpc_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter int KEEP = 2
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [KEEP*WIDTH-1:0] reduced
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int level = 0; level < 32; level++) begin
      if (count > KEEP) begin
        count = 2 * (count / 3) + count % 3;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LEFT = rows_after(LEVELS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  // INPUT ROWS
  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign stage[0][r] = rows[r*WIDTH +: WIDTH];
  end

  // FULL-ADDER LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(level + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = stage[level][3*g];
      assign b = stage[level][3*g+1];
      assign c = stage[level][3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign stage[level+1][2*g] = a ^ b ^ c;
      assign stage[level+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign stage[level+1][r-GROUPS] = stage[level][r];
    end

    for (genvar r = OUT_ROWS; r < ROWS; r++) begin : g_unused
      assign stage[level+1][r] = '0;
    end
  end

  // OUTPUT ROWS
  for (genvar r = 0; r < KEEP; r++) begin : g_output
    if (r < LEFT) begin : g_row
      assign reduced[r*WIDTH +: WIDTH] = stage[LEVELS][r];
    end else begin : g_empty
      assign reduced[r*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
