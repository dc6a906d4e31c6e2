`timescale 1ns / 1ps

module txpc_column_tb;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h5458_5043;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;  // major 1, minor 1
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_BRIDGE = 14'h004;
  localparam logic [13:0] ADDR_REVISION = 14'h008;
  localparam logic [13:0] ADDR_STATUS = 14'h010;
  localparam logic [13:0] ADDR_SLOT = 14'h014;
  localparam logic [13:0] ADDR_SLOT_TIME = 14'h018;
  localparam logic [13:0] ADDR_COEF = 14'h400;

  // COLUMN
  localparam int COPIES = 4;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [31:0] in_data [COPIES] = '{default: '0};
  logic in_valid [COPIES] = '{default: 1'b0};
  wire in_ready [COPIES];
  wire [31:0] out_data [COPIES];
  wire out_valid [COPIES];
  logic out_ready [COPIES] = '{default: 1'b1};
  logic s_apb_psel = 1'b0;
  logic s_apb_penable = 1'b0;
  logic s_apb_pwrite = 1'b0;
  logic [15:0] s_apb_paddr = '0;
  logic [31:0] s_apb_pwdata = '0;
  wire [31:0] s_apb_prdata;
  wire s_apb_pready;
  wire s_apb_pslverr;
  logic s_slot_strobe = 1'b0;
  logic [31:0] s_time_base = '0;
  logic s_rst_n = 1'b0;
  logic s_presetn = 1'b0;
  logic s_scan_en = 1'b0;
  logic [8:0] s_scan_in = '0;
  wire [8:0] n_scan_out;

  txpc_column dut (
    .clk(clk),
    .pclk(pclk),
    .in0_data(in_data[0]),
    .in0_valid(in_valid[0]),
    .in0_ready(in_ready[0]),
    .in1_data(in_data[1]),
    .in1_valid(in_valid[1]),
    .in1_ready(in_ready[1]),
    .in2_data(in_data[2]),
    .in2_valid(in_valid[2]),
    .in2_ready(in_ready[2]),
    .in3_data(in_data[3]),
    .in3_valid(in_valid[3]),
    .in3_ready(in_ready[3]),
    .out0_data(out_data[0]),
    .out0_valid(out_valid[0]),
    .out0_ready(out_ready[0]),
    .out1_data(out_data[1]),
    .out1_valid(out_valid[1]),
    .out1_ready(out_ready[1]),
    .out2_data(out_data[2]),
    .out2_valid(out_valid[2]),
    .out2_ready(out_ready[2]),
    .out3_data(out_data[3]),
    .out3_valid(out_valid[3]),
    .out3_ready(out_ready[3]),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .s_slot_strobe(s_slot_strobe),
    .s_time_base(s_time_base),
    .s_rst_n(s_rst_n),
    .s_presetn(s_presetn),
    .s_scan_en(s_scan_en),
    .s_scan_in(s_scan_in),
    .n_scan_out(n_scan_out)
  );

  `include "txpc_bench_common.svh"

  // RANDOM STREAMS
  logic [31:0] gap_state [COPIES];
  logic [31:0] stall_state [COPIES];

  // CASE FILES
  // The case is loaded twice: the second pass replays it after a core reset of the whole column.
  int case_samples;
  int case_segments;

  task automatic load_case();
    int outputs;

    read_case();
    case_samples = stimulus.size();
    case_segments = segment_first.size();

    // second pass
    outputs = expected_data.size();
    for (int i = 0; i < case_samples; i++) stimulus.push_back(stimulus[i]);
    for (int i = 0; i < case_segments; i++) segment_first.push_back(segment_first[i] + outputs);
    for (int i = 0; i < outputs; i++) begin
      expected_data.push_back(expected_data[i]);
      expected_window.push_back(expected_window[i]);
    end
    segment_first.push_back(expected_data.size());
    $display("case %s: %0d input samples, %0d expected outputs in %0d segments, run twice on %0d copies", test_name,
             case_samples, outputs, case_segments, COPIES);
  endtask

  // SLOT STROBE AND INPUT STREAMS
  // One process drives both, so that a strobe can go out with a sample. Copy k registers the strobe k cycles
  // after copy 0, so stream k holds that sample back k cycles and every copy takes it as the mark.
  int strobes_requested = 0;
  int strobes_sent = 0;
  int strobe_cycle = -1000000;
  bit strobe_with_sample = 0;
  logic [31:0] strobe_time;
  logic [31:0] free_time_base = 32'h7000_0000;
  int samples_requested = 0;
  int samples_sent [COPIES] = '{default: 0};
  int hold_index = -1;  // sample that went out with the last strobe
  int hold_cycle = 0;

  always @(posedge clk) begin
    bit present [COPIES];

    for (int k = 0; k < COPIES; k++) begin
      if (in_valid[k] === 1'b1 && in_ready[k] === 1'b1) samples_sent[k]++;
      gap_state[k] = scramble(gap_state[k]);
      present[k] = samples_sent[k] < samples_requested && cycle + 1 >= strobe_cycle + STROBE_GAP
                   && !(gap_pct > 0 && gap_state[k] % 100 < gap_pct)
                   && !(samples_sent[k] == hold_index && cycle + 1 < hold_cycle + k);
    end

    // The time base counts between strobes, so that a latch outside the strobe cycle shows.
    free_time_base = free_time_base + 1;
    if (strobes_sent < strobes_requested && (!strobe_with_sample || present[0])) begin
      s_slot_strobe <= 1'b1;
      s_time_base <= strobe_time;
      if (strobe_with_sample) begin
        hold_index = samples_sent[0];
        hold_cycle = cycle + 1;
        for (int k = 1; k < COPIES; k++) begin
          if (samples_sent[k] > hold_index)
            fail($sformatf("copy %0d is ahead of copy 0 at a strobe with a sample", k));
          if (samples_sent[k] == hold_index) present[k] = 1'b0;
        end
      end else strobe_cycle = cycle + 1;
      strobes_sent++;
    end else begin
      s_slot_strobe <= 1'b0;
      s_time_base <= free_time_base;
    end

    for (int k = 0; k < COPIES; k++) begin
      if (present[k]) begin
        in_valid[k] <= 1'b1;
        in_data[k] <= stimulus[samples_sent[k]];
      end else begin
        in_valid[k] <= 1'b0;
        in_data[k] <= ~gap_state[k];
      end
    end
  end

  task automatic send_strobe(logic [31:0] time_value);
    strobe_time = time_value;
    strobe_with_sample = 0;
    strobes_requested++;
    wait (strobes_sent == strobes_requested);
    @(posedge clk);
  endtask

  // The strobe waits for copy 0's next sample and goes out with it.
  task automatic request_strobe_with_sample(logic [31:0] time_value);
    strobe_time = time_value;
    strobe_with_sample = 1;
    strobes_requested++;
  endtask

  // OUTPUT STALLS
  always @(posedge clk) begin
    for (int k = 0; k < COPIES; k++) begin
      stall_state[k] = scramble(stall_state[k]);
      out_ready[k] <= !(stall_pct > 0 && stall_state[k] % 100 < stall_pct);
    end
  end

  // OUTPUT CHECK
  int output_segment [COPIES] = '{default: 0};
  int expected_index [COPIES] = '{default: 0};
  int outputs_checked [COPIES] = '{default: 0};
  bit column_checking = 0;
  logic [31:0] column_outputs [COPIES][$];

  function automatic void check_output(int k, logic [31:0] data);
    int index;

    index = expected_index[k];
    if (stream_closed || output_segment[k] >= segment_first.size() - 1
        || index >= segment_first[output_segment[k] + 1]) begin
      fail($sformatf("copy %0d: extra output %h in segment %0d", k, data, output_segment[k]));
      return;
    end
    if (data !== expected_data[index])
      fail($sformatf("copy %0d: output %0d of segment %0d (window %0d): got %h, expected %h", k,
                     index - segment_first[output_segment[k]], output_segment[k], expected_window[index], data,
                     expected_data[index]));
    expected_index[k]++;
    outputs_checked[k]++;
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < COPIES; k++) begin
      if (output_segment[k] < segment_requests) begin
        output_segment[k]++;
        if (output_segment[k] < segment_first.size() - 1) expected_index[k] = segment_first[output_segment[k]];
        else fail($sformatf("copy %0d: no expected segment %0d for the core reset", k, output_segment[k]));
      end
      if (armed && out_valid[k] === 1'b1 && out_ready[k] === 1'b1) begin
        if (column_checking) column_outputs[k].push_back(out_data[k]);
        else check_output(k, out_data[k]);
      end
    end
  end

  // APB REQUESTER
  always @(posedge pclk) step_apb_requester();

  task automatic read_id(int hop, string where);
    logic [31:0] data;
    bit error;
    bit done;

    apb_transfer(1'b0, {2'(hop), ADDR_ID}, '0, data, error, done);
    if (!done || error || data !== ID_VALUE)
      fail($sformatf("%s: ID of copy %0d read %h with %s", where, hop, data, outcome(done, error)));
  endtask

  task automatic read_revision(string where);
    logic [31:0] data;
    bit error;
    bit done;

    for (int hop = 0; hop < COPIES; hop++) begin
      apb_transfer(1'b0, {2'(hop), ADDR_REVISION}, '0, data, error, done);
      if (!done || error || data !== REVISION_VALUE)
        fail($sformatf("%s: REVISION of copy %0d read %h with %s", where, hop, data, outcome(done, error)));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    bit done;
    bit ready;

    for (int hop = 0; hop < COPIES; hop++) begin
      ready = 0;
      for (int poll = 0; poll < 60 && !ready; poll++) begin
        apb_transfer(1'b0, {2'(hop), ADDR_BRIDGE}, '0, data, error, done);
        ready = done && !error && data[1:0] === 2'b00;
      end
      if (!ready) fail($sformatf("BRIDGE of copy %0d still shows a core reset or a busy handshake", hop));
    end
    repeat (4) @(posedge clk);
  endtask

  // RESETS
  function automatic int next_segment_base();
    return samples_requested;
  endfunction

  task automatic core_reset(int hold);
    logic [31:0] data;
    bit error;
    bit done;

    pulse_core_reset(hold);

    // first pclk cycle after the release
    apb_transfer(1'b0, {2'(COPIES - 1), ADDR_SLOT}, '0, data, error, done);
    if (!done) fail("SLOT read of the last copy right after a core reset did not complete");
    wait_core_ready();
    read_revision("core reset");
  endtask

  task automatic apb_reset(int hold);
    pulse_apb_reset(hold);
    read_id(COPIES - 1, "first access after an APB reset");
    read_revision("APB reset");
  endtask

  // PORT CHECKS
  bit held_valid [COPIES] = '{default: 1'b0};
  logic [31:0] held_data [COPIES];

  // A pulse shorter than a cycle is never low at an edge, so its release is taken from the pin.
  always @(posedge s_rst_n) clk_edges_released = 0;

  always @(posedge clk) begin
    count_clk_edges();
    for (int k = 0; k < COPIES; k++) begin
      if (core_low_edges >= 5 && scan_quiet_edges >= 5 && (in_ready[k] !== 1'b0 || out_valid[k] !== 1'b0))
        fail($sformatf("copy %0d: in_ready or out_valid is not low with the core in reset", k));
      if (armed && core_high_edges > RESET_SETTLE && clk_edges_released > RESET_SETTLE && held_valid[k]
          && (out_valid[k] !== 1'b1 || out_data[k] !== held_data[k]))
        fail($sformatf("copy %0d: output changed before its transfer", k));
      held_valid[k] = out_valid[k] === 1'b1 && out_ready[k] !== 1'b1;
      held_data[k] = out_data[k];
      if (armed && $isunknown({in_ready[k], out_valid[k]}))
        fail($sformatf("copy %0d: in_ready or out_valid is unknown", k));
    end
    if (armed && $isunknown(n_scan_out)) fail("n_scan_out is unknown after reset");
  end

  always @(posedge pclk) begin
    count_pclk_edges();
    if (apb_low_edges >= 5 && scan_quiet_pclk_edges >= 5 && s_apb_pready !== 1'b0)
      fail("s_apb_pready is not low with the APB domain in reset");
    if (armed && $isunknown(s_apb_pready)) fail("s_apb_pready is unknown after reset");
  end

  // STIMULUS COMMANDS
  bit apb_reset_done = 0;
  int skipped_accesses = 0;

  task automatic stream_samples(int count, string where);
    int progress_cycle;
    int sent_before;
    int least;

    if (samples_requested + count > stimulus.size()) abort({where, ": in.hex holds too few samples"});
    samples_requested += count;
    progress_cycle = cycle;
    sent_before = 0;
    least = 0;
    do begin
      @(posedge clk);
      least = samples_sent[0];
      for (int k = 1; k < COPIES; k++) if (samples_sent[k] < least) least = samples_sent[k];
      if (least != sent_before) begin
        sent_before = least;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > PROGRESS_TIMEOUT) begin
        fail({where, ": a copy took no input for too long"});
        return;
      end
    end while (least < samples_requested);
  endtask

  // An APB reset alone lands in the first long burst, and the streams must not notice.
  task automatic send_samples(int count, string where);
    if (count >= 64 && !apb_reset_done) begin
      apb_reset_done = 1;
      fork
        stream_samples(count, where);
        begin
          repeat (20) @(posedge clk);
          $display("APB reset at %0.3f ns, %0d samples into a burst of %0d", $realtime,
                   samples_sent[0] - (samples_requested - count), count);
          apb_reset(3);
        end
      join
    end else stream_samples(count, where);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(string where);
    int sent;
    int target;
    int segment;

    sent = samples_requested - segment_bases[segment_bases.size() - 1];
    @(posedge clk);
    for (int k = 0; k < COPIES; k++) begin
      segment = output_segment[k];
      if (segment >= segment_first.size() - 1) continue;
      target = expected_index[k];
      while (target < segment_first[segment + 1] && expected_window[target] < sent) target++;
      for (int waited = 0; expected_index[k] < target; waited++) begin
        if (waited > PROGRESS_TIMEOUT) begin
          fail($sformatf("%s: copy %0d is missing output %0d of segment %0d", where, k,
                         expected_index[k] - segment_first[segment], segment));
          break;
        end
        @(posedge clk);
      end
    end
  endtask

  task automatic command_write(logic [31:0] address, logic [31:0] data, string where);
    logic [31:0] rdata;
    bit error;
    bit done;

    if (address[15:14] != 2'd0) skipped_accesses++;
    else for (int hop = 0; hop < COPIES; hop++) begin
      apb_transfer(1'b1, {2'(hop), address[13:0]}, data, rdata, error, done);
      if (!done || error)
        fail($sformatf("%s: write to copy %0d ended with %s", where, hop, outcome(done, error)));
    end
  endtask

  task automatic command_read(logic [31:0] address, logic [31:0] data, logic [31:0] mask, string where);
    logic [31:0] rdata;
    bit error;
    bit done;

    if (address[15:14] != 2'd0) skipped_accesses++;
    else for (int hop = 0; hop < COPIES; hop++) begin
      apb_transfer(1'b0, {2'(hop), address[13:0]}, '0, rdata, error, done);
      if (!done || error || (rdata & mask) !== data)
        fail($sformatf("%s: read of copy %0d gave %h with %s", where, hop, rdata, outcome(done, error)));
    end
  endtask

  task automatic command_error(logic [31:0] address, string where);
    logic [31:0] rdata;
    bit error;
    bit done;

    if (address[15:14] != 2'd0) skipped_accesses++;
    else for (int hop = 0; hop < COPIES; hop++) begin
      apb_transfer(1'b0, {2'(hop), address[13:0]}, '0, rdata, error, done);
      if (!done || !error)
        fail($sformatf("%s: read of copy %0d ended with %s", where, hop, outcome(done, error)));
    end
  endtask

  task automatic command_burst_strobe(logic [31:0] time_value, string where);
    request_strobe_with_sample(time_value);
  endtask

  task automatic run_pass(int pass);
    run_stim($sformatf("pass %0d, ", pass));
    drain($sformatf("end of pass %0d", pass));
    repeat (FLUSH_CYCLES) @(posedge clk);
  endtask

  // COLUMN CHECKS
  // Values that only the column shows: the time base after its hops, registers of one copy by hop, and a strobe
  // in mid-burst, which reaches each copy at the same sample when stream k runs k cycles behind stream 0.
  localparam logic [31:0] TIME_NO_MATCH = 32'h5A5A_A5A5;
  localparam logic [31:0] TIME_STEADY = 32'h0F0F_F0F0;
  localparam logic [31:0] TIME_TURNING = 32'hA5A5_5A5A;
  localparam int SET_STEADY = 14;
  localparam int SET_TURNING = 15;
  localparam logic [31:0] EIGHTH_TURN = 32'h2000_0000;  // frequency order 0, 32 fraction bits
  localparam logic [31:0] FULL_SCALE = 32'h7FFF_7FFF;
  localparam int COLUMN_SAMPLES = 400;
  localparam int TURN_AT_SAMPLE = 200;

  localparam logic [31:0] STATUS_NO_MATCH = 32'h2;
  localparam logic [31:0] STATUS_SATURATED = 32'h4;
  localparam logic [31:0] SLOT_LOADED = 32'h100;

  task automatic write_by_hop(int hop, logic [13:0] address, logic [31:0] data, string where);
    logic [31:0] rdata;
    bit error;
    bit done;

    apb_transfer(1'b1, {2'(hop), address}, data, rdata, error, done);
    if (!done || error) fail($sformatf("%s: write of %h to copy %0d ended with %s", where, address, hop,
                                       outcome(done, error)));
  endtask

  task automatic expect_by_hop(int hop, logic [13:0] address, logic [31:0] expected, string where);
    logic [31:0] data;
    bit error;
    bit done;

    apb_transfer(1'b0, {2'(hop), address}, '0, data, error, done);
    if (!done || error || data !== expected)
      fail($sformatf("%s: %h of copy %0d read %h with %s, expected %h", where, address, hop, data,
                     outcome(done, error), expected));
  endtask

  task automatic expect_every_copy(logic [13:0] address, logic [31:0] expected, string where);
    for (int hop = 0; hop < COPIES; hop++) expect_by_hop(hop, address, expected, where);
  endtask

  // Every term is zero but the common frequency of order 0, so the delay stays at 0 samples.
  task automatic write_set(int set, logic [31:0] frequency, logic [31:0] start, logic [31:0] control);
    logic [13:0] address;

    for (int hop = 0; hop < COPIES; hop++) begin
      for (int word = 0; word < 8; word++) begin
        address = ADDR_COEF + 14'(set * 'h40 + word * 8);
        write_by_hop(hop, address, word == 4 ? frequency : word == 7 ? start : 32'd0, "set write");
        write_by_hop(hop, address + 14'd4, word == 7 ? control : 32'd0, "set write");
      end
    end
  endtask

  // A sticky bit is cleared in one copy at a time, and the copies above keep it.
  task automatic clear_by_copy(logic [31:0] status_bit, string name);
    for (int cleared = 0; cleared < COPIES; cleared++) begin
      write_by_hop(cleared, ADDR_STATUS, status_bit, {name, " clear"});
      for (int hop = 0; hop < COPIES; hop++)
        expect_by_hop(hop, ADDR_STATUS, hop <= cleared ? 32'd0 : status_bit,
                      $sformatf("STATUS after %s was cleared in copy %0d", name, cleared));
    end
  endtask

  // The mid-burst strobe goes out from a process of its own, started without a
  // join: the simulator's coverage build fails to compile a fork that joins
  // inside this task.
  int turn_at_sample;
  bit turn_requested;

  task automatic column_checks();
    int base;
    int waited;

    column_checking = 1;
    gap_pct = 0;

    // core reset of the whole column
    @(posedge clk);
    #(period_ns * 0.37);
    s_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.61);
    s_rst_n = 1'b1;
    wait_core_ready();
    read_revision("core reset before the column checks");
    expect_every_copy(ADDR_STATUS, 32'd0, "after the core reset");
    expect_every_copy(ADDR_SLOT, 32'd0, "after the core reset");

    // time base after its hops, with no set to match
    send_strobe(TIME_NO_MATCH);
    repeat (STROBE_GAP) @(posedge clk);
    expect_every_copy(ADDR_SLOT_TIME, TIME_NO_MATCH, "strobe with no match");
    expect_every_copy(ADDR_SLOT, 32'd0, "strobe with no match");
    expect_every_copy(ADDR_STATUS, STATUS_NO_MATCH, "strobe with no match");
    clear_by_copy(STATUS_NO_MATCH, "NO_MATCH");

    // one set with the phase held, one turning by an eighth of a turn a sample from a phase reset
    write_set(SET_STEADY, 32'd0, TIME_STEADY, 32'h1);
    write_set(SET_TURNING, EIGHTH_TURN, TIME_TURNING, 32'h3);

    // A full-scale burst saturates the rotator from the switch on. The first strobe goes out with the first
    // sample, so the streams run k cycles apart, and the second lands in mid-burst.
    base = samples_requested;
    stimulus = stimulus[0:base - 1];
    for (int i = 0; i < COLUMN_SAMPLES; i++) stimulus.push_back(FULL_SCALE);
    request_strobe_with_sample(TIME_STEADY);
    turn_at_sample = base + TURN_AT_SAMPLE;
    turn_requested = 0;
    fork
      begin
        wait (samples_sent[0] >= turn_at_sample);
        request_strobe_with_sample(TIME_TURNING);
        turn_requested = 1;
      end
    join_none
    stream_samples(COLUMN_SAMPLES, "column burst");
    wait (turn_requested);
    wait (strobes_sent == strobes_requested);
    for (int k = 0; k < COPIES; k++) begin
      for (waited = 0; column_outputs[k].size() < COLUMN_SAMPLES && waited < PROGRESS_TIMEOUT; waited++)
        @(posedge clk);
    end
    repeat (FLUSH_CYCLES) @(posedge clk);

    // Every copy saw the same samples and marks, so the outputs agree.
    for (int k = 0; k < COPIES; k++) begin
      if (column_outputs[k].size() != COLUMN_SAMPLES)
        fail($sformatf("column burst: copy %0d gave %0d outputs for %0d samples", k, column_outputs[k].size(),
                       COLUMN_SAMPLES));
      else if (k > 0) begin
        for (int i = 0; i < COLUMN_SAMPLES; i++) begin
          if (column_outputs[k][i] !== column_outputs[0][i]) begin
            fail($sformatf("column burst: output %0d of copy %0d is %h, copy 0 gave %h", i, k,
                           column_outputs[k][i], column_outputs[0][i]));
            break;
          end
        end
      end
    end

    expect_every_copy(ADDR_SLOT_TIME, TIME_TURNING, "strobe in mid-burst");
    expect_every_copy(ADDR_SLOT, SLOT_LOADED | 32'(SET_TURNING), "strobe in mid-burst");
    expect_every_copy(ADDR_STATUS, STATUS_SATURATED, "full-scale burst");
    clear_by_copy(STATUS_SATURATED, "SATURATED");
    $display("column: %0d outputs of the full-scale burst compared in copies 0 to 3", column_outputs[0].size());
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    bit error;
    bit done;
    int last;

    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    request_state = seed_state(9);
    for (int k = 0; k < COPIES; k++) begin
      gap_state[k] = seed_state(1 + 2 * k);
      stall_state[k] = seed_state(2 + 2 * k);
    end
    load_case();

    // power-on reset
    power_on_reset();
    read_id(0, "first access after power-on reset");
    for (int hop = 1; hop < COPIES; hop++) read_id(hop, "power-on");
    read_revision("power-on");
    wait_core_ready();

    // first pass, with an APB reset in mid-traffic
    run_pass(1);
    if (!apb_reset_done) fail("the case has no burst of 64 samples for the APB reset");
    last = case_segments - 1;
    for (int k = 0; k < COPIES; k++)
      if (output_segment[k] != last || expected_index[k] != segment_first[last + 1])
        fail($sformatf("copy %0d: pass 1 ended at output %0d of segment %0d", k,
                       expected_index[k] - segment_first[output_segment[k]], output_segment[k]));

    // core reset alone, seen through the APB chain
    @(posedge clk);
    #(period_ns * 0.37);
    s_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    read_id(COPIES - 1, "core reset");
    apb_transfer(1'b0, {2'(COPIES - 1), ADDR_SLOT}, '0, data, error, done);
    if (!done || !error) fail($sformatf("SLOT of the last copy in core reset ended with %s", outcome(done, error)));
    repeat (4) @(posedge clk);
    #(period_ns * 0.61);
    s_rst_n = 1'b1;
    segment_bases.push_back(samples_requested);
    segment_requests++;
    apb_transfer(1'b0, {2'(COPIES - 1), ADDR_SLOT}, '0, data, error, done);
    if (!done) fail("SLOT read of the last copy right after the core reset did not complete");
    wait_core_ready();
    read_revision("core reset between the passes");

    // second pass
    run_pass(2);
    last = segment_first.size() - 2;
    for (int k = 0; k < COPIES; k++)
      if (output_segment[k] != last || expected_index[k] != segment_first[last + 1])
        fail($sformatf("copy %0d: pass 2 ended at output %0d of segment %0d", k,
                       expected_index[k] - segment_first[output_segment[k]], output_segment[k]));
    stream_closed = 1;
    $display("column: %0d, %0d, %0d and %0d outputs checked in copies 0 to 3", outputs_checked[0], outputs_checked[1],
             outputs_checked[2], outputs_checked[3]);

    // A stimulus access that already carries a hop count cannot be repeated for every copy.
    if (skipped_accesses > 0) $display("column: %0d stimulus accesses with a hop count left out", skipped_accesses);

    column_checks();
    finish_bench();
  end

endmodule
