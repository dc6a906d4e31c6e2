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
@@ -352,6 +357,15 @@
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
@@ -188,13 +188,91 @@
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
+  realtime stall_last_ns [COPIES] = '{default: -1.0};
+  realtime clear_begin_ns [COPIES] = '{default: -1.0};
+  realtime clear_end_ns [COPIES] = '{default: -1.0};
+  bit clear_unknown [COPIES] = '{default: 1'b0};
+  int stall_reads = 0;
+  int stall_reads_set = 0;
+
+  always @(negedge s_rst_n) begin
+    stall_mask_edges = ASSERT_EDGES - 1;
+    for (int k = 0; k < COPIES; k++) begin
+      clear_begin_ns[k] = $realtime;
+      clear_end_ns[k] = $realtime;
+      clear_unknown[k] = 0;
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
+          stall_last_ns[k] = $realtime;
+        end
+      end
+    end
+  end
+
+  // A read must return 1 after a stall that came between the end of the last clear and the start of the read,
+  // and 0 when no stall came after the start of the last clear or core reset.
+  task automatic column_access(input bit write, input int hop, input logic [13:0] address, input logic [31:0] wdata,
+                               output logic [31:0] rdata, output bit error, output bit done);
+    bit status_access;
+    realtime begin_ns;
+    realtime stall_before_ns;
+    int resets_before;
+    bit must_set;
+    bit may_set;
+
+    wait (apb_served == apb_requests);
+    status_access = {address[13:2], 2'b00} == ADDR_STATUS;
+    begin_ns = $realtime;
+    stall_before_ns = stall_last_ns[hop];
+    resets_before = core_resets;
+    apb_transfer(write, {2'(hop), address}, wdata, rdata, error, done);
+    if (!status_access) return;
+
+    if (write && wdata[4] && !done) begin
+      clear_begin_ns[hop] = begin_ns;
+      clear_unknown[hop] = 1;
+    end else if (write && wdata[4] && !error) begin
+      clear_begin_ns[hop] = begin_ns;
+      clear_end_ns[hop] = $realtime;
+      clear_unknown[hop] = 0;
+    end else if (!write && done && !error && core_resets == resets_before) begin
+      must_set = !clear_unknown[hop] && stall_before_ns > clear_end_ns[hop];
+      may_set = clear_unknown[hop] || stall_last_ns[hop] > clear_begin_ns[hop];
+      stall_reads++;
+      if (rdata[4] === 1'b1) stall_reads_set++;
+      if (must_set && rdata[4] !== 1'b1)
+        fail($sformatf("STATUS of copy %0d reads %h, OUTPUT_STALL is clear after a stall at %0.3f ns", hop, rdata,
+                       stall_before_ns));
+      else if (!may_set && rdata[4] !== 1'b0)
+        fail($sformatf("STATUS of copy %0d reads %h, OUTPUT_STALL is set with no stall since %0.3f ns", hop, rdata,
+                       clear_begin_ns[hop]));
+    end
+  endtask
+
   // OUTPUT CHECK
   int output_segment [COPIES] = '{default: 0};
   int expected_index [COPIES] = '{default: 0};
@@ -408,7 +486,7 @@
 
     if (address[15:14] != 2'd0) skipped_accesses++;
     else for (int hop = 0; hop < COPIES; hop++) begin
-      apb_transfer(1'b1, {2'(hop), address[13:0]}, data, rdata, error, done);
+      column_access(1'b1, hop, address[13:0], data, rdata, error, done);
       if (!done || error)
         fail($sformatf("%s: write to copy %0d ended with %s", where, hop, outcome(done, error)));
     end
@@ -421,7 +499,7 @@
 
     if (address[15:14] != 2'd0) skipped_accesses++;
     else for (int hop = 0; hop < COPIES; hop++) begin
-      apb_transfer(1'b0, {2'(hop), address[13:0]}, '0, rdata, error, done);
+      column_access(1'b0, hop, address[13:0], '0, rdata, error, done);
       if (!done || error || (rdata & mask) !== data)
         fail($sformatf("%s: read of copy %0d gave %h with %s", where, hop, rdata, outcome(done, error)));
     end
@@ -444,6 +522,19 @@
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
@@ -462,6 +553,8 @@
   localparam logic [31:0] FULL_SCALE = 32'h7FFF_7FFF;
   localparam int COLUMN_SAMPLES = 400;
   localparam int TURN_AT_SAMPLE = 200;
+  localparam int STALL_SAMPLES = 8;
+  localparam int STALL_FLUSH = 32;        // FIR and window span
 
   localparam logic [31:0] STATUS_NO_MATCH = 32'h2;
   localparam logic [31:0] STATUS_SATURATED = 32'h4;
@@ -472,17 +565,19 @@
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
@@ -597,6 +692,30 @@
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
+    $display("output stall: %0d, %0d, %0d and %0d stalled edges in copies 0 to 3, %0d STATUS reads judged, %0d set",
+             stall_count[0], stall_count[1], stall_count[2], stall_count[3], stall_reads, stall_reads_set);
   endtask
 
   // MAIN
@@ -607,7 +726,7 @@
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
+  localparam int SWEEP_PHASE_PS = 400;
+  localparam int SWEEP_PHASE_WIDTH_PS = 111;
+  localparam int SWEEP_READ_FIRST = 1;     // sample offset of the first read trial
+  localparam int SWEEP_CLEAR_FIRST = 32;   // last stall edge of the first clear trial
 
   // PLUSARGS
   string reset_sweep;
@@ -200,24 +206,76 @@
   endtask
 
   // OUTPUT STALLS
+  // While ready_planned is set, out_ready is low exactly at the edges from ready_low_first to ready_low_last.
   int stall_left = 0;
   int stall_edges[$];
+  bit ready_planned = 0;
+  int ready_low_first = 0;
+  int ready_low_last = 0;
 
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
+    end
+  end
+
+  // OUTPUT STALL MONITOR
+  // STATUS[4] as the ports show it. A stall at the first edges after s_rst_n falls is lost with the reset.
+  int stall_events[$];
+  int stall_mask_edges = 0;
+  int core_resets = 0;
+  realtime stall_last_ns = -1.0;
+  realtime clear_begin_ns = -1.0;
+  realtime clear_end_ns = -1.0;
+  bit clear_unknown = 0;          // an abandoned clear may or may not have acted
+  int stall_reads = 0;
+  int stall_reads_set = 0;
+
+  always @(negedge s_rst_n) begin
+    stall_mask_edges = ASSERT_EDGES - 1;
+    clear_begin_ns = $realtime;
+    clear_end_ns = $realtime;
+    clear_unknown = 0;
+    core_resets++;
+  end
+
+  always @(posedge clk) begin
+    if (stall_mask_edges > 0) stall_mask_edges--;
+    else if (armed && s_rst_n === 1'b1 && out_valid === 1'b1 && out_ready !== 1'b1) begin
+      stall_events.push_back(cycle);
+      stall_last_ns = $realtime;
     end
-    if (stall_left > 0) begin
-      out_ready <= 1'b0;
-      stall_left--;
-    end else out_ready <= 1'b1;
   end
 
+  // A read must return 1 after a stall that came between the end of the last clear and the start of the read,
+  // and 0 when no stall came after the start of the last clear or core reset.
+  function automatic void check_output_stall(logic [31:0] rdata, realtime stall_before_ns, int resets_before);
+    bit must_set;
+    bit may_set;
+
+    if (core_resets != resets_before) return;
+    must_set = !clear_unknown && stall_before_ns > clear_end_ns;
+    may_set = clear_unknown || stall_last_ns > clear_begin_ns;
+    stall_reads++;
+    if (rdata[4] === 1'b1) stall_reads_set++;
+    if (must_set && rdata[4] !== 1'b1)
+      fail($sformatf("STATUS reads %h, OUTPUT_STALL is clear after a stall at %0.3f ns", rdata, stall_before_ns));
+    else if (!may_set && rdata[4] !== 1'b0)
+      fail($sformatf("STATUS reads %h, OUTPUT_STALL is set with no stall since %0.3f ns", rdata, clear_begin_ns));
+  endfunction
+
   // OUTPUT CHECK
   int output_segment = 0;
   int expected_index = 0;
@@ -373,10 +431,32 @@
   task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit done);
     int completions_at_start;
+    bit status_access;
+    bit clear_access;
+    realtime begin_ns;
+    realtime stall_before_ns;
+    int resets_before;
 
     wait (apb_served == apb_requests);
     completions_at_start = north_completions;
+    status_access = address[15:14] == 2'd0 && {address[13:2], 2'b00} == ADDR_STATUS[13:0];
+    clear_access = status_access && write && wdata[4];
+    begin_ns = $realtime;
+    stall_before_ns = stall_last_ns;
+    resets_before = core_resets;
     apb_transfer(write, address, wdata, rdata, error, done);
+
+    // output stall
+    if (clear_access && !done) begin
+      clear_begin_ns = begin_ns;
+      clear_unknown = 1;
+    end else if (clear_access && !error) begin
+      clear_begin_ns = begin_ns;
+      clear_end_ns = $realtime;
+      clear_unknown = 0;
+    end else if (status_access && !write && done && !error) begin
+      check_output_stall(rdata, stall_before_ns, resets_before);
+    end
     if (!done) return;
 
     // forwarding
@@ -459,6 +539,9 @@
     pulse_core_reset(hold);
 
     // first pclk cycle after the release
+    apb_access(1'b0, ADDR_STATUS, '0, data, error, done);
+    if (!done) fail("STATUS read right after a core reset did not complete");
+    else if (!error && data[4] !== 1'b0) fail($sformatf("STATUS reads %h right after a core reset", data));
     apb_access(1'b0, ADDR_SLOT, '0, data, error, done);
     if (!done) fail("SLOT read right after a core reset did not complete");
     else if (!error && (data & SLOT_STATE_BITS) != 0)
@@ -473,7 +556,8 @@
     pulse_apb_reset(hold);
 
     // first pclk cycle after the release
-    apb_read(ADDR_ID, data, "first access after an APB reset");
+    apb_read(ADDR_STATUS, data, "first access after an APB reset");
+    apb_read(ADDR_ID, data, "ID after an APB reset");
     if (data !== ID_VALUE) fail($sformatf("ID reads %h right after an APB reset", data));
     check_revision("after an APB reset");
   endtask
@@ -661,6 +745,163 @@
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
+  // Each trial posts its access a fixed number of pclk edges after a pclk edge at one phase of clk, so the core
+  // takes every command at the same edge after the reference, the first clk edge after that pclk edge. A read
+  // returns the stalls up to the edge at which the core takes it. A clear acts one edge later and a stall at
+  // that edge wins, so the first last-stall edge that a clear keeps is one after the last first-stall edge that
+  // a read returns.
+  task automatic align_sweep(output int reference);
+    int phase_ps;
+    bit aligned;
+
+    aligned = 0;
+    for (int edge_count = 0; edge_count < 32 && !aligned; edge_count++) begin
+      @(posedge pclk);
+      phase_ps = int'(($realtime - first_edge_ns) * 1000.0) % (clk_high_ps + clk_low_ps);
+      aligned = phase_ps >= SWEEP_PHASE_PS && phase_ps < SWEEP_PHASE_PS + SWEEP_PHASE_WIDTH_PS;
+    end
+    if (!aligned) fail("no pclk edge at the sweep phase");
+    @(posedge clk);
+    reference = cycle;
+  endtask
+
+  task automatic sweep_access(bit write, logic [31:0] wdata, output logic [31:0] rdata);
+    bit error;
+    bit done;
+
+    repeat (SWEEP_POST_PCLK - 1) @(posedge pclk);
+    #0.1;
+    apb_access(write, ADDR_STATUS, wdata, rdata, error, done);
+    if (!done || error) fail($sformatf("sweep access to STATUS ended with %s", outcome(done, error)));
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
+  task automatic sweep_read_trial(int offset, output int first_stall, output bit returned);
+    logic [31:0] rdata;
+    int reference;
+    int events_before;
+
+    command_out_ready(1'b0, "");
+    events_before = stall_events.size();
+    apb_write(ADDR_STATUS, STATUS_OUTPUT_STALL, "sweep clear");
+    align_sweep(reference);
+    fork
+      begin
+        repeat (offset) @(posedge clk);
+        #0.1;
+        samples_requested++;
+      end
+      sweep_access(1'b0, '0, rdata);
+    join
+    wait_out_valid("read trial");
+    @(posedge clk);
+    first_stall = stall_events.size() > events_before ? stall_events[events_before] - reference : -1000;
+    returned = rdata[4];
+    command_out_ready(1'b1, "");
+    drain("read trial");
+  endtask
+
+  // The stall ends at a planned edge, one output held from before the access.
+  task automatic sweep_clear_trial(int offset, output int last_stall, output bit kept);
+    logic [31:0] rdata;
+    int reference;
+
+    command_out_ready(1'b0, "");
+    samples_requested++;
+    wait_out_valid("clear trial");
+    align_sweep(reference);
+    ready_low_last = reference + offset;
+    sweep_access(1'b1, STATUS_OUTPUT_STALL, rdata);
+    last_stall = stall_events.size() > 0 ? stall_events[$] - reference : -1000;
+    apb_read(ADDR_STATUS, rdata, "clear trial");
+    kept = rdata[4];
+    command_out_ready(1'b1, "");
+    drain("clear trial");
+  endtask
+
+  task automatic command_stall_sweep(int trials, string where);
+    int stall_edge;
+    bit seen;
+    int returned_last;
+    int dropped_first;
+    int cleared_last;
+    int kept_first;
+
+    if (samples_requested + trials > stimulus.size())
+      abort($sformatf("%s: in.hex holds only %0d samples", where, stimulus.size()));
+    drain(where);
+    returned_last = -1000;
+    dropped_first = 1000;
+    cleared_last = -1000;
+    kept_first = 1000;
+    for (int trial = 0; trial < trials / 2; trial++) begin
+      sweep_read_trial(SWEEP_READ_FIRST + trial, stall_edge, seen);
+      $display("stall sweep: read trial, first stall at edge %0d, OUTPUT_STALL %0d", stall_edge, seen);
+      if (stall_edge < 0) fail($sformatf("%s: read trial %0d saw no stall after the reference", where, trial));
+      else if (seen && stall_edge > returned_last) returned_last = stall_edge;
+      else if (!seen && stall_edge < dropped_first) dropped_first = stall_edge;
+    end
+    for (int trial = 0; trial < trials - trials / 2; trial++) begin
+      sweep_clear_trial(SWEEP_CLEAR_FIRST + trial, stall_edge, seen);
+      $display("stall sweep: clear trial, last stall at edge %0d, OUTPUT_STALL %0d", stall_edge, seen);
+      if (stall_edge != SWEEP_CLEAR_FIRST + trial)
+        fail($sformatf("%s: clear trial %0d stalled last at edge %0d, not %0d", where, trial, stall_edge,
+                       SWEEP_CLEAR_FIRST + trial));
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
+    $display("stall sweep: a read returns stalls up to edge %0d after the reference, a clear keeps them from edge %0d",
+             returned_last, kept_first);
+  endtask
+
   // FORWARDING
   task automatic forward_sequence();
     logic [15:0] address;
@@ -957,7 +1198,7 @@
     logic [31:0] data;
 
     if (!$value$plusargs("test=%s", test_name)) abort("no +test=NAME given");
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {`TXPC_CASES, "/", test_name};
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gap_pct=%d", gap_pct));
     void'($value$plusargs("stall_pct=%d", stall_pct));
@@ -989,6 +1230,9 @@
 
     run_stim("");
     close_stream();
+    apb_read(ADDR_STATUS, data, "STATUS at the end of the stream");
+    $display("output stall: %0d stalled edges, %0d STATUS reads judged, %0d with OUTPUT_STALL set", stall_events.size(),
+             stall_reads, stall_reads_set);
     if (forward_test) forward_sequence();
     if (reset_sweep == "core") begin
       commit_sweep(1'b0, 1'b0);
