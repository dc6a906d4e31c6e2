--- a/tb/txpc_bench_common.svh
+++ b/tb/txpc_bench_common.svh
@@ -7,6 +7,11 @@
   localparam int RESET_SETTLE = 8;
   localparam int ASSERT_EDGES = 4;
 
+  // CASE FILES
+  `ifndef TXPC_CASES
+  `define TXPC_CASES "tests/cases"
+  `endif
+
   // PLUSARGS
   string test_name;
   string case_dir;
@@ -69,9 +74,11 @@
   end
 
   // The APB clock starts at an odd phase, so its edges drift across the core clock.
+  localparam real PCLK_PERIOD_NS = 5.0;
+
   initial begin
     #1.37;
-    forever #2.5 pclk = ~pclk;
+    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
   end
 
   int cycle = 0;
@@ -86,6 +93,15 @@
     return first_edge_ns + edge_index * (clk_high_ps + clk_low_ps) / 1000.0;
   endfunction
 
+  // Index of the first clk edge after a time. An edge at that very time is not after it.
+  function automatic int edge_after(realtime at_ns);
+    int offset_ps;
+
+    offset_ps = int'((at_ns - first_edge_ns) * 1000.0);
+    if (offset_ps < 0) return 0;
+    return offset_ps / (clk_high_ps + clk_low_ps) + 1;
+  endfunction
+
   // WATCHDOG
   initial begin
     int watchdog_us;
@@ -148,6 +164,7 @@
   bit response_error;
   bit response_done;
   bit forward_pending = 0;  // access carries a hop count
+  realtime access_start_ns = 0.0;  // pclk edge that starts the access phase at the first copy
 
   // Each bench calls this from a pclk process of its own, placed among its other pclk processes in the order
   // that their shared variables need.
@@ -168,6 +185,7 @@
         s_apb_paddr <= request_address;
         s_apb_pwdata <= request_write ? request_wdata : request_state;
         forward_pending = request_address[15:14] != 2'd0;
+        access_start_ns = $realtime + PCLK_PERIOD_NS;
         apb_phase = 1;
       end
     end else if (apb_phase == 1) begin
@@ -212,6 +230,57 @@
     done = response_done;
   endtask
 
+  // OUTPUT STALL CAPTURE
+  // A core-domain command is taken at clk edge CAPTURE_EDGE after the pclk edge that starts its access phase at
+  // the copy, or at the next edge. +capture_edge moves the expected edge, so that a spoiled run can show the
+  // checks below failing.
+  localparam int CAPTURE_EDGE = 8;
+  int capture_edge = CAPTURE_EDGE;
+
+  initial void'($value$plusargs("capture_edge=%d", capture_edge));
+
+  // True when a stall came at an edge from first to last. Stall edges are kept in rising order.
+  function automatic bit stall_within(ref int events[$], input int first, input int last);
+    int low;
+    int high;
+    int middle;
+
+    low = 0;
+    high = events.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (events[middle] < first) low = middle + 1;
+      else high = middle;
+    end
+    return low < events.size() && events[low] <= last;
+  endfunction
+
+  // A read returns every stall up to its capture edge. Stalls up to cleared_to were cleared, and stalls from
+  // kept_from on were not, so only a stall at the edge after CAPTURE_EDGE, or at the one edge that the last clear
+  // may or may not have reached, leaves the bit open.
+  function automatic void judge_output_stall(ref int events[$], input int access_edge, input int cleared_to,
+                                             input int kept_from, input logic [31:0] rdata, input string what);
+    bit must_set;
+    bit may_set;
+
+    must_set = stall_within(events, kept_from, access_edge + capture_edge - 1);
+    may_set = stall_within(events, cleared_to + 1, access_edge + capture_edge);
+    if (must_set && rdata[4] !== 1'b1)
+      fail($sformatf("%s reads %h, OUTPUT_STALL is clear after a stall by edge %0d of the access", what, rdata,
+                     capture_edge));
+    else if (!may_set && rdata[4] !== 1'b0)
+      fail($sformatf("%s reads %h, OUTPUT_STALL is set with no stall from the last clear to edge %0d of the access",
+                     what, rdata, capture_edge + 1));
+  endfunction
+
+  // A clear acts at the edge after its capture edge, and a stall at that edge wins. A clear that was abandoned
+  // may not have acted at all.
+  function automatic void note_output_stall_clear(input int access_edge, input bit acted, inout int cleared_to,
+                                                  inout int kept_from);
+    if (acted) cleared_to = access_edge + capture_edge - 1;
+    kept_from = access_edge + capture_edge + 1;
+  endfunction
+
   // PORT CHECKS
   bit armed = 0;
   int clk_edges_released = 1000;
@@ -352,6 +421,15 @@
           if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
           apb_reset(count);
         end
+        "out_ready": begin
+          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
+          command_out_ready(count != 0, where);
+        end
+        "stall_pulse": command_stall_pulse(where);
+        "stall_sweep": begin
+          if ($sscanf(line, "%s %d", command, count) != 2) abort({where, ": ", line});
+          command_stall_sweep(count, where);
+        end
         default: abort({where, ": unknown command ", command});
       endcase
     end
--- a/tb/txpc_column_tb.sv
+++ b/tb/txpc_column_tb.sv
@@ -4,7 +4,7 @@
 
   // REGISTER MAP
   localparam logic [31:0] ID_VALUE = 32'h5458_5043;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;  // major 1, minor 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;  // major 1, minor 2
   localparam logic [13:0] ADDR_ID = 14'h000;
   localparam logic [13:0] ADDR_BRIDGE = 14'h004;
   localparam logic [13:0] ADDR_REVISION = 14'h008;
@@ -188,13 +188,79 @@
   endtask
 
   // OUTPUT STALLS
+  bit ready_held [COPIES] = '{default: 1'b0};  // out_ready held low
+
   always @(posedge clk) begin
     for (int k = 0; k < COPIES; k++) begin
       stall_state[k] = scramble(stall_state[k]);
-      out_ready[k] <= !(stall_pct > 0 && stall_state[k] % 100 < stall_pct);
+      out_ready[k] <= !ready_held[k] && !(stall_pct > 0 && stall_state[k] % 100 < stall_pct);
     end
   end
 
+  // OUTPUT STALL MONITOR
+  // STATUS[4] of each copy as its ports show it. A stall at the first edges after s_rst_n falls is lost with the
+  // reset, which reaches every copy at the same edge.
+  localparam logic [31:0] STATUS_OUTPUT_STALL = 32'h0000_0010;
+  int stall_mask_edges = 0;
+  int core_resets = 0;
+  int stall_count [COPIES] = '{default: 0};
+  int stall_events [COPIES][$];
+  int stall_cleared_to [COPIES] = '{default: -1};  // stalls up to this edge are cleared
+  int stall_kept_from [COPIES] = '{default: 0};    // stalls from this edge on are not
+  int stall_reads = 0;
+  int stall_reads_set = 0;
+  int stall_reads_skipped = 0;                     // a core reset fell during the read
+
+  always @(negedge s_rst_n) begin
+    stall_mask_edges = ASSERT_EDGES - 1;
+    for (int k = 0; k < COPIES; k++) begin
+      stall_cleared_to[k] = cycle + ASSERT_EDGES;
+      stall_kept_from[k] = stall_cleared_to[k] + 1;
+    end
+    core_resets++;
+  end
+
+  always @(posedge clk) begin
+    if (stall_mask_edges > 0) stall_mask_edges--;
+    else if (armed && s_rst_n === 1'b1) begin
+      for (int k = 0; k < COPIES; k++) begin
+        if (out_valid[k] === 1'b1 && out_ready[k] !== 1'b1) begin
+          stall_count[k]++;
+          stall_events[k].push_back(cycle);
+        end
+      end
+    end
+  end
+
+  // Copy k sees the access phase start k pclk cycles after copy 0, one cycle for each hop.
+  task automatic column_access(input bit write, input int hop, input logic [13:0] address, input logic [31:0] wdata,
+                               output logic [31:0] rdata, output bit error, output bit done);
+    bit status_access;
+    int resets_before;
+    int access_edge;
+    int events[$];
+
+    wait (apb_served == apb_requests);
+    status_access = {address[13:2], 2'b00} == ADDR_STATUS;
+    resets_before = core_resets;
+    apb_transfer(write, {2'(hop), address}, wdata, rdata, error, done);
+    if (!status_access) return;
+    access_edge = edge_after(access_start_ns + hop * PCLK_PERIOD_NS);
+
+    if (core_resets != resets_before) begin
+      if (!write && done && !error) stall_reads_skipped++;
+    end else if (write && wdata[4] && !(done && error)) begin
+      note_output_stall_clear(access_edge, done, stall_cleared_to[hop], stall_kept_from[hop]);
+    end else if (!write && done && !error) begin
+      stall_reads++;
+      if (rdata[4] === 1'b1) stall_reads_set++;
+      // A copy, because the simulator cannot pass one queue of an array by reference.
+      events = stall_events[hop];
+      judge_output_stall(events, access_edge, stall_cleared_to[hop], stall_kept_from[hop], rdata,
+                         $sformatf("STATUS of copy %0d", hop));
+    end
+  endtask
+
   // OUTPUT CHECK
   int output_segment [COPIES] = '{default: 0};
   int expected_index [COPIES] = '{default: 0};
@@ -408,7 +474,7 @@
 
     if (address[15:14] != 2'd0) skipped_accesses++;
     else for (int hop = 0; hop < COPIES; hop++) begin
-      apb_transfer(1'b1, {2'(hop), address[13:0]}, data, rdata, error, done);
+      column_access(1'b1, hop, address[13:0], data, rdata, error, done);
       if (!done || error)
         fail($sformatf("%s: write to copy %0d ended with %s", where, hop, outcome(done, error)));
     end
@@ -421,7 +487,7 @@
 
     if (address[15:14] != 2'd0) skipped_accesses++;
     else for (int hop = 0; hop < COPIES; hop++) begin
-      apb_transfer(1'b0, {2'(hop), address[13:0]}, '0, rdata, error, done);
+      column_access(1'b0, hop, address[13:0], '0, rdata, error, done);
       if (!done || error || (rdata & mask) !== data)
         fail($sformatf("%s: read of copy %0d gave %h with %s", where, hop, rdata, outcome(done, error)));
     end
@@ -444,6 +510,19 @@
     request_strobe_with_sample(time_value);
   endtask
 
+  // The column's cases hold no stall commands.
+  task automatic command_out_ready(bit level, string where);
+    abort({where, ": out_ready is a block bench command"});
+  endtask
+
+  task automatic command_stall_pulse(string where);
+    abort({where, ": stall_pulse is a block bench command"});
+  endtask
+
+  task automatic command_stall_sweep(int trials, string where);
+    abort({where, ": stall_sweep is a block bench command"});
+  endtask
+
   task automatic run_pass(int pass);
     run_stim($sformatf("pass %0d, ", pass));
     drain($sformatf("end of pass %0d", pass));
@@ -462,6 +541,8 @@
   localparam logic [31:0] FULL_SCALE = 32'h7FFF_7FFF;
   localparam int COLUMN_SAMPLES = 400;
   localparam int TURN_AT_SAMPLE = 200;
+  localparam int STALL_SAMPLES = 8;
+  localparam int STALL_FLUSH = 32;        // FIR and window span
 
   localparam logic [31:0] STATUS_NO_MATCH = 32'h2;
   localparam logic [31:0] STATUS_SATURATED = 32'h4;
@@ -472,17 +553,19 @@
     bit error;
     bit done;
 
-    apb_transfer(1'b1, {2'(hop), address}, data, rdata, error, done);
+    column_access(1'b1, hop, address, data, rdata, error, done);
     if (!done || error) fail($sformatf("%s: write of %h to copy %0d ended with %s", where, address, hop,
                                        outcome(done, error)));
   endtask
 
+  // OUTPUT_STALL is judged by the monitor, unless the expected value names it.
   task automatic expect_by_hop(int hop, logic [13:0] address, logic [31:0] expected, string where);
     logic [31:0] data;
     bit error;
     bit done;
 
-    apb_transfer(1'b0, {2'(hop), address}, '0, data, error, done);
+    column_access(1'b0, hop, address, '0, data, error, done);
+    if (address == ADDR_STATUS && !expected[4]) data[4] = 1'b0;
     if (!done || error || data !== expected)
       fail($sformatf("%s: %h of copy %0d read %h with %s, expected %h", where, address, hop, data,
                      outcome(done, error), expected));
@@ -597,6 +680,31 @@
     expect_every_copy(ADDR_STATUS, STATUS_SATURATED, "full-scale burst");
     clear_by_copy(STATUS_SATURATED, "SATURATED");
     $display("column: %0d outputs of the full-scale burst compared in copies 0 to 3", column_outputs[0].size());
+
+    // One copy's output held alone sets OUTPUT_STALL in that copy only.
+    // Zero samples first flush the full-scale burst from the windows, so that nothing saturates.
+    stall_pct = 0;
+    for (int i = 0; i < STALL_FLUSH; i++) stimulus.push_back(32'd0);
+    stream_samples(STALL_FLUSH, "stall set-up");
+    repeat (FLUSH_CYCLES) @(posedge clk);
+    for (int hop = 0; hop < COPIES; hop++) write_by_hop(hop, ADDR_STATUS, 32'h0000_001F, "stall set-up");
+    for (int stalled = 0; stalled < COPIES; stalled++) begin
+      ready_held[stalled] = 1;
+      for (int i = 0; i < STALL_SAMPLES; i++) stimulus.push_back(32'(stalled * STALL_SAMPLES + i));
+      stream_samples(STALL_SAMPLES, "stall of one copy");
+      for (waited = 0; out_valid[stalled] !== 1'b1 && waited < PROGRESS_TIMEOUT; waited++) @(posedge clk);
+      repeat (FLUSH_CYCLES) @(posedge clk);
+      for (int hop = 0; hop < COPIES; hop++)
+        expect_by_hop(hop, ADDR_STATUS, hop == stalled ? STATUS_OUTPUT_STALL : 32'd0,
+                      $sformatf("copy %0d stalled alone", stalled));
+      ready_held[stalled] = 0;
+      repeat (FLUSH_CYCLES) @(posedge clk);
+      write_by_hop(stalled, ADDR_STATUS, STATUS_OUTPUT_STALL, "stall clear");
+      expect_every_copy(ADDR_STATUS, 32'd0, $sformatf("copy %0d stalled alone and cleared", stalled));
+    end
+    $display("output stall: %0d, %0d, %0d and %0d stalled edges in copies 0 to 3, %0d STATUS reads judged, %0d set, %0d not judged",
+             stall_count[0], stall_count[1], stall_count[2], stall_count[3], stall_reads, stall_reads_set,
+             stall_reads_skipped);
   endtask
 
   // MAIN
@@ -607,7 +715,7 @@
     int last;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {`TXPC_CASES, "/", test_name};
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gap_pct=%d", gap_pct));
     void'($value$plusargs("stall_pct=%d", stall_pct));
--- a/tb/txpc_tb.sv
+++ b/tb/txpc_tb.sv
@@ -4,7 +4,7 @@
 
   // REGISTER MAP
   localparam logic [31:0] ID_VALUE = 32'h5458_5043;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;  // release 1.1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;  // release 1.2
   localparam logic [15:0] ADDR_ID = 16'h000;
   localparam logic [15:0] ADDR_BRIDGE = 16'h004;
   localparam logic [15:0] ADDR_REVISION = 16'h008;
@@ -13,6 +13,7 @@
   localparam logic [15:0] ADDR_SWEEP_LOW = 16'h7F0;   // set 15, word 6
   localparam logic [15:0] ADDR_SWEEP_HIGH = 16'h7F4;
   localparam logic [31:0] SLOT_STATE_BITS = 32'h0001_0100;
+  localparam logic [31:0] STATUS_OUTPUT_STALL = 32'h0000_0010;
 
   // BENCH LIMITS
   localparam int IDLE_SETTLE = 32;
@@ -22,6 +23,11 @@
   localparam int START_LATENCY = 29;
   localparam int QUIET_CYCLES = 40;
   localparam real STALL_TOLERANCE = 0.005;
+  localparam int SWEEP_POST_PCLK = 5;
+  localparam int SWEEP_PHASE_WIDTH_PS = 111;
+  localparam int SWEEP_ALIGN_EDGES = 64;
+  localparam int SWEEP_STALL_DELAY = START_LATENCY + 2;  // sample request to its first stalled edge
+  localparam int SWEEP_EDGES_BEFORE = 5;                 // trials below the expected capture edge
 
   // PLUSARGS
   string reset_sweep;
@@ -200,22 +206,54 @@
   endtask
 
   // OUTPUT STALLS
+  // While ready_planned is set, out_ready is low exactly at the edges from ready_low_first to ready_low_last.
   int stall_left = 0;
   int stall_edges[$];
+  bit ready_planned = 0;
+  int ready_low_first = 0;
+  int ready_low_last = 0;
+  bit ready_hold = 0;             // out_ready low, whatever else is planned
 
   always @(posedge clk) begin
     if (out_ready !== 1'b1) stall_edges.push_back(cycle);
-    if (stall_left == 0 && stall_pct > 0 && !(stall_single && out_ready !== 1'b1)) begin
-      stall_state = scramble(stall_state);
-      if (stall_state % 100 < stall_pct) begin
+    if (ready_planned) out_ready <= !(cycle + 1 >= ready_low_first && cycle + 1 <= ready_low_last);
+    else begin
+      if (stall_left == 0 && stall_pct > 0 && !(stall_single && out_ready !== 1'b1)) begin
         stall_state = scramble(stall_state);
-        stall_left = stall_single ? 1 : 1 + int'(stall_state % stall_max);
+        if (stall_state % 100 < stall_pct) begin
+          stall_state = scramble(stall_state);
+          stall_left = stall_single ? 1 : 1 + int'(stall_state % stall_max);
+        end
       end
+      if (stall_left > 0) begin
+        out_ready <= 1'b0;
+        stall_left--;
+      end else out_ready <= 1'b1;
     end
-    if (stall_left > 0) begin
-      out_ready <= 1'b0;
-      stall_left--;
-    end else out_ready <= 1'b1;
+    if (ready_hold) out_ready <= 1'b0;
+  end
+
+  // OUTPUT STALL MONITOR
+  // STATUS[4] as the ports show it. A stall at the first edges after s_rst_n falls is lost with the reset.
+  int stall_events[$];
+  int stall_mask_edges = 0;
+  int core_resets = 0;
+  int stall_cleared_to = -1;      // stalls up to this edge are cleared
+  int stall_kept_from = 0;        // stalls from this edge on are not
+  int stall_reads = 0;
+  int stall_reads_set = 0;
+  int stall_reads_skipped = 0;    // a core reset fell during the read
+
+  always @(negedge s_rst_n) begin
+    stall_mask_edges = ASSERT_EDGES - 1;
+    stall_cleared_to = cycle + ASSERT_EDGES;
+    stall_kept_from = stall_cleared_to + 1;
+    core_resets++;
+  end
+
+  always @(posedge clk) begin
+    if (stall_mask_edges > 0) stall_mask_edges--;
+    else if (armed && s_rst_n === 1'b1 && out_valid === 1'b1 && out_ready !== 1'b1) stall_events.push_back(cycle);
   end
 
   // OUTPUT CHECK
@@ -373,10 +411,28 @@
   task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit done);
     int completions_at_start;
+    bit status_access;
+    int resets_before;
+    int access_edge;
 
     wait (apb_served == apb_requests);
     completions_at_start = north_completions;
+    status_access = address[15:14] == 2'd0 && {address[13:2], 2'b00} == ADDR_STATUS[13:0];
+    resets_before = core_resets;
     apb_transfer(write, address, wdata, rdata, error, done);
+    access_edge = edge_after(access_start_ns);
+
+    // output stall
+    // A core reset during the access clears the bit by itself. A clear that ends with PSLVERR was refused.
+    if (status_access && core_resets != resets_before) begin
+      if (!write && done && !error) stall_reads_skipped++;
+    end else if (status_access && write && wdata[4] && !(done && error)) begin
+      note_output_stall_clear(access_edge, done, stall_cleared_to, stall_kept_from);
+    end else if (status_access && !write && done && !error) begin
+      stall_reads++;
+      if (rdata[4] === 1'b1) stall_reads_set++;
+      judge_output_stall(stall_events, access_edge, stall_cleared_to, stall_kept_from, rdata, "STATUS");
+    end
     if (!done) return;
 
     // forwarding
@@ -459,21 +515,63 @@
     pulse_core_reset(hold);
 
     // first pclk cycle after the release
+    apb_access(1'b0, ADDR_STATUS, '0, data, error, done);
+    if (!done) fail("STATUS read right after a core reset did not complete");
+    else if (!error && data[4] !== 1'b0) fail($sformatf("STATUS reads %h right after a core reset", data));
     apb_access(1'b0, ADDR_SLOT, '0, data, error, done);
     if (!done) fail("SLOT read right after a core reset did not complete");
     else if (!error && (data & SLOT_STATE_BITS) != 0)
       fail($sformatf("SLOT reads %h right after a core reset", data));
     check_revision("after a core reset");
+    ready_hold = 1;
+    wait_core_released("after a core reset");
+    read_status_held("after a core reset", data);
+    ready_hold = 0;
     wait_core_ready();
   endtask
 
+  // The first access after a core reset may still end with PSLVERR, so STATUS is read again as soon as BRIDGE
+  // shows the reset released.
+  task automatic wait_core_released(string where);
+    logic [31:0] data;
+    bit error;
+    bit done;
+
+    for (int poll = 0; poll < 60; poll++) begin
+      apb_access(1'b0, ADDR_BRIDGE, '0, data, error, done);
+      if (done && !error && data[0] === 1'b0) return;
+    end
+    fail({where, ": BRIDGE still shows a core reset after 60 reads"});
+  endtask
+
+  // With out_ready held low and no output due, bit 4 must read 0, and the monitor must have judged the read.
+  int held_reads = 0;
+
+  task automatic read_status_held(string where, output logic [31:0] data);
+    bit error;
+    bit done;
+    int reads_before;
+    int stalls_before;
+
+    reads_before = stall_reads;
+    stalls_before = stall_events.size();
+    apb_access(1'b0, ADDR_STATUS, '0, data, error, done);
+    if (!done || error) fail($sformatf("%s: STATUS read with the core released ended with %s", where,
+                                       outcome(done, error)));
+    else if (stall_events.size() != stalls_before) fail($sformatf("%s: an output stalled before STATUS was read", where));
+    else if (stall_reads != reads_before + 1) fail($sformatf("%s: the STATUS read was not judged", where));
+    else if (data[4] !== 1'b0) fail($sformatf("%s: STATUS reads %h with out_ready held low", where, data));
+    else held_reads++;
+  endtask
+
   task automatic apb_reset(int hold);
     logic [31:0] data;
 
     pulse_apb_reset(hold);
 
     // first pclk cycle after the release
-    apb_read(ADDR_ID, data, "first access after an APB reset");
+    apb_read(ADDR_STATUS, data, "first access after an APB reset");
+    apb_read(ADDR_ID, data, "ID after an APB reset");
     if (data !== ID_VALUE) fail($sformatf("ID reads %h right after an APB reset", data));
     check_revision("after an APB reset");
   endtask
@@ -661,6 +759,203 @@
              outputs_checked, mismatches, held_off_cycles);
   endtask
 
+  // STALL COMMANDS
+  task automatic command_out_ready(bit level, string where);
+    if (level) ready_planned = 0;
+    else begin
+      ready_low_first = 0;
+      ready_low_last = 32'h7FFF_FFFF;
+      ready_planned = 1;
+    end
+    @(posedge clk);
+  endtask
+
+  // One stalled edge, at an edge where out_valid is high.
+  task automatic command_stall_pulse(string where);
+    int target;
+
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      @(posedge clk);
+      if (out_valid !== 1'b1) continue;
+      target = cycle + 2;
+      ready_low_first = target;
+      ready_low_last = target;
+      ready_planned = 1;
+      repeat (3) @(posedge clk);
+      ready_planned = 0;
+      if (stall_events.size() > 0 && stall_events[$] == target) return;
+    end
+    fail({where, ": out_valid was never high at a planned stall"});
+  endtask
+
+  // STALL SWEEP
+  // Edges are counted from the pclk edge that starts the access phase, edge 1 being the first clk edge after it.
+  // How many clk edges fit into the next pclk cycle decides which of the two capture edges the command takes,
+  // so the sweep runs once at a phase where one more edge fits and once where one fewer does, each in the middle
+  // of its range. A read returns the stalls up to the capture edge, and a clear acts one edge later, where a
+  // stall wins.
+  task automatic align_sweep(int lead_ps, output int reference, output int access_edge);
+    int period_ps;
+    int offset_ps;
+    realtime access_ns;
+    bit aligned;
+
+    period_ps = clk_high_ps + clk_low_ps;
+    aligned = 0;
+    for (int edge_count = 0; edge_count < SWEEP_ALIGN_EDGES && !aligned; edge_count++) begin
+      @(posedge pclk);
+      access_ns = $realtime + (SWEEP_POST_PCLK + 1) * PCLK_PERIOD_NS;
+      offset_ps = int'((access_ns - first_edge_ns) * 1000.0) % period_ps;
+      aligned = period_ps - offset_ps >= lead_ps - SWEEP_PHASE_WIDTH_PS / 2
+                && period_ps - offset_ps < lead_ps + SWEEP_PHASE_WIDTH_PS / 2;
+    end
+    if (!aligned) fail("no pclk edge at the sweep phase");
+    access_edge = edge_after(access_ns);
+    @(posedge clk);
+    reference = cycle;
+  endtask
+
+  task automatic sweep_access(bit write, logic [31:0] wdata, int access_edge, output logic [31:0] rdata);
+    bit error;
+    bit done;
+
+    repeat (SWEEP_POST_PCLK - 1) @(posedge pclk);
+    #0.1;
+    apb_access(write, ADDR_STATUS, wdata, rdata, error, done);
+    if (!done || error) fail($sformatf("sweep access to STATUS ended with %s", outcome(done, error)));
+    else if (edge_after(access_start_ns) != access_edge)
+      fail($sformatf("sweep access started its access phase before clk edge %0d, not %0d",
+                     edge_after(access_start_ns), access_edge));
+  endtask
+
+  task automatic wait_out_valid(string where);
+    for (int edge_count = 0; edge_count < 200; edge_count++) begin
+      @(posedge clk);
+      if (out_valid === 1'b1) return;
+    end
+    fail({where, ": out_valid never rose"});
+  endtask
+
+  // The stall starts when the output of one sample reaches the port with out_ready held low.
+  task automatic sweep_read_trial(int lead_ps, int target, output int first_stall, output bit returned);
+    logic [31:0] rdata;
+    int reference;
+    int access_edge;
+    int offset;
+    int events_before;
+
+    command_out_ready(1'b0, "");
+    events_before = stall_events.size();
+    apb_write(ADDR_STATUS, STATUS_OUTPUT_STALL, "sweep clear");
+    align_sweep(lead_ps, reference, access_edge);
+    offset = access_edge + target - 1 - SWEEP_STALL_DELAY - reference;
+    if (offset < 1) abort($sformatf("stall sweep: edge %0d comes too early for a read trial", target));
+    fork
+      begin
+        repeat (offset) @(posedge clk);
+        #0.1;
+        samples_requested++;
+      end
+      sweep_access(1'b0, '0, access_edge, rdata);
+    join
+    wait_out_valid("read trial");
+    @(posedge clk);
+    first_stall = stall_events.size() > events_before ? stall_events[events_before] - access_edge + 1 : -1000;
+    returned = rdata[4];
+    command_out_ready(1'b1, "");
+    drain("read trial");
+  endtask
+
+  // The stall ends at a planned edge, one output held from before the access.
+  task automatic sweep_clear_trial(int lead_ps, int target, output int last_stall, output bit kept);
+    logic [31:0] rdata;
+    int reference;
+    int access_edge;
+
+    command_out_ready(1'b0, "");
+    samples_requested++;
+    wait_out_valid("clear trial");
+    align_sweep(lead_ps, reference, access_edge);
+    ready_low_last = access_edge + target - 1;
+    sweep_access(1'b1, STATUS_OUTPUT_STALL, access_edge, rdata);
+    last_stall = stall_events.size() > 0 ? stall_events[$] - access_edge + 1 : -1000;
+    apb_read(ADDR_STATUS, rdata, "clear trial");
+    kept = rdata[4];
+    command_out_ready(1'b1, "");
+    drain("clear trial");
+  endtask
+
+  // One sweep at one phase gives the capture edge of its reads and the edge at which its clears act.
+  task automatic sweep_at_lead(int lead_ps, int trials, string where, output int capture);
+    int first_target;
+    int stall_edge;
+    bit seen;
+    int returned_last;
+    int dropped_first;
+    int cleared_last;
+    int kept_first;
+
+    first_target = CAPTURE_EDGE - SWEEP_EDGES_BEFORE;
+    returned_last = -1000;
+    dropped_first = 1000;
+    cleared_last = -1000;
+    kept_first = 1000;
+    for (int trial = 0; trial < trials / 2; trial++) begin
+      sweep_read_trial(lead_ps, first_target + trial, stall_edge, seen);
+      $display("stall sweep: read trial, first stall at edge %0d, OUTPUT_STALL %0d", stall_edge, seen);
+      if (stall_edge < 1) fail($sformatf("%s: read trial %0d saw no stall after the access edge", where, trial));
+      else if (seen && stall_edge > returned_last) returned_last = stall_edge;
+      else if (!seen && stall_edge < dropped_first) dropped_first = stall_edge;
+    end
+    for (int trial = 0; trial < trials - trials / 2; trial++) begin
+      sweep_clear_trial(lead_ps, first_target + trial, stall_edge, seen);
+      $display("stall sweep: clear trial, last stall at edge %0d, OUTPUT_STALL %0d", stall_edge, seen);
+      if (stall_edge != first_target + trial)
+        fail($sformatf("%s: clear trial %0d stalled last at edge %0d, not %0d", where, trial, stall_edge,
+                       first_target + trial));
+      else if (seen && stall_edge < kept_first) kept_first = stall_edge;
+      else if (!seen && stall_edge > cleared_last) cleared_last = stall_edge;
+    end
+
+    if (dropped_first != returned_last + 1)
+      fail($sformatf("%s: reads returned stalls up to edge %0d and missed them from edge %0d", where,
+                     returned_last, dropped_first));
+    if (kept_first != cleared_last + 1)
+      fail($sformatf("%s: clears removed stalls up to edge %0d and kept them from edge %0d", where,
+                     cleared_last, kept_first));
+    if (kept_first != returned_last + 1)
+      fail($sformatf("%s: a clear keeps stalls from edge %0d, a read returns them up to edge %0d", where,
+                     kept_first, returned_last));
+    if (returned_last != capture_edge && returned_last != capture_edge + 1)
+      fail($sformatf("%s: with clk edge 1 at %0d ps, reads are taken at edge %0d, expected edge %0d or %0d", where,
+                     lead_ps, returned_last, capture_edge, capture_edge + 1));
+    $display("stall sweep: clk edge 1 at %0d ps, a read returns stalls up to edge %0d, a clear keeps them from edge %0d",
+             lead_ps, returned_last, kept_first);
+    capture = returned_last;
+  endtask
+
+  // Five or six clk edges fit into a pclk cycle. Six fit when clk edge 1 comes at most boundary_ps after the
+  // access edge.
+  task automatic command_stall_sweep(int trials, string where);
+    int period_ps;
+    int boundary_ps;
+    int capture_five;               // five clk edges in the pclk cycle after the access edge
+    int capture_six;
+
+    if (samples_requested + trials > stimulus.size())
+      abort($sformatf("%s: in.hex holds only %0d samples", where, stimulus.size()));
+    drain(where);
+    period_ps = clk_high_ps + clk_low_ps;
+    boundary_ps = int'(PCLK_PERIOD_NS * 1000.0) % period_ps;
+    sweep_at_lead((boundary_ps + period_ps) / 2, trials / 2, where, capture_five);
+    sweep_at_lead(boundary_ps / 2, trials - trials / 2, where, capture_six);
+    if (capture_six == capture_five)
+      fail($sformatf("%s: reads are taken at edge %0d at both phases, expected edge %0d at one and %0d at the other",
+                     where, capture_six, capture_edge, capture_edge + 1));
+    $display("stall sweep: reads are taken at edges %0d and %0d after the pclk edge that starts the access phase",
+             capture_five, capture_six);
+  endtask
+
   // FORWARDING
   task automatic forward_sequence();
     logic [15:0] address;
@@ -957,7 +1252,7 @@
     logic [31:0] data;
 
     if (!$value$plusargs("test=%s", test_name)) abort("no +test=NAME given");
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {`TXPC_CASES, "/", test_name};
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gap_pct=%d", gap_pct));
     void'($value$plusargs("stall_pct=%d", stall_pct));
@@ -978,17 +1273,22 @@
     load_case();
 
     // power-on reset, with a scan enable pulse while both domains are held
+    ready_hold = 1;
     power_on_reset();
     apb_read(ADDR_ID, data, "first access after power-on reset");
     if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
     check_revision("after power-on reset");
     check_revision_write("after power-on reset");
     wait_core_ready();
-    apb_read(ADDR_STATUS, data, "STATUS after power-on reset");
+    read_status_held("after power-on reset", data);
+    ready_hold = 0;
     if (data[3:0] !== 4'b0000) fail($sformatf("STATUS reads %h after power-on reset", data));
 
     run_stim("");
     close_stream();
+    apb_read(ADDR_STATUS, data, "STATUS at the end of the stream");
+    $display("output stall: %0d stalled edges, %0d STATUS reads judged, %0d with OUTPUT_STALL set, %0d with out_ready held low after a reset, %0d not judged",
+             stall_events.size(), stall_reads, stall_reads_set, held_reads, stall_reads_skipped);
     if (forward_test) forward_sequence();
     if (reset_sweep == "core") begin
       commit_sweep(1'b0, 1'b0);
