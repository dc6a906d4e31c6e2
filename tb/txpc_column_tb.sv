`timescale 1ns / 1ps

module txpc_column_tb;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h5458_5043;
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_BRIDGE = 14'h004;
  localparam logic [13:0] ADDR_SLOT = 14'h014;

  // BENCH LIMITS
  localparam int COPIES = 4;
  localparam int STROBE_GAP = 16;
  localparam int MAX_ERRORS = 5;
  localparam int APB_TIMEOUT = 400;
  localparam int PROGRESS_TIMEOUT = 20000;
  localparam int FLUSH_CYCLES = 200;
  localparam int RESET_SETTLE = 8;

  // PLUSARGS
  string test_name;
  string case_dir;
  int seed = 1;
  int gap_pct = 0;
  int stall_pct = 0;
  real period_ns = 0.8889;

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

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic string outcome(bit done, bit error);
    if (!done) return "no completion";
    return error ? "PSLVERR" : "OKAY";
  endfunction

  // RANDOM STREAMS
  function automatic logic [31:0] scramble(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_state(int stream);
    logic [31:0] x;
    x = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
    if (x == 0) x = 32'h1;
    return scramble(scramble(x));
  endfunction

  logic [31:0] gap_state [COPIES];
  logic [31:0] stall_state [COPIES];
  logic [31:0] request_state;

  // CLOCKS
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase, so its edges drift across the core clock.
  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // WATCHDOG
  initial begin
    int watchdog_us;
    watchdog_us = 150;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    abort($sformatf("watchdog expired after %0d us", watchdog_us));
  end

  // CASE FILES
  // The case is loaded twice: the second pass replays it after a core reset of the whole column.
  logic [31:0] stimulus[$];
  logic [31:0] expected_data[$];
  int expected_window[$];
  int segment_first[$];
  int case_samples;
  int case_segments;

  task automatic load_case();
    int fd;
    int outputs;
    string line;
    string word;
    logic [31:0] value;
    int window;

    fd = $fopen({case_dir, "/in.hex"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/in.hex"});
    while ($fscanf(fd, "%h", value) == 1) stimulus.push_back(value);
    $fclose(fd);
    case_samples = stimulus.size();

    fd = $fopen({case_dir, "/out.hex"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/out.hex"});
    segment_first.push_back(0);
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s", word) != 1) continue;
      if (word == "seg") segment_first.push_back(expected_data.size());
      else if ($sscanf(line, "%h %d", value, window) == 2) begin
        expected_data.push_back(value);
        expected_window.push_back(window);
      end else abort({"cannot read ", case_dir, "/out.hex line: ", line});
    end
    $fclose(fd);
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

  // SLOT STROBE
  int strobes_requested = 0;
  int strobes_sent = 0;
  int strobe_cycle = -1000000;
  logic [31:0] strobe_time;
  logic [31:0] free_time_base = 32'h7000_0000;

  always @(posedge clk) begin
    free_time_base = free_time_base + 1;
    if (strobes_sent < strobes_requested) begin
      s_slot_strobe <= 1'b1;
      s_time_base <= strobe_time;
      strobe_cycle = cycle + 1;
      strobes_sent++;
    end else begin
      s_slot_strobe <= 1'b0;
      s_time_base <= free_time_base;
    end
  end

  task automatic send_strobe(logic [31:0] time_value);
    strobe_time = time_value;
    strobes_requested++;
    wait (strobes_sent == strobes_requested);
    @(posedge clk);
  endtask

  // INPUT STREAMS
  int samples_requested = 0;
  int samples_sent [COPIES] = '{default: 0};

  always @(posedge clk) begin
    for (int k = 0; k < COPIES; k++) begin
      if (in_valid[k] === 1'b1 && in_ready[k] === 1'b1) samples_sent[k]++;
      gap_state[k] = scramble(gap_state[k]);
      if (samples_sent[k] < samples_requested && cycle + 1 >= strobe_cycle + STROBE_GAP
          && !(gap_pct > 0 && gap_state[k] % 100 < gap_pct)) begin
        in_valid[k] <= 1'b1;
        in_data[k] <= stimulus[samples_sent[k]];
      end else begin
        in_valid[k] <= 1'b0;
        in_data[k] <= ~gap_state[k];
      end
    end
  end

  // OUTPUT STALLS
  always @(posedge clk) begin
    for (int k = 0; k < COPIES; k++) begin
      stall_state[k] = scramble(stall_state[k]);
      out_ready[k] <= !(stall_pct > 0 && stall_state[k] % 100 < stall_pct);
    end
  end

  // OUTPUT CHECK
  int segment_bases[$] = '{0};
  int segment_requests = 0;
  int output_segment [COPIES] = '{default: 0};
  int expected_index [COPIES] = '{default: 0};
  int outputs_checked [COPIES] = '{default: 0};
  bit stream_closed = 0;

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
      if (armed && out_valid[k] === 1'b1 && out_ready[k] === 1'b1) check_output(k, out_data[k]);
    end
  end

  // APB REQUESTER
  // Tasks post one request at a time, and a clocked process runs the transfer, so that every response is
  // sampled like any other registered output.
  int apb_requests = 0;
  int apb_served = 0;
  int apb_phase = 0;
  int apb_waits = 0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit response_error;
  bit response_done;

  always @(posedge pclk) begin
    if (apb_phase != 0 && s_presetn !== 1'b1) begin
      s_apb_psel <= 1'b0;
      s_apb_penable <= 1'b0;
      response_done = 0;
      apb_phase = 0;
      apb_served++;
    end else if (apb_phase == 0) begin
      if (apb_served < apb_requests && s_presetn === 1'b1) begin
        request_state = scramble(request_state);
        s_apb_psel <= 1'b1;
        s_apb_penable <= 1'b0;
        s_apb_pwrite <= request_write;
        s_apb_paddr <= request_address;
        s_apb_pwdata <= request_write ? request_wdata : request_state;
        apb_phase = 1;
      end
    end else if (apb_phase == 1) begin
      s_apb_penable <= 1'b1;
      apb_waits = 0;
      apb_phase = 2;
    end else if (s_apb_pready === 1'b1) begin
      response_rdata = s_apb_prdata;
      response_error = s_apb_pslverr === 1'b1;
      response_done = 1;
      if ($isunknown(s_apb_pslverr) || (!request_write && !response_error && $isunknown(s_apb_prdata)))
        fail($sformatf("APB response to %h is unknown", request_address));
      s_apb_psel <= 1'b0;
      s_apb_penable <= 1'b0;
      apb_phase = 0;
      apb_served++;
    end else if (++apb_waits > APB_TIMEOUT) begin
      fail($sformatf("APB access to %h hung", request_address));
      s_apb_psel <= 1'b0;
      s_apb_penable <= 1'b0;
      response_done = 0;
      apb_phase = 0;
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int ticket;

    wait (apb_served == apb_requests);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    apb_requests++;
    ticket = apb_requests;
    wait (apb_served == ticket);
    rdata = response_done ? response_rdata : '0;
    error = response_done && response_error;
    done = response_done;
  endtask

  task automatic read_id(int hop, string where);
    logic [31:0] data;
    bit error;
    bit done;

    apb_access(1'b0, {2'(hop), ADDR_ID}, '0, data, error, done);
    if (!done || error || data !== ID_VALUE)
      fail($sformatf("%s: ID of copy %0d read %h with %s", where, hop, data, outcome(done, error)));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    bit done;
    bit ready;

    for (int hop = 0; hop < COPIES; hop++) begin
      ready = 0;
      for (int poll = 0; poll < 60 && !ready; poll++) begin
        apb_access(1'b0, {2'(hop), ADDR_BRIDGE}, '0, data, error, done);
        ready = done && !error && data[1:0] === 2'b00;
      end
      if (!ready) fail($sformatf("BRIDGE of copy %0d still shows a core reset or a busy handshake", hop));
    end
    repeat (4) @(posedge clk);
  endtask

  // RESETS
  task automatic core_reset(int hold);
    logic [31:0] data;
    bit error;
    bit done;

    @(posedge clk);
    #(period_ns * 0.37);
    s_rst_n = 1'b0;
    fork
      begin
        repeat (hold) @(posedge clk);
        #(period_ns * 0.61);
        s_rst_n = 1'b1;
      end

      // The reset reaches the ports at the fourth edge, so transfers up to the third still belong to the old segment.
      begin
        repeat (3) @(posedge clk);
        #(period_ns * 0.1);
        segment_bases.push_back(samples_requested);
        segment_requests++;
      end
    join

    // first pclk cycle after the release
    apb_access(1'b0, {2'(COPIES - 1), ADDR_SLOT}, '0, data, error, done);
    if (!done) fail("SLOT read of the last copy right after a core reset did not complete");
    wait_core_ready();
  endtask

  task automatic apb_reset(int hold);
    @(posedge pclk);
    #1.9;
    s_presetn = 1'b0;
    repeat (hold) @(posedge pclk);
    #2.3;
    s_presetn = 1'b1;
    read_id(COPIES - 1, "first access after an APB reset");
  endtask

  // PORT CHECKS
  bit armed = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int clk_edges_released = 1000;
  int scan_quiet_edges = 0;
  int scan_quiet_pclk_edges = 0;
  bit held_valid [COPIES] = '{default: 1'b0};
  logic [31:0] held_data [COPIES];

  // A pulse shorter than a cycle is never low at an edge, so its release is taken from the pin.
  always @(posedge s_rst_n) clk_edges_released = 0;

  always @(posedge clk) begin
    if (clk_edges_released < 1000) clk_edges_released++;
    if (s_rst_n === 1'b1) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end

    // Scan shift moves the flops of a netlist off their reset values, including the plain stages after the
    // reset synchronizer, so the ports are judged again only once the reset has flushed them.
    if (s_scan_en === 1'b0) scan_quiet_edges++;
    else scan_quiet_edges = 0;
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
    if (s_presetn === 1'b1) apb_low_edges = 0;
    else apb_low_edges++;
    if (s_scan_en === 1'b0) scan_quiet_pclk_edges++;
    else scan_quiet_pclk_edges = 0;
    if (apb_low_edges >= 5 && scan_quiet_pclk_edges >= 5 && s_apb_pready !== 1'b0)
      fail("s_apb_pready is not low with the APB domain in reset");
    if (armed && $isunknown(s_apb_pready)) fail("s_apb_pready is unknown after reset");
  end

  // STIMULUS COMMANDS
  bit apb_reset_done = 0;
  int skipped_accesses = 0;

  task automatic send_samples(int count, string where);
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

  task automatic run_stim(int pass);
    int fd;
    int line_number;
    int count;
    string line;
    string command;
    string where;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    bit error;
    bit done;

    fd = $fopen({case_dir, "/stim.txt"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/stim.txt"});
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", command) != 1 || command.getc(0) == "#") continue;
      where = $sformatf("pass %0d, stim.txt line %0d", pass, line_number);
      case (command)
        "write": begin
          if ($sscanf(line, "%s %h %h", command, address, data) != 3) abort({where, ": ", line});
          if (address[15:14] != 2'd0) skipped_accesses++;
          else for (int hop = 0; hop < COPIES; hop++) begin
            apb_access(1'b1, {2'(hop), address[13:0]}, data, rdata, error, done);
            if (!done || error)
              fail($sformatf("%s: write to copy %0d ended with %s", where, hop, outcome(done, error)));
          end
        end
        "read": begin
          if ($sscanf(line, "%s %h %h %h", command, address, data, mask) != 4) abort({where, ": ", line});
          if (address[15:14] != 2'd0) skipped_accesses++;
          else for (int hop = 0; hop < COPIES; hop++) begin
            apb_access(1'b0, {2'(hop), address[13:0]}, '0, rdata, error, done);
            if (!done || error || (rdata & mask) !== data)
              fail($sformatf("%s: read of copy %0d gave %h with %s", where, hop, rdata, outcome(done, error)));
          end
        end
        "error": begin
          if ($sscanf(line, "%s %h", command, address) != 2) abort({where, ": ", line});
          if (address[15:14] != 2'd0) skipped_accesses++;
          else for (int hop = 0; hop < COPIES; hop++) begin
            apb_access(1'b0, {2'(hop), address[13:0]}, '0, rdata, error, done);
            if (!done || !error)
              fail($sformatf("%s: read of copy %0d ended with %s", where, hop, outcome(done, error)));
          end
        end
        "strobe": begin
          if ($sscanf(line, "%s %h", command, data) != 2) abort({where, ": ", line});
          send_strobe(data);
        end
        "samples": begin
          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});

          // An APB reset alone lands in the first long burst, and the streams must not notice.
          if (count >= 64 && !apb_reset_done) begin
            apb_reset_done = 1;
            fork
              send_samples(count, where);
              begin
                repeat (20) @(posedge clk);
                $display("APB reset at %0.3f ns, %0d samples into a burst of %0d", $realtime,
                         samples_sent[0] - (samples_requested - count), count);
                apb_reset(3);
              end
            join
          end else send_samples(count, where);
        end
        "idle": begin
          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
          repeat (count) @(posedge clk);
        end
        "drain": drain(where);
        "core_reset": begin
          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
          core_reset(count);
        end
        "apb_reset": begin
          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
          apb_reset(count);
        end
        default: abort({where, ": unknown command ", command});
      endcase
    end
    $fclose(fd);
    drain($sformatf("end of pass %0d", pass));
    repeat (FLUSH_CYCLES) @(posedge clk);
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

    // power-on reset, with the scan enable pulse away from the clock edge
    repeat (3) @(posedge clk);
    #(period_ns * 0.37);
    s_scan_en = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.37);
    s_scan_en = 1'b0;
    repeat (10) @(posedge pclk);
    armed = 1;
    repeat (2) @(posedge pclk);
    #0.9;
    s_presetn = 1'b1;
    #1.7;
    s_rst_n = 1'b1;
    read_id(0, "first access after power-on reset");
    for (int hop = 1; hop < COPIES; hop++) read_id(hop, "power-on");
    wait_core_ready();

    // first pass, with an APB reset in mid-traffic
    run_stim(1);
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
    apb_access(1'b0, {2'(COPIES - 1), ADDR_SLOT}, '0, data, error, done);
    if (!done || !error) fail($sformatf("SLOT of the last copy in core reset ended with %s", outcome(done, error)));
    repeat (4) @(posedge clk);
    #(period_ns * 0.61);
    s_rst_n = 1'b1;
    segment_bases.push_back(samples_requested);
    segment_requests++;
    apb_access(1'b0, {2'(COPIES - 1), ADDR_SLOT}, '0, data, error, done);
    if (!done) fail("SLOT read of the last copy right after the core reset did not complete");
    wait_core_ready();

    // second pass
    run_stim(2);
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

    repeat (20) @(posedge clk);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
