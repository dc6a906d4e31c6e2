// Folded linear-phase droop-compensation FIR with shift-add constant multipliers.
module txpc_fir
  import txpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [DATA_WIDTH-1:0] in_data,
  output logic                  out_valid,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic                  busy
);

  // CANONICAL SIGNED DIGITS

  localparam int HALF = (FIR_TAPS - 1) / 2;
  localparam int DIGITS = FIR_COEFFICIENT_WIDTH + 2;

  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      digit = 0;
      if ((rest & 1) != 0) begin
        digit = 2 - (rest & 3);
      end
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  function automatic int magnitude_sum();
    int sum;
    sum = 0;
    for (int j = 0; j < FIR_TAPS; j++) begin
      sum = sum + ((FIR_COEFFICIENTS[j] < 0) ? -int'(FIR_COEFFICIENTS[j]) : int'(FIR_COEFFICIENTS[j]));
    end
    return sum;
  endfunction

  // Counts nonzero digits of the folded taps, selected by sign (+1, -1, or 0 for both).
  function automatic int digit_count(int sign);
    int count;
    int digit;
    count = 0;
    for (int j = 0; j <= HALF; j++) begin
      for (int k = 0; k < DIGITS; k++) begin
        digit = csd_digit(int'(FIR_COEFFICIENTS[j]), k);
        if (digit != 0 && (sign == 0 || digit == sign)) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // Returns the tap (field 0), shift (field 1) or negation flag (field 2) of one term.
  function automatic int term_field(int slot, int field);
    int count;
    int digit;
    count = 0;
    for (int j = 0; j <= HALF; j++) begin
      for (int k = 0; k < DIGITS; k++) begin
        digit = csd_digit(int'(FIR_COEFFICIENTS[j]), k);
        if (digit != 0) begin
          if (count == slot) begin
            return (field == 0) ? j : (field == 1) ? k : int'(digit < 0);
          end
          count = count + 1;
        end
      end
    end
    return 0;
  endfunction

  // SIZES

  localparam int PRE_WIDTH = SAMPLE_WIDTH + 1;
  localparam int ACC_WIDTH = SAMPLE_WIDTH + $clog2(magnitude_sum()) + 1;
  localparam int TERMS = digit_count(0);
  localparam int LEVELS = $clog2(TERMS + 1);  // terms and the rounding constant
  localparam int SLOTS = 1 << LEVELS;
  localparam int FIRST = SLOTS / 16;  // terms per sum in the first tree stage
  localparam int TOP_BIT = FIR_SCALE_BITS + SAMPLE_WIDTH - 1;

  // Each negated term is formed as an inverse, so its +1 is folded into the rounding constant.
  localparam logic signed [ACC_WIDTH-1:0] ROUND_CONSTANT = ACC_WIDTH'((1 << (FIR_SCALE_BITS - 1)) + digit_count(-1));

  if (LEVELS < 4 || LEVELS > 6) begin : g_unsupported
    $error("the adder tree takes 9 to 64 inputs");
  end

  // VALID PIPELINE

  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], in_valid};
    end
  end

  assign out_valid = valid[5];
  assign busy = in_valid || (valid != '0);

  // DATAPATH PER RAIL

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail

    logic signed [SAMPLE_WIDTH-1:0] sample;
    logic signed [SAMPLE_WIDTH-1:0] delay_line [FIR_TAPS-1];
    logic signed [SAMPLE_WIDTH-1:0] tap [FIR_TAPS];  // after this sample shifts in
    logic signed [PRE_WIDTH-1:0] pre_sum [HALF+1];
    logic signed [ACC_WIDTH-1:0] term [SLOTS];
    logic signed [ACC_WIDTH-1:0] first_next [16];
    logic signed [ACC_WIDTH-1:0] first_sum [16];
    logic signed [ACC_WIDTH-1:0] second_sum [4];
    logic signed [ACC_WIDTH-1:0] accumulator;
    logic overflow;
    logic [SAMPLE_WIDTH-1:0] saturated;
    logic [SAMPLE_WIDTH-1:0] result;

    assign sample = in_data[SAMPLE_WIDTH*rail +: SAMPLE_WIDTH];

    // Delay line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < FIR_TAPS - 1; k++) begin
          delay_line[k] <= '0;
        end
      end else if (in_valid) begin
        delay_line[0] <= sample;
        for (int k = 1; k < FIR_TAPS - 1; k++) begin
          delay_line[k] <= delay_line[k-1];
        end
      end
    end

    // Pre-add of symmetric taps
    assign tap[0] = sample;
    for (genvar k = 1; k < FIR_TAPS; k++) begin : g_tap
      assign tap[k] = delay_line[k-1];
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        for (int j = 0; j < HALF; j++) begin
          pre_sum[j] <= PRE_WIDTH'(tap[j]) + PRE_WIDTH'(tap[FIR_TAPS-1-j]);
        end
        pre_sum[HALF] <= PRE_WIDTH'(tap[HALF]);
      end
    end

    // Shifted terms
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_term
      if (slot < TERMS) begin : g_digit
        localparam int TAP = term_field(slot, 0);
        localparam int SHIFT = term_field(slot, 1);
        localparam bit NEGATIVE = term_field(slot, 2) != 0;
        logic signed [ACC_WIDTH-1:0] shifted;
        assign shifted = ACC_WIDTH'(pre_sum[TAP]) <<< SHIFT;
        assign term[slot] = NEGATIVE ? ~shifted : shifted;
      end else if (slot == TERMS) begin : g_round
        assign term[slot] = ROUND_CONSTANT;
      end else begin : g_zero
        assign term[slot] = '0;
      end
    end

    // Adder tree, sixteen and four partial sums
    for (genvar g = 0; g < 16; g++) begin : g_first
      if (FIRST == 1) begin : g_one
        assign first_next[g] = term[g];
      end else if (FIRST == 2) begin : g_two
        assign first_next[g] = term[2*g] + term[2*g+1];
      end else begin : g_four
        assign first_next[g] = (term[4*g] + term[4*g+1]) + (term[4*g+2] + term[4*g+3]);
      end
    end

    always_ff @(posedge clk) begin
      if (valid[1]) begin
        first_sum <= first_next;
      end
    end

    always_ff @(posedge clk) begin
      if (valid[2]) begin
        for (int b = 0; b < 4; b++) begin
          second_sum[b] <= (first_sum[4*b] + first_sum[4*b+1]) + (first_sum[4*b+2] + first_sum[4*b+3]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid[3]) begin
        accumulator <= (second_sum[0] + second_sum[1]) + (second_sum[2] + second_sum[3]);
      end
    end

    // Saturate and drop the fraction
    assign overflow = accumulator[ACC_WIDTH-1:TOP_BIT] != {(ACC_WIDTH-TOP_BIT){accumulator[ACC_WIDTH-1]}};
    assign saturated = overflow ? {accumulator[ACC_WIDTH-1], {(SAMPLE_WIDTH-1){!accumulator[ACC_WIDTH-1]}}} : accumulator[TOP_BIT:FIR_SCALE_BITS];

    always_ff @(posedge clk) begin
      if (valid[4]) begin
        result <= saturated;
      end
    end

  end

  assign out_data = {g_rail[1].result, g_rail[0].result};

endmodule
