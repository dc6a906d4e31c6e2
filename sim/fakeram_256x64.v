// Simulation model of the fakeram_256x64 SRAM macro with overwriting writes.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];
  integer    row;

  // Unknown controls spoil what they may have written, as the macro would.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx) begin
      rd_out <= 64'bx;
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (row = 0; row < 256; row = row + 1) begin
            memory[row] <= 64'bx;
          end
        end else begin
          memory[addr_in] <= 64'bx;
        end
      end
    end else begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 64'bx;
      end
    end
  end

endmodule
