// Phase accumulator of the chirped NCO, with its CORDIC.
module txpc_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic [63:0] freq,
  input  logic        phase_reset,
  output logic        out_valid,
  output logic [15:0] cos_value,
  output logic [15:0] sin_value,
  output logic        busy
);

  // INPUT REGISTERS
  // The step is taken a cycle after fire, so the phase loop starts from
  // registers and not from the slip decision.
  logic        step_q;
  logic [63:0] freq_q;
  logic        phase_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 1'b0;
    end else begin
      step_q <= step;
    end
  end

  always_ff @(posedge clk) begin
    freq_q <= freq;
    phase_reset_q <= phase_reset;
  end

  // PHASE ACCUMULATOR
  logic [63:0] phase;
  logic [63:0] phase_now;

  assign phase_now = phase_reset_q ? 64'd0 : phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (step_q) begin
      phase <= phase_now + freq_q;
    end
  end

  // SINE AND COSINE
  logic cordic_busy;

  txpc_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(step_q),
    .in_phase(phase_now[63:46]),
    .out_valid(out_valid),
    .cos_value(cos_value),
    .sin_value(sin_value),
    .busy(cordic_busy)
  );

  assign busy = step_q | cordic_busy;

endmodule
