// Delay and frequency evaluators with the per-output slip decision.
module txpc_timing_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  win_count,
  input  logic        skid_ready,
  input  logic        sw_valid,
  input  logic        sw_ready,
  input  logic [15:0] sw_mark,
  input  logic [32:0] sw_d0,
  input  logic [32:0] sw_d1,
  input  logic [32:0] sw_d2,
  input  logic [32:0] sw_d3,
  input  logic [32:0] sw_f0,
  input  logic [32:0] sw_f1,
  input  logic [32:0] sw_f2,
  input  logic        sw_phase_reset,
  output logic        sw_taken,
  output logic        fire,
  output logic [1:0]  adv,
  output logic [15:0] mu,
  output logic [63:0] freq,
  output logic        phase_reset,
  output logic        delay_jump,
  output logic        busy
);

  // Integer delay E_t = ceil(D) at 16 fraction bits, and mu = E_t - D.
  function automatic logic signed [12:0] target_of(input logic [27:0] delay_q16);
    return {delay_q16[27], delay_q16[27:16]} + {12'd0, |delay_q16[15:0]};
  endfunction

  function automatic logic [15:0] mu_of(input logic [15:0] fraction);
    return 16'd0 - fraction;
  endfunction

  // STATE
  logic [79:0]        delay0;           // D for the next output
  logic [79:0]        delay1;
  logic [79:0]        delay2;
  logic [79:0]        delay3;
  logic [63:0]        freq0;            // f0 for the next output
  logic [63:0]        freq1;
  logic [63:0]        freq2;
  logic signed [12:0] applied;          // E
  logic [15:0]        position;         // w + 1
  logic signed [12:0] target_run;       // E_t of delay0
  logic [15:0]        mu_run;
  logic [27:0]        load_seen;        // sw_d0 behind target_new and mu_new
  logic signed [12:0] target_new;
  logic [15:0]        mu_new;

  // SWITCH DECISION
  // target_new and mu_new are a cycle behind sw_d0, so a set whose order-0
  // term has just changed waits one cycle as if it were still loading.
  logic        load_fresh;
  logic        switch_due;
  logic        switch_now;
  logic        switch_wait;

  assign load_fresh = sw_d0[31:4] == load_seen;
  assign switch_due = sw_valid & ($signed(position - sw_mark) >= 16'sd0);
  assign switch_now = switch_due & sw_ready & load_fresh;
  assign switch_wait = switch_due & ~(sw_ready & load_fresh);

  // SLIP CANDIDATES
  logic signed [13:0] error_run;
  logic signed [13:0] error_new;
  logic               up_run;
  logic               down_run;
  logic               up_new;
  logic               down_new;
  logic               room4;
  logic               room5;
  logic               room6;
  logic               enough_run;
  logic               enough_new;
  logic               slip_up;
  logic               slip_down;
  logic               jump;

  assign error_run = 14'(target_run) - 14'(applied);
  assign error_new = 14'(target_new) - 14'(applied);
  assign up_run = ~error_run[13] & (error_run != 14'sd0);
  assign down_run = error_run[13];
  assign up_new = ~error_new[13] & (error_new != 14'sd0);
  assign down_new = error_new[13];

  assign room4 = win_count >= 4'd4;
  assign room5 = win_count >= 4'd5;
  assign room6 = win_count >= 4'd6;
  assign enough_run = up_run ? room4 : (down_run ? room6 : room5);
  assign enough_new = up_new ? room4 : (down_new ? room6 : room5);

  // FIRE
  assign fire = rst_n & skid_ready & ~switch_wait & (switch_now ? enough_new : enough_run);
  assign sw_taken = fire & switch_now;
  assign busy = fire | (switch_due & sw_ready & ~load_fresh);

  assign slip_up = switch_now ? up_new : up_run;
  assign slip_down = switch_now ? down_new : down_run;
  assign adv = slip_up ? 2'd0 : (slip_down ? 2'd2 : 2'd1);
  assign mu = switch_now ? mu_new : mu_run;
  assign freq = switch_now ? {sw_f0[31:0], 32'd0} : freq0;
  assign phase_reset = switch_now & sw_phase_reset;

  assign jump = switch_now ? ((error_new > 14'sd1) | (error_new < -14'sd1))
                           : ((error_run > 14'sd1) | (error_run < -14'sd1));

  // LOADED TERMS
  logic [79:0] load0;
  logic [79:0] load1;
  logic [79:0] load2;
  logic [79:0] load3;
  logic [63:0] load_freq0;
  logic [63:0] load_freq1;
  logic [63:0] load_freq2;

  // Bit 32 of the order-0 sums falls off the top of the accumulators.
  assign load0 = {sw_d0[31:0], 48'd0};
  assign load1 = {{15{sw_d1[32]}}, sw_d1, 32'd0};
  assign load2 = {{31{sw_d2[32]}}, sw_d2, 16'd0};
  assign load3 = {{47{sw_d3[32]}}, sw_d3};
  assign load_freq0 = {sw_f0[31:0], 32'd0};
  assign load_freq1 = {{15{sw_f1[32]}}, sw_f1, 16'd0};
  assign load_freq2 = {{31{sw_f2[32]}}, sw_f2};

  // STEPPED VALUES
  // Both the running and the newly loaded set are stepped in parallel, so
  // fire and switch_now only steer the final multiplexers.
  logic [79:0] run_sum0;
  logic [79:0] run_sum1;
  logic [79:0] run_sum2;
  logic [79:0] load_sum0;
  logic [79:0] load_sum1;
  logic [79:0] load_sum2;
  logic [63:0] run_freq_sum0;
  logic [63:0] run_freq_sum1;
  logic [63:0] load_freq_sum0;
  logic [63:0] load_freq_sum1;

  assign run_sum0 = delay0 + delay1;
  assign run_sum1 = delay1 + delay2;
  assign run_sum2 = delay2 + delay3;
  assign load_sum0 = load0 + load1;
  assign load_sum1 = load1 + load2;
  assign load_sum2 = load2 + load3;
  assign run_freq_sum0 = freq0 + freq1;
  assign run_freq_sum1 = freq1 + freq2;
  assign load_freq_sum0 = load_freq0 + load_freq1;
  assign load_freq_sum1 = load_freq1 + load_freq2;

  // EVALUATOR REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay0 <= '0;
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
      freq0 <= '0;
      freq1 <= '0;
      freq2 <= '0;
      target_run <= '0;
      mu_run <= '0;
    end else if (fire && switch_now) begin
      delay0 <= load_sum0;
      delay1 <= load_sum1;
      delay2 <= load_sum2;
      delay3 <= load3;
      freq0 <= load_freq_sum0;
      freq1 <= load_freq_sum1;
      freq2 <= load_freq2;
      target_run <= target_of(load_sum0[79:52]);
      mu_run <= mu_of(load_sum0[67:52]);
    end else if (fire) begin
      delay0 <= run_sum0;
      delay1 <= run_sum1;
      delay2 <= run_sum2;
      freq0 <= run_freq_sum0;
      freq1 <= run_freq_sum1;
      target_run <= target_of(run_sum0[79:52]);
      mu_run <= mu_of(run_sum0[67:52]);
    end
  end

  // APPLIED DELAY AND WINDOW POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= '0;
      position <= '0;
      delay_jump <= 1'b0;
    end else begin
      delay_jump <= fire & jump;
      if (fire) begin
        applied <= applied + (slip_up ? 13'sd1 : (slip_down ? -13'sd1 : 13'sd0));
        position <= position + 16'(adv);
      end
    end
  end

  // NEXT SET
  // Captured only while sw_ready is high, and reset to values that agree
  // with a zero term, so that a set term still unknown in simulation
  // cannot make fire unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_seen <= '0;
      target_new <= '0;
      mu_new <= '0;
    end else if (sw_ready) begin
      load_seen <= sw_d0[31:4];
      target_new <= target_of(sw_d0[31:4]);
      mu_new <= mu_of(sw_d0[19:4]);
    end
  end

endmodule
