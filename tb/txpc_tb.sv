`timescale 1ns / 1ps

module txpc_tb;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h5458_5043;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;  // release 1.1
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_BRIDGE = 16'h004;
  localparam logic [15:0] ADDR_REVISION = 16'h008;
  localparam logic [15:0] ADDR_STATUS = 16'h010;
  localparam logic [15:0] ADDR_SLOT = 16'h014;
  localparam logic [15:0] ADDR_SWEEP_LOW = 16'h7F0;   // set 15, word 6
  localparam logic [15:0] ADDR_SWEEP_HIGH = 16'h7F4;
  localparam logic [31:0] SLOT_STATE_BITS = 32'h0001_0100;

  // BENCH LIMITS
  localparam int IDLE_SETTLE = 32;
  localparam int MIN_IDLE_WINDOW = 200;
  localparam int SWEEP_OFFSETS = 41;
  localparam int RELEASE_EDGES = 5;
  localparam int START_LATENCY = 29;
  localparam int QUIET_CYCLES = 40;
  localparam real STALL_TOLERANCE = 0.005;

  // PLUSARGS
  string reset_sweep;
  int stall_max = 8;
  bit stall_single = 0;
  int max_latency = 0;
  bit print_figures = 0;
  bit forward_test = 0;
  logic [31:0] expected_revision = REVISION_VALUE;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
  wire in_ready;
  wire [31:0] out_data;
  wire out_valid;
  logic out_ready = 1'b1;
  logic s_apb_psel = 1'b0;
  logic s_apb_penable = 1'b0;
  logic s_apb_pwrite = 1'b0;
  logic [15:0] s_apb_paddr = '0;
  logic [31:0] s_apb_pwdata = '0;
  wire [31:0] s_apb_prdata;
  wire s_apb_pready;
  wire s_apb_pslverr;
  wire n_apb_psel;
  wire n_apb_penable;
  wire n_apb_pwrite;
  wire [15:0] n_apb_paddr;
  wire [31:0] n_apb_pwdata;
  logic [31:0] n_apb_prdata = '0;
  logic n_apb_pready = 1'b0;
  logic n_apb_pslverr = 1'b0;
  logic s_slot_strobe = 1'b0;
  logic [31:0] s_time_base = '0;
  wire n_slot_strobe;
  wire [31:0] n_time_base;
  logic s_rst_n = 1'b0;
  logic s_presetn = 1'b0;
  wire n_rst_n;
  wire n_presetn;
  logic s_scan_en = 1'b0;
  logic [8:0] s_scan_in = '0;
  wire n_scan_en;
  wire [8:0] n_scan_out;

  txpc dut (
    .clk(clk),
    .pclk(pclk),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .n_apb_psel(n_apb_psel),
    .n_apb_penable(n_apb_penable),
    .n_apb_pwrite(n_apb_pwrite),
    .n_apb_paddr(n_apb_paddr),
    .n_apb_pwdata(n_apb_pwdata),
    .n_apb_prdata(n_apb_prdata),
    .n_apb_pready(n_apb_pready),
    .n_apb_pslverr(n_apb_pslverr),
    .s_slot_strobe(s_slot_strobe),
    .s_time_base(s_time_base),
    .n_slot_strobe(n_slot_strobe),
    .n_time_base(n_time_base),
    .s_rst_n(s_rst_n),
    .s_presetn(s_presetn),
    .n_rst_n(n_rst_n),
    .n_presetn(n_presetn),
    .s_scan_en(s_scan_en),
    .s_scan_in(s_scan_in),
    .n_scan_en(n_scan_en),
    .n_scan_out(n_scan_out)
  );

  `include "txpc_bench_common.svh"

  // RANDOM STREAMS
  logic [31:0] gap_state;
  logic [31:0] stall_state;
  logic [31:0] completer_state;

  // CASE FILES
  int sample_cycle[];
  int sample_latency[];
  int output_cycle[];

  task automatic load_case();
    read_case();
    segment_first.push_back(expected_data.size());
    sample_cycle = new[stimulus.size()];
    sample_latency = new[stimulus.size()];
    output_cycle = new[expected_data.size()];
    foreach (sample_latency[i]) sample_latency[i] = -1;
    foreach (output_cycle[i]) output_cycle[i] = -1;
    $display("case %s: %0d input samples, %0d expected outputs in %0d segments", test_name,
             stimulus.size(), expected_data.size(), segment_first.size() - 1);
  endtask

  // SLOT STROBE AND INPUT STREAM
  // One process drives both, so that a strobe can go out with the first sample of a burst.
  int strobes_requested = 0;
  int strobes_sent = 0;
  int strobe_cycle = -1000000;
  int load_cycle = -1000000;
  bit strobe_with_sample = 0;
  logic [31:0] strobe_time;
  logic [31:0] free_time_base = 32'h7000_0000;
  int samples_requested = 0;
  int samples_sent = 0;
  int last_input_cycle = 0;
  int held_off_cycles = 0;

  always @(posedge clk) begin
    bit present;

    // input transfers
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      sample_cycle[samples_sent] = cycle;
      samples_sent++;
      last_input_cycle = cycle;
    end
    if (in_valid === 1'b1 && in_ready !== 1'b1 && s_rst_n === 1'b1) held_off_cycles++;

    // next sample
    gap_state = scramble(gap_state);
    present = samples_sent < samples_requested && cycle + 1 >= strobe_cycle + STROBE_GAP
              && !(gap_pct > 0 && gap_state % 100 < gap_pct);
    if (present) begin
      in_valid <= 1'b1;
      in_data <= stimulus[samples_sent];
    end else begin
      in_valid <= 1'b0;
      in_data <= ~gap_state;
    end

    // The time base counts between strobes, so that a latch outside the strobe cycle shows.
    free_time_base = free_time_base + 1;
    if (strobes_sent < strobes_requested && (!strobe_with_sample || present)) begin
      s_slot_strobe <= 1'b1;
      s_time_base <= strobe_time;
      if (!strobe_with_sample) strobe_cycle = cycle + 1;
      load_cycle = cycle + 1;
      strobes_sent++;
    end else begin
      s_slot_strobe <= 1'b0;
      s_time_base <= free_time_base;
    end
  end

  task automatic send_strobe(logic [31:0] time_value);
    strobe_time = time_value;
    strobe_with_sample = 0;
    strobes_requested++;
    wait (strobes_sent == strobes_requested);
    @(posedge clk);
  endtask

  // The strobe waits for the next samples command and goes out with its first sample.
  task automatic command_burst_strobe(logic [31:0] time_value, string where);
    strobe_time = time_value;
    strobe_with_sample = 1;
    strobes_requested++;
  endtask

  // OUTPUT STALLS
  int stall_left = 0;
  int stall_edges[$];

  always @(posedge clk) begin
    if (out_ready !== 1'b1) stall_edges.push_back(cycle);
    if (stall_left == 0 && stall_pct > 0 && !(stall_single && out_ready !== 1'b1)) begin
      stall_state = scramble(stall_state);
      if (stall_state % 100 < stall_pct) begin
        stall_state = scramble(stall_state);
        stall_left = stall_single ? 1 : 1 + int'(stall_state % stall_max);
      end
    end
    if (stall_left > 0) begin
      out_ready <= 1'b0;
      stall_left--;
    end else out_ready <= 1'b1;
  end

  // OUTPUT CHECK
  int output_segment = 0;
  int expected_index = 0;
  int newest_window = -1000000;
  int last_output_cycle = 0;
  int largest_latency = -1;
  int largest_latency_sample = -1;
  int mismatches = 0;
  int outputs_checked = 0;
  int start_checks = 0;

  // A sample that finds the block empty, with out_ready high until its output, sees the bare pipeline.
  function automatic bit starts_empty(int sample, int previous_output);
    int first;
    first = segment_bases[output_segment];
    if (sample > first && sample_cycle[sample - 1] > sample_cycle[sample] - QUIET_CYCLES) return 0;
    if (previous_output >= 0 && previous_output >= sample_cycle[sample]) return 0;
    if (stall_edges.size() > 0 && stall_edges[$] >= sample_cycle[sample]) return 0;
    if (sample_cycle[sample] < load_cycle + STROBE_GAP) return 0;
    return 1;
  endfunction

  function automatic void check_output(logic [31:0] data);
    int window;
    int sample;
    int latency;
    int previous_output;

    previous_output = -1;
    if (expected_index > segment_first[output_segment]) previous_output = output_cycle[expected_index - 1];
    last_output_cycle = cycle;
    if (stream_closed || output_segment >= segment_first.size() - 1
        || expected_index >= segment_first[output_segment + 1]) begin
      fail($sformatf("extra output %h in segment %0d", data, output_segment));
      return;
    end

    window = expected_window[expected_index];
    if (data !== expected_data[expected_index]) begin
      mismatches++;
      fail($sformatf("output %0d of segment %0d (window %0d): got %h, expected %h",
                     expected_index - segment_first[output_segment], output_segment, window, data,
                     expected_data[expected_index]));
    end
    output_cycle[expected_index] = cycle;
    outputs_checked++;

    // Latency is taken once per window, at the first output that holds the new sample.
    if (window > newest_window) begin
      newest_window = window;
      sample = segment_bases[output_segment] + window;
      if (window >= 0 && sample >= samples_sent)
        fail($sformatf("output for window %0d of segment %0d left before its sample was taken",
                       window, output_segment));
      else if (window >= 0) begin
        latency = cycle - sample_cycle[sample];
        sample_latency[sample] = latency;
        if (latency > largest_latency) begin
          largest_latency = latency;
          largest_latency_sample = sample;
        end
        if (max_latency > 0 && latency > max_latency)
          fail($sformatf("latency of sample %0d of segment %0d is %0d cycles, limit %0d", window,
                         output_segment, latency, max_latency));
        if (starts_empty(sample, previous_output)) begin
          start_checks++;
          if (latency != START_LATENCY)
            fail($sformatf("sample %0d of segment %0d found the block empty and took %0d cycles, not %0d", window,
                           output_segment, latency, START_LATENCY));
        end
      end
    end
    expected_index++;
  endfunction

  always @(posedge clk) begin
    if (output_segment < segment_requests) begin
      output_segment++;
      newest_window = -1000000;
      if (output_segment < segment_first.size() - 1) expected_index = segment_first[output_segment];
      else fail($sformatf("out.hex has no segment %0d for the core reset", output_segment));
    end
    // A netlist starts from random state, so outputs count only once both resets have acted.
    if (armed && out_valid === 1'b1 && out_ready === 1'b1) check_output(out_data);
  end

  // NORTH COMPLETER
  // Stimulus accesses that go north meet the tie of a column's last copy, ready at once with PSLVERR. The
  // forwarding sequence switches to a completer with wait states and mixed responses.
  bit north_tie = 1;
  int north_completions = 0;
  bit north_busy = 0;
  int north_waits = 0;
  logic [15:0] north_address;
  logic north_write;
  logic [31:0] north_wdata;
  logic [31:0] north_rdata;
  logic north_error;

  always @(posedge pclk) begin
    completer_state = scramble(completer_state);
    if (n_presetn !== 1'b1) begin
      north_busy = 0;
      n_apb_pready <= 1'b0;
      n_apb_pslverr <= 1'b0;
    end else begin

      // transfer phases
      if (!north_busy) begin
        if (n_apb_psel === 1'b1) begin
          if (n_apb_penable !== 1'b0) fail("n_apb_penable is high in the first cycle of a north transfer");
          if (!forward_pending) fail("north transfer without a forwarded access");
          north_address = n_apb_paddr;
          north_write = n_apb_pwrite;
          north_wdata = n_apb_pwdata;
          north_waits = north_tie ? 0 : int'(completer_state[1:0]);
          north_busy = 1;
        end else if (n_apb_penable === 1'b1) fail("n_apb_penable is high without n_apb_psel");
      end else if (n_apb_psel !== 1'b1 || n_apb_penable !== 1'b1) begin
        fail("north transfer dropped before its completion");
        north_busy = 0;
      end else if (n_apb_paddr !== north_address || n_apb_pwrite !== north_write
                   || (north_write && n_apb_pwdata !== north_wdata)) begin
        fail("north transfer changed its address or data before its completion");
      end else if (n_apb_pready === 1'b1) begin
        north_rdata = n_apb_prdata;
        north_error = n_apb_pslverr;
        north_completions++;
        north_busy = 0;
      end

      // next response, with noise outside a transfer
      if (north_busy && north_waits == 0) begin
        n_apb_pready <= 1'b1;
        n_apb_pslverr <= north_tie || north_address[3:2] == 2'b11;
        n_apb_prdata <= scramble(completer_state);
      end else if (north_busy) begin
        north_waits--;
        n_apb_pready <= 1'b0;
        n_apb_pslverr <= completer_state[4];
        n_apb_prdata <= ~completer_state;
      end else begin
        n_apb_pready <= completer_state[8];
        n_apb_pslverr <= completer_state[9];
        n_apb_prdata <= ~completer_state;
      end
    end
  end

  // APB REQUESTER
  always @(posedge pclk) step_apb_requester();

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int completions_at_start;

    wait (apb_served == apb_requests);
    completions_at_start = north_completions;
    apb_transfer(write, address, wdata, rdata, error, done);
    if (!done) return;

    // forwarding
    if (address[15:14] == 2'd0) begin
      if (north_completions != completions_at_start)
        fail($sformatf("access to %h with hop count 0 went north", address));
    end else if (north_completions != completions_at_start + 1) begin
      fail($sformatf("access to %h made %0d north transfers", address, north_completions - completions_at_start));
    end else begin
      if (north_address !== {address[15:14] - 2'd1, address[13:0]})
        fail($sformatf("access to %h went north as %h", address, north_address));
      if (north_write !== write || (write && north_wdata !== wdata))
        fail($sformatf("access to %h went north with the wrong direction or data", address));
      if (error !== north_error)
        fail($sformatf("access to %h returned %s, north gave %s", address, outcome(1, error), outcome(1, north_error)));
      if (!write && rdata !== north_rdata)
        fail($sformatf("read of %h returned %h, north gave %h", address, rdata, north_rdata));
    end
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, string where);
    logic [31:0] rdata;
    bit error;
    bit done;

    apb_access(1'b1, address, data, rdata, error, done);
    if (!done || error) fail($sformatf("%s: write %h %h ended with %s", where, address, data, outcome(done, error)));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data, input string where);
    bit error;
    bit done;

    apb_access(1'b0, address, '0, data, error, done);
    if (!done || error) fail($sformatf("%s: read %h ended with %s", where, address, outcome(done, error)));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    bit done;

    for (int poll = 0; poll < 60; poll++) begin
      apb_access(1'b0, ADDR_BRIDGE, '0, data, error, done);
      if (done && !error && data[1:0] === 2'b00) begin
        repeat (4) @(posedge clk);
        return;
      end
    end
    fail("BRIDGE still shows a core reset or a busy handshake after 60 reads");
  endtask

  // REVISION
  // A constant of the APB domain, so it answers OKAY also while the core is in reset.
  task automatic check_revision(string where);
    logic [31:0] data;
    bit error;
    bit done;

    apb_access(1'b0, ADDR_REVISION, '0, data, error, done);
    if (!done || error) fail($sformatf("%s: REVISION read ended with %s", where, outcome(done, error)));
    else if (data !== expected_revision) fail($sformatf("%s: REVISION reads %h, expected %h", where, data, expected_revision));
  endtask

  task automatic check_revision_write(string where);
    apb_write(ADDR_REVISION, ~expected_revision, where);
    check_revision({where, ", after a write of its complement"});
  endtask

  // RESETS
  function automatic int next_segment_base();
    return samples_sent;
  endfunction

  task automatic core_reset(int hold);
    logic [31:0] data;
    bit error;
    bit done;

    pulse_core_reset(hold);

    // first pclk cycle after the release
    apb_access(1'b0, ADDR_SLOT, '0, data, error, done);
    if (!done) fail("SLOT read right after a core reset did not complete");
    else if (!error && (data & SLOT_STATE_BITS) != 0)
      fail($sformatf("SLOT reads %h right after a core reset", data));
    check_revision("after a core reset");
    wait_core_ready();
  endtask

  task automatic apb_reset(int hold);
    logic [31:0] data;

    pulse_apb_reset(hold);

    // first pclk cycle after the release
    apb_read(ADDR_ID, data, "first access after an APB reset");
    if (data !== ID_VALUE) fail($sformatf("ID reads %h right after an APB reset", data));
    check_revision("after an APB reset");
  endtask

  // PORT CHECKS
  int clk_edges_asserted = 1000;
  int pclk_edges_asserted = 1000;
  int pclk_edges_released = 1000;
  bit held_valid = 0;
  logic [31:0] held_data;
  logic previous_strobe;
  logic [31:0] previous_time_base;

  always @(posedge clk) begin
    count_clk_edges();

    // Edges are counted from the pin, so that a pulse shorter than a cycle counts too.
    if (clk_edges_asserted < 1000) clk_edges_asserted++;
    if (armed && clk_edges_asserted >= ASSERT_EDGES && (s_rst_n !== 1'b1 || clk_edges_released <= RELEASE_EDGES)
        && (in_ready === 1'b1 || out_valid === 1'b1))
      fail($sformatf("in_ready or out_valid is high at clk edge %0d after s_rst_n fell and %0d after it rose",
                     clk_edges_asserted, clk_edges_released));

    // The core takes its reset at the third edge after the fall, so no sample may be taken there.
    if (armed && clk_edges_asserted == ASSERT_EDGES - 1 && in_ready === 1'b1)
      fail("in_ready is high at the third clk edge after s_rst_n fell, where the core takes its reset");

    // core in reset
    if (core_low_edges >= 5 && scan_quiet_edges >= 5) begin
      if (in_ready !== 1'b0) fail("in_ready is not low with the core in reset");
      if (out_valid !== 1'b0) fail("out_valid is not low with the core in reset");
    end

    // Outputs and the chain registers may drop while a core reset acts, so they are judged only well clear of one.
    if (armed && core_high_edges > RESET_SETTLE && clk_edges_released > RESET_SETTLE) begin
      if (held_valid && out_valid !== 1'b1) fail("out_valid fell before its transfer");
      else if (held_valid && out_data !== held_data) fail("out_data changed before its transfer");
      if (n_slot_strobe !== previous_strobe) fail("n_slot_strobe is not s_slot_strobe one cycle later");
      if (n_time_base !== previous_time_base) fail("n_time_base is not s_time_base one cycle later");
    end
    held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
    held_data = out_data;
    previous_strobe = s_slot_strobe;
    previous_time_base = s_time_base;

    // unknown values
    if (armed && $isunknown({in_ready, out_valid, n_slot_strobe, n_time_base, n_scan_out}))
      fail("a core-side output is unknown after reset");
    if (armed && out_valid === 1'b1 && $isunknown(out_data)) fail("out_data is unknown while out_valid is high");
  end

  // Resets change between clock edges, so the feedthroughs are compared a moment after any change.
  always @(s_rst_n or s_presetn or s_scan_en or n_rst_n or n_presetn or n_scan_en) begin
    #0.05;
    if (n_rst_n !== s_rst_n || n_presetn !== s_presetn || n_scan_en !== s_scan_en)
      fail("n_rst_n, n_presetn or n_scan_en does not follow its south pin");
  end

  always @(negedge s_rst_n) clk_edges_asserted = 0;
  always @(posedge s_rst_n) clk_edges_released = 0;
  always @(negedge s_presetn) pclk_edges_asserted = 0;
  always @(posedge s_presetn) pclk_edges_released = 0;

  always @(posedge pclk) begin
    count_pclk_edges();

    // reset window
    if (pclk_edges_asserted < 1000) pclk_edges_asserted++;
    if (pclk_edges_released < 1000) pclk_edges_released++;
    if (armed && pclk_edges_asserted >= ASSERT_EDGES
        && (s_presetn !== 1'b1 || pclk_edges_released <= RELEASE_EDGES) && s_apb_pready === 1'b1)
      fail($sformatf("s_apb_pready is high at pclk edge %0d after s_presetn fell and %0d after it rose",
                     pclk_edges_asserted, pclk_edges_released));

    // The APB side takes its reset at the third edge after the fall, so no access may complete there.
    if (armed && pclk_edges_asserted == ASSERT_EDGES - 1 && s_apb_pready === 1'b1)
      fail("s_apb_pready is high at the third pclk edge after s_presetn fell, where the APB side takes its reset");

    // APB domain in reset
    if (apb_low_edges >= 5 && scan_quiet_pclk_edges >= 5) begin
      if (s_apb_pready !== 1'b0) fail("s_apb_pready is not low with the APB domain in reset");
      if (n_apb_psel !== 1'b0) fail("n_apb_psel is not low with the APB domain in reset");
    end

    // unknown values
    if (armed && $isunknown({s_apb_pready, n_apb_psel})) fail("s_apb_pready or n_apb_psel is unknown after reset");
    if (armed && n_apb_psel === 1'b1 && $isunknown({n_apb_penable, n_apb_pwrite, n_apb_paddr}))
      fail("a north APB control output is unknown during a transfer");
  end

  // STIMULUS COMMANDS
  int burst_segment[$];
  int burst_first[$];
  int burst_count[$];
  int idle_first[$];
  int idle_last[$];

  task automatic send_samples(int count, string where);
    int progress_cycle;
    int sent_before;

    if (samples_requested + count > stimulus.size())
      abort($sformatf("%s: in.hex holds only %0d samples", where, stimulus.size()));
    burst_segment.push_back(segment_requests);
    burst_first.push_back(samples_requested);
    burst_count.push_back(count);
    samples_requested += count;
    progress_cycle = cycle;
    sent_before = samples_sent;
    while (samples_sent < samples_requested) begin
      @(posedge clk);
      if (samples_sent != sent_before) begin
        sent_before = samples_sent;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > PROGRESS_TIMEOUT) begin
        fail($sformatf("%s: no input transfer for %0d cycles", where, PROGRESS_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic idle_cycles(int count);
    idle_first.push_back(cycle);
    repeat (count) @(posedge clk);
    idle_last.push_back(cycle);
  endtask

  // Every output whose window ends below the next sample can leave without further input.
  task automatic drain(string where);
    int target;
    int sent;
    int progress_cycle;
    int index_before;

    sent = samples_sent - segment_bases[segment_bases.size() - 1];
    @(posedge clk);
    if (output_segment >= segment_first.size() - 1) return;
    target = expected_index;
    while (target < segment_first[output_segment + 1] && expected_window[target] < sent) target++;
    progress_cycle = cycle;
    index_before = expected_index;
    while (expected_index < target) begin
      @(posedge clk);
      if (expected_index != index_before) begin
        index_before = expected_index;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > PROGRESS_TIMEOUT) begin
        fail($sformatf("%s: output %0d of segment %0d (window %0d) never came", where,
                       expected_index - segment_first[output_segment], output_segment,
                       expected_window[expected_index]));
        return;
      end
    end
  endtask

  task automatic command_write(logic [31:0] address, logic [31:0] data, string where);
    apb_write(address[15:0], data, where);
  endtask

  task automatic command_read(logic [31:0] address, logic [31:0] data, logic [31:0] mask, string where);
    logic [31:0] rdata;

    // The case expects the release value, which +revision replaces.
    if ({address[15:2], 2'b00} == ADDR_REVISION && data === REVISION_VALUE) data = expected_revision;
    apb_read(address[15:0], rdata, where);
    if ((rdata & mask) !== data)
      fail($sformatf("%s: read %h gave %h, expected %h under mask %h", where, address, rdata, data, mask));
  endtask

  task automatic command_error(logic [31:0] address, string where);
    logic [31:0] rdata;
    bit error;
    bit done;

    apb_access(1'b0, address[15:0], '0, rdata, error, done);
    if (!done || !error) fail($sformatf("%s: read %h ended with %s, expected PSLVERR", where, address,
                                        outcome(done, error)));
  endtask

  task automatic close_stream();
    int last;

    drain("end of stimulus");
    repeat (FLUSH_CYCLES) @(posedge clk);
    last = segment_first.size() - 2;
    if (output_segment != last)
      fail($sformatf("out.hex has %0d segments, the stimulus ended in segment %0d", last + 1, output_segment));
    else if (expected_index != segment_first[last + 1])
      fail($sformatf("%0d expected outputs never came, from window %0d of segment %0d",
                     segment_first[last + 1] - expected_index, expected_window[expected_index], last));
    stream_closed = 1;
    $display("stream: %0d samples in, %0d outputs checked, %0d mismatches, input held off for %0d cycles", samples_sent,
             outputs_checked, mismatches, held_off_cycles);
  endtask

  // FORWARDING
  task automatic forward_sequence();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit done;
    int errors_seen;

    errors_seen = 0;
    north_tie = 0;
    for (int access = 0; access < 24; access++) begin
      request_state = scramble(request_state);
      address = {2'(1 + access % 3), request_state[13:4], 2'(access % 4), 2'b00};
      data = scramble(request_state);
      apb_access(access % 2 == 0, address, data, rdata, error, done);
      if (!done) fail($sformatf("forwarded access to %h did not complete", address));
      if (error) errors_seen++;
    end
    if (errors_seen != 6)
      fail($sformatf("forwarding returned %0d PSLVERR responses, the north completer gave 6", errors_seen));
    $display("forwarding: 24 accesses at hops 1 to 3, %0d with PSLVERR", errors_seen);

    // a local access after forwarding
    apb_read(ADDR_ID, rdata, "ID after forwarding");
    if (rdata !== ID_VALUE) fail($sformatf("ID reads %h after forwarding", rdata));
  endtask

  // COMMIT SWEEP
  task automatic commit_sweep(bit apb_side, bit short_pulse);
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] new_low;
    logic [31:0] new_high;
    logic [31:0] final_low;
    logic [31:0] final_high;
    logic [31:0] first_data;
    logic [31:0] rdata;
    bit write_error;
    bit write_done;
    bit write_finished;
    bit first_error;
    bit first_done;
    bit new_seen;
    bit old_seen;
    int acknowledged;
    int refused;
    int abandoned;
    int applied;
    string where;
    string kind;

    kind = "core";
    if (apb_side) kind = "APB";
    if (short_pulse) kind = "short core";
    acknowledged = 0;
    refused = 0;
    abandoned = 0;
    applied = 0;
    old_low = 32'h0BAD_0001;
    old_high = 32'h0BAD_8001;
    apb_write(ADDR_SWEEP_LOW, old_low, "sweep set-up");
    apb_write(ADDR_SWEEP_HIGH, old_high, "sweep set-up");
    apb_read(ADDR_SWEEP_LOW, final_low, "sweep set-up");
    apb_read(ADDR_SWEEP_HIGH, final_high, "sweep set-up");
    if ({final_high, final_low} !== {old_high, old_low})
      fail($sformatf("sweep set-up: store holds %h_%h", final_high, final_low));

    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      where = $sformatf("%s reset at offset %0d", kind, offset);
      new_low = 32'h5A5A_0000 | offset;
      new_high = 32'hA5A5_0000 | (offset << 8) | offset;
      apb_write(ADDR_SWEEP_LOW, new_low, where);
      write_finished = 0;
      first_done = 0;
      first_error = 0;

      // The reset starts a given number of core cycles after the pclk edge that precedes the commit.
      @(posedge pclk);
      fork
        begin
          apb_access(1'b1, ADDR_SWEEP_HIGH, new_high, rdata, write_error, write_done);
          write_finished = 1;
        end
        begin
          repeat (offset) @(posedge clk);
          #(period_ns * 0.29);
          if (apb_side) begin
            s_presetn = 1'b0;
            repeat (3) @(posedge pclk);
            #1.1;
            s_presetn = 1'b1;
          end else if (short_pulse) begin
            s_rst_n = 1'b0;
            #(period_ns * 0.4);
            s_rst_n = 1'b1;
          end else begin
            s_rst_n = 1'b0;
            repeat (offset % 2 == 0 ? 24 : 6) @(posedge clk);
            #(period_ns * 0.53);
            s_rst_n = 1'b1;
          end
          wait (write_finished);
          apb_access(1'b0, ADDR_SWEEP_HIGH, '0, first_data, first_error, first_done);
        end
      join

      // outcome of the commit and of the first access
      if (!write_done) abandoned++;
      else if (write_error) refused++;
      else acknowledged++;
      if (!apb_side && !write_done) fail({where, ": commit ended without a completion"});
      if (!first_done) fail({where, ": first access after the reset did not complete"});
      else if (apb_side && first_error) fail({where, ": first access after the reset ended with PSLVERR"});
      else if (!first_error && first_data !== old_high && first_data !== new_high)
        fail($sformatf("%s: first access after the reset read %h", where, first_data));
      check_revision(where);

      wait_core_ready();
      repeat (10) @(posedge pclk);
      apb_read(ADDR_SWEEP_LOW, final_low, where);
      apb_read(ADDR_SWEEP_HIGH, final_high, where);
      new_seen = {final_high, final_low} === {new_high, new_low};
      old_seen = {final_high, final_low} === {old_high, old_low};
      if (new_seen) applied++;
      if (write_done && !write_error && !new_seen)
        fail($sformatf("%s: commit ended OKAY, store holds %h_%h", where, final_high, final_low));
      else if (!new_seen && !old_seen)
        fail($sformatf("%s: store holds %h_%h, neither old nor new word", where, final_high, final_low));
      else if (first_done && !first_error && first_data === new_high && !new_seen)
        fail({where, ": new word was read and then lost"});
      old_low = final_low;
      old_high = final_high;
    end
    $display("commit sweep with %s reset: %0d offsets, %0d OKAY, %0d PSLVERR, %0d abandoned, %0d applied",
             kind, SWEEP_OFFSETS, acknowledged, refused, abandoned, applied);
  endtask

  // READ SWEEP
  // A read that the core answered before the reset reached it ends with OKAY and the word; any other ends
  // with PSLVERR and 0.
  task automatic read_sweep();
    logic [31:0] word;
    logic [31:0] rdata;
    bit error;
    bit done;
    bit read_finished;
    int answered;
    int refused;
    string where;

    answered = 0;
    refused = 0;
    apb_read(ADDR_SWEEP_HIGH, word, "read sweep set-up");
    if (word == 0) fail("read sweep set-up: the word under test is 0");

    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      where = $sformatf("core reset at offset %0d of a read", offset);
      read_finished = 0;
      @(posedge pclk);
      fork
        begin
          apb_access(1'b0, ADDR_SWEEP_HIGH, '0, rdata, error, done);
          read_finished = 1;
        end
        begin
          repeat (offset) @(posedge clk);
          #(period_ns * 0.29);
          s_rst_n = 1'b0;
          if (offset % 3 == 2) #(period_ns * 0.4);
          else begin
            repeat (offset % 3 == 0 ? 24 : 6) @(posedge clk);
            #(period_ns * 0.53);
          end
          s_rst_n = 1'b1;
          wait (read_finished);
        end
      join

      if (!done) fail({where, ": no completion"});
      else if (error) begin
        refused++;
        if (rdata !== '0) fail($sformatf("%s: PSLVERR with data %h", where, rdata));
      end else begin
        answered++;
        if (rdata !== word) fail($sformatf("%s: OKAY with %h, the word is %h", where, rdata, word));
      end
      check_revision(where);
      wait_core_ready();
    end
    $display("read sweep with core reset: %0d offsets, %0d OKAY, %0d PSLVERR", SWEEP_OFFSETS, answered, refused);
  endtask

  // FIGURES
  task automatic report_figures();
    int burst;
    int segment;
    int first_sample;
    int last_sample;
    int first_cycle;
    int last_cycle;
    int outputs;
    int stalls;
    int span;
    int sample;
    int latency_start;
    int latency_end;
    int idle_start;
    int idle_end;
    real rate;
    real expected_rate;

    // longest burst
    burst = -1;
    foreach (burst_count[i]) if (burst < 0 || burst_count[i] > burst_count[burst]) burst = i;
    if (burst < 0) begin
      if (print_figures || stall_single) fail("the case has no samples to measure");
      return;
    end
    segment = burst_segment[burst];
    first_sample = burst_first[burst];
    last_sample = first_sample + burst_count[burst] - 1;
    outputs = 0;
    first_cycle = -1;
    last_cycle = -1;
    for (int index = segment_first[segment]; index < segment_first[segment + 1]; index++) begin
      sample = segment_bases[segment] + expected_window[index];
      if (sample >= first_sample && sample <= last_sample && output_cycle[index] >= 0) begin
        if (first_cycle < 0) first_cycle = output_cycle[index];
        last_cycle = output_cycle[index];
        outputs++;
      end
    end
    if (outputs < 2) begin
      fail("the longest burst gave fewer than two outputs");
      return;
    end
    span = last_cycle - first_cycle + 1;
    rate = real'(outputs) / real'(span);
    stalls = 0;
    foreach (stall_edges[i]) if (stall_edges[i] >= first_cycle && stall_edges[i] <= last_cycle) stalls++;
    $display("burst of %0d samples: %0d outputs in %0d cycles, %0d stalled cycles", burst_count[burst], outputs,
             span, stalls);

    // latency at burst starts and ends
    latency_start = -1;
    latency_end = -1;
    foreach (sample_latency[i]) begin
      if (sample_latency[i] < 0) continue;
      if (i == 0 || sample_cycle[i - 1] != sample_cycle[i] - 1)
        latency_start = sample_latency[i] > latency_start ? sample_latency[i] : latency_start;
      if (i == samples_sent - 1 || sample_cycle[i + 1] != sample_cycle[i] + 1)
        latency_end = sample_latency[i] > latency_end ? sample_latency[i] : latency_end;
    end
    $display("latency: largest %0d cycles (input sample %0d), %0d at burst starts, %0d at burst ends",
             largest_latency, largest_latency_sample, latency_start, latency_end);
    $display("latency: %0d samples found the block empty", start_checks);
    if ((print_figures || max_latency > 0) && largest_latency < 0) fail("no latency was measured");

    // single-cycle stalls
    if (stall_single) begin
      expected_rate = 1.0 - real'(stalls) / real'(span);
      $display("single-cycle stalls: %0.4f outputs per cycle against %0.4f", rate, expected_rate);
      if (gap_pct != 0) fail("the single-cycle stall check needs input at full rate");
      else if (stalls == 0) fail("no stall fell inside the burst");
      else if (rate < expected_rate - STALL_TOLERANCE || rate > expected_rate + STALL_TOLERANCE)
        fail($sformatf("single-cycle stalls cost %0d cycles beyond the stalls themselves", span - outputs - stalls));
    end

    if (!print_figures) return;

    // power windows
    idle_start = -1;
    idle_end = -1;
    foreach (idle_first[i]) begin
      if (idle_start < 0 && idle_last[i] - MIN_IDLE_WINDOW > last_cycle + IDLE_SETTLE) begin
        idle_start = idle_first[i] > last_cycle + IDLE_SETTLE ? idle_first[i] : last_cycle + IDLE_SETTLE;
        idle_end = idle_last[i];
      end
    end
    if (idle_start < 0) fail("the case has no idle window after its longest burst");
    $display("FIGURE samples_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", largest_latency);
    $display("FIGURE load_start_ns %0.3f", edge_ns(first_cycle));
    $display("FIGURE load_end_ns %0.3f", edge_ns(sample_cycle[last_sample]));
    if (idle_start >= 0) begin
      $display("FIGURE idle_start_ns %0.3f", edge_ns(idle_start));
      $display("FIGURE idle_end_ns %0.3f", edge_ns(idle_end));
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] data;

    if (!$value$plusargs("test=%s", test_name)) abort("no +test=NAME given");
    case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("max_latency=%d", max_latency));
    if (!$value$plusargs("reset_sweep=%s", reset_sweep)) reset_sweep = "";
    stall_single = $test$plusargs("stall1");
    print_figures = $test$plusargs("figures");
    forward_test = $test$plusargs("forward");
    void'($value$plusargs("revision=%h", expected_revision));
    if (stall_max < 1) stall_max = 1;
    if (reset_sweep != "" && reset_sweep != "core" && reset_sweep != "apb")
      abort({"unknown +reset_sweep=", reset_sweep});
    gap_state = seed_state(1);
    stall_state = seed_state(2);
    request_state = seed_state(3);
    completer_state = seed_state(4);
    load_case();

    // power-on reset, with a scan enable pulse while both domains are held
    power_on_reset();
    apb_read(ADDR_ID, data, "first access after power-on reset");
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    check_revision("after power-on reset");
    check_revision_write("after power-on reset");
    wait_core_ready();
    apb_read(ADDR_STATUS, data, "STATUS after power-on reset");
    if (data[3:0] !== 4'b0000) fail($sformatf("STATUS reads %h after power-on reset", data));

    run_stim("");
    close_stream();
    if (forward_test) forward_sequence();
    if (reset_sweep == "core") begin
      commit_sweep(1'b0, 1'b0);
      commit_sweep(1'b0, 1'b1);
      read_sweep();
    end
    if (reset_sweep == "apb") commit_sweep(1'b1, 1'b0);
    report_figures();

    finish_bench();
  end

endmodule
