  // BENCH LIMITS
  localparam int STROBE_GAP = 16;
  localparam int MAX_ERRORS = 5;
  localparam int APB_TIMEOUT = 400;
  localparam int PROGRESS_TIMEOUT = 20000;
  localparam int FLUSH_CYCLES = 200;
  localparam int RESET_SETTLE = 8;
  localparam int ASSERT_EDGES = 4;

  // PLUSARGS
  string test_name;
  string case_dir;
  int seed = 1;
  int gap_pct = 0;
  int stall_pct = 0;
  real period_ns = 0.8889;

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
  realtime first_edge_ns;

  always @(posedge clk) begin
    if (cycle == 0) first_edge_ns = $realtime;
    cycle <= cycle + 1;
  end

  function automatic real edge_ns(int edge_index);
    return first_edge_ns + edge_index * (clk_high_ps + clk_low_ps) / 1000.0;
  endfunction

  // WATCHDOG
  initial begin
    int watchdog_us;
    watchdog_us = 150;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    abort($sformatf("watchdog expired after %0d us", watchdog_us));
  end

  // CASE FILES
  logic [31:0] stimulus[$];
  logic [31:0] expected_data[$];
  int expected_window[$];
  int segment_first[$];

  // The closing entry of segment_first is left to the bench.
  task automatic read_case();
    int fd;
    string line;
    string word;
    logic [31:0] value;
    int window;

    fd = $fopen({case_dir, "/in.hex"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/in.hex"});
    while ($fscanf(fd, "%h", value) == 1) stimulus.push_back(value);
    $fclose(fd);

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
  endtask

  // SEGMENTS
  int segment_bases[$] = '{0};
  int segment_requests = 0;
  bit stream_closed = 0;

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
  logic [31:0] request_state;
  logic [31:0] response_rdata;
  bit response_error;
  bit response_done;
  bit forward_pending = 0;  // access carries a hop count

  // Each bench calls this from a pclk process of its own, placed among its other pclk processes in the order
  // that their shared variables need.
  task automatic step_apb_requester();
    if (apb_phase != 0 && s_presetn !== 1'b1) begin
      s_apb_psel <= 1'b0;
      s_apb_penable <= 1'b0;
      response_done = 0;
      forward_pending = 0;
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
        forward_pending = request_address[15:14] != 2'd0;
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
      forward_pending = 0;
      apb_phase = 0;
      apb_served++;
    end else if (++apb_waits > APB_TIMEOUT) begin
      fail($sformatf("APB access to %h hung", request_address));
      s_apb_psel <= 1'b0;
      s_apb_penable <= 1'b0;
      response_done = 0;
      forward_pending = 0;
      apb_phase = 0;
      apb_served++;
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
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

  // PORT CHECKS
  bit armed = 0;
  int clk_edges_released = 1000;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int scan_quiet_edges = 0;
  int scan_quiet_pclk_edges = 0;

  function automatic void count_clk_edges();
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
  endfunction

  function automatic void count_pclk_edges();
    if (s_presetn === 1'b1) apb_low_edges = 0;
    else apb_low_edges++;
    if (s_scan_en === 1'b0) scan_quiet_pclk_edges++;
    else scan_quiet_pclk_edges = 0;
  endfunction

  // RESETS
  // The scan enable pulse moves away from the clock edge, because in a netlist every flop samples it and an
  // edge-aligned change races the flops in zero delay.
  task automatic power_on_reset();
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
  endtask

  task automatic pulse_core_reset(int hold);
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
        repeat (ASSERT_EDGES - 1) @(posedge clk);
        #(period_ns * 0.1);
        segment_bases.push_back(next_segment_base());
        segment_requests++;
      end
    join
  endtask

  task automatic pulse_apb_reset(int hold);
    @(posedge pclk);
    #1.9;
    s_presetn = 1'b0;
    repeat (hold) @(posedge pclk);
    #2.3;
    s_presetn = 1'b1;
  endtask

  // STIMULUS COMMANDS
  // Each command is handed to a task of the bench that includes this file, and every bench must define them
  // all, including the ones its cases never use.
  task automatic run_stim(string prefix);
    int fd;
    int line_number;
    int count;
    string line;
    string command;
    string where;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;

    fd = $fopen({case_dir, "/stim.txt"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/stim.txt"});
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", command) != 1 || command.getc(0) == "#") continue;
      where = {prefix, $sformatf("stim.txt line %0d", line_number)};
      case (command)
        "write": begin
          if ($sscanf(line, "%s %h %h", command, address, data) != 3) abort({where, ": ", line});
          command_write(address, data, where);
        end
        "read": begin
          if ($sscanf(line, "%s %h %h %h", command, address, data, mask) != 4) abort({where, ": ", line});
          command_read(address, data, mask, where);
        end
        "error": begin
          if ($sscanf(line, "%s %h", command, address) != 2) abort({where, ": ", line});
          command_error(address, where);
        end
        "strobe": begin
          if ($sscanf(line, "%s %h", command, data) != 2) abort({where, ": ", line});
          send_strobe(data);
        end
        "burst_strobe": begin
          if ($sscanf(line, "%s %h", command, data) != 2) abort({where, ": ", line});
          command_burst_strobe(data, where);
        end
        "samples": begin
          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
          send_samples(count, where);
        end
        "idle": begin
          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
          idle_cycles(count);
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
  endtask

  // VERDICT
  task automatic finish_bench();
    repeat (20) @(posedge clk);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask
