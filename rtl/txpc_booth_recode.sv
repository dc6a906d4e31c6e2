// Radix-4 Booth recoder for a 16-bit multiplier.
module txpc_booth_recode (
  input  logic [15:0] value,
  output logic [7:0]  neg,
  output logic [7:0]  one,
  output logic [7:0]  two
);

  logic [16:0] padded;

  assign padded = {value, 1'b0};

  // DIGITS
  for (genvar k = 0; k < 8; k++) begin : g_digit
    logic high;
    logic mid;
    logic low;

    assign high = padded[2*k+2];
    assign mid = padded[2*k+1];
    assign low = padded[2*k];
    assign neg[k] = high;
    assign one[k] = mid ^ low;
    assign two[k] = (high & ~mid & ~low) | (~high & mid & low);
  end

endmodule
