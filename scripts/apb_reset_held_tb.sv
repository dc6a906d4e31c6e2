`timescale 1ns / 1ps

module apb_reset_held_tb;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h5458_5043;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_LOW = 16'h04D0;  // set 3, word 2
  localparam logic [15:0] ADDR_HIGH = 16'h04D4;
  localparam logic [15:0] HOP_1 = 16'h4000;

  // RESET TIMING
  localparam int RESET_EDGES = 3;
  localparam int RELEASE_EDGES = 5;
  localparam int LEAD = 3;
  localparam int LAST_TARGET = 4;
  localparam int MARGIN = 2;
  localparam int REFERENCE_LIMIT = 40;
  localparam real PCLK_PHASE = 1.37;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_FIRST = PCLK_PHASE + PCLK_PERIOD / 2.0;

  // CASES
  typedef enum int {ID_READ, LOW_HALF, COMMIT, READ_BACK, STATUS_READ, HOP_ID_READ, HOP_COMMIT, KINDS} kind_t;
  localparam string KIND_NAMES [KINDS] = '{
    "ID read", "low half", "commit", "read back", "STATUS read", "hop-1 ID read", "hop-1 commit"};

  // COLUMN
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        s_rst_n = 1'b0;
  logic        s_presetn = 1'b0;
  logic        s_scan_en = 1'b0;
  logic [8:0]  s_scan_in = '0;
  logic [8:0]  n_scan_out;

  always #0.4445 clk = ~clk;

  initial begin
    #PCLK_PHASE;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  `include "column_tb_ports.svh"

  txpc_column dut (.*);

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Edges are numbered from the clock's start, so a process woken by an edge reads the same number as the others.
  function automatic int edge_number();
    return int'($floor(($realtime - PCLK_FIRST) / PCLK_PERIOD + 1.0e-6)) + 1;
  endfunction

  // PROBES
  // The answer edge is read inside the copy that serves the access, because the port shows no answer that
  // the reset holds back.
  logic [1:0] answer_due;
  logic [1:0] served_rst_n;
  int starts [2] = '{0, 0};
  int commands [2] = '{0, 0};

  for (genvar k = 0; k < 2; k++) begin : g_probe
    wire [1:0] state = dut.g_copy[k].u_txpc.u_apb_regs.state;
    wire       psel = dut.g_copy[k].u_txpc.u_apb_regs.s_apb_psel;
    wire       local_access = psel && dut.g_copy[k].u_txpc.u_apb_regs.hop == 2'd0;
    wire       is_core = dut.g_copy[k].u_txpc.u_apb_regs.is_core;
    wire       core_reset = dut.g_copy[k].u_txpc.u_apb_regs.core_reset_sync;
    wire       acknowledged = dut.g_copy[k].u_txpc.u_apb_regs.request && dut.g_copy[k].u_txpc.u_apb_regs.acknowledge_sync;

    assign served_rst_n[k] = dut.g_copy[k].u_txpc.apb_rst_n;
    assign answer_due[k] = (state == 2'd0 && local_access && (!is_core || core_reset))
                           || (state == 2'd1 && (acknowledged || core_reset))
                           || (state == 2'd2 && dut.g_copy[k].u_txpc.u_apb_regs.forward_done);

    always @(posedge pclk) begin
      if (served_rst_n[k] === 1'b1 && state == 2'd0 && psel === 1'b1) starts[k]++;
    end

    always @(posedge clk) begin
      if (dut.g_copy[k].u_txpc.u_cmd_handshake.cmd_start === 1'b1) commands[k]++;
    end
  end

  // PORT MONITOR
  bit armed = 0;
  bit watching = 0;
  int served = 0;
  int completions = 0;
  int fall_edge = -1;
  int rise_edge = -1;
  int due_edge = -1;

  always @(posedge pclk) begin
    int now;
    now = edge_number();
    if (armed && $isunknown(s_apb_pready)) fail("s_apb_pready is unknown");
    if (armed && s_apb_pready === 1'b1) begin
      completions++;
      if (!(s_apb_psel && s_apb_penable)) fail("s_apb_pready with no access in its access phase");
      if (fall_edge >= 0 && now >= fall_edge + 3 && (rise_edge < 0 || now <= rise_edge + RELEASE_EDGES))
        fail($sformatf("s_apb_pready at edge %0d after the fall of s_presetn", now - fall_edge));
    end
    if (fall_edge >= 0 && rise_edge < 0 && now >= fall_edge + 4 && dut.g_copy[0].u_txpc.n_apb_psel !== 1'b0)
      fail($sformatf("n_apb_psel of copy 0 at edge %0d after the fall of s_presetn", now - fall_edge));

    // The completer takes its reset at the third edge, so an answer due there is the last one the reset can stop.
    if (watching && due_edge < 0 && answer_due[served] === 1'b1
        && (served_rst_n[served] === 1'b1 || (fall_edge >= 0 && now == fall_edge + 3))) due_edge = now;
  end

  // HANG BOUND
  // A held access is served afresh from the fifth edge after the rise of s_presetn, as if set up at the fourth, so it
  // must complete by edge 4 + D + 2 after the rise. D is its completion edge after its setup in a run without reset,
  // and the two edges allow for the clock phase at both crossings of a core command. An access that no reset meets,
  // and the run that measures D, take D = 40.
  function automatic int deadline(int setup_edge, int reference);
    int last;
    if (fall_edge >= 0 && rise_edge < 0) return 1 << 30;
    last = setup_edge + reference + MARGIN;
    if (rise_edge >= 0 && rise_edge + RELEASE_EDGES - 1 + reference + MARGIN > last)
      last = rise_edge + RELEASE_EDGES - 1 + reference + MARGIN;
    return last;
  endfunction

  // REQUESTER
  // It keeps psel, penable, paddr, pwrite and pwdata through an APB reset, as a requester in another reset domain may.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata, input int reference,
                        output logic [31:0] rdata, output bit error, output int setup_edge, output int done_edge);
    @(posedge pclk);
    setup_edge = edge_number();
    s_apb_psel <= 1'b1;
    s_apb_penable <= 1'b0;
    s_apb_pwrite <= write;
    s_apb_paddr <= address;
    s_apb_pwdata <= write ? wdata : '0;

    @(posedge pclk);
    s_apb_penable <= 1'b1;

    done_edge = -1;
    rdata = '0;
    error = 1'b1;
    while (done_edge < 0) begin
      @(posedge pclk);
      if (s_apb_pready === 1'b1) begin
        done_edge = edge_number();
        rdata = s_apb_prdata;
        error = s_apb_pslverr !== 1'b0;
      end else if (edge_number() >= deadline(setup_edge, reference)) begin
        fail($sformatf("access to %h hung, no s_apb_pready by edge %0d after its setup", address,
                       edge_number() - setup_edge));
        break;
      end
    end

    s_apb_psel <= 1'b0;
    s_apb_penable <= 1'b0;
  endtask

  // CASE
  int number = 0;
  int due_reference [KINDS];
  int done_reference [KINDS];
  bit [3:0] covered [KINDS] = '{default: '0};
  logic [31:0] stored_low [2] = '{'0, '0};
  logic [31:0] stored_high [2] = '{'0, '0};

  // A hung access has failed where it hung, so its response is not judged.
  function automatic void judge(string name, int copy, bit write, logic [15:0] address, logic [31:0] expected,
                                int done_edge, bit error, logic [31:0] rdata, logic [31:0] low, logic [31:0] high);
    if (done_edge < 0) return;
    if (error) begin
      fail($sformatf("%s: access to %h ends with PSLVERR", name, address));
    end else if (!write && rdata !== expected) begin
      fail($sformatf("%s: read of %h returns %h, expected %h", name, address, rdata, expected));
    end else if (write && address[2]) begin
      stored_low[copy] = low;
      stored_high[copy] = high;
    end
  endfunction

  // A target of -1 runs without reset and measures the access, else the fall is placed for an answer at that edge.
  task automatic run_case(kind_t kind, int target);
    bit          write [4];
    logic [15:0] address [4];
    logic [31:0] data [4];
    logic [31:0] rdata;
    logic [15:0] hop;
    logic [31:0] low;
    logic [31:0] high;
    int          count;
    int          held;
    int          copy;
    int          setup_edge;
    int          done_edge;
    int          starts_before;
    int          commands_before;
    int          served_count;
    int          command_count;
    int          answer;
    bit          error;
    string       answered;
    string       completed;

    // ACCESS LIST
    number++;
    copy = kind inside {HOP_ID_READ, HOP_COMMIT};
    hop = copy ? HOP_1 : 16'h0000;
    low = {16'h1C0E, 16'(number)};
    high = {16'h2C0E, 16'(number)};
    held = kind == READ_BACK ? 2 : kind inside {COMMIT, HOP_COMMIT} ? 1 : 0;
    if (kind inside {ID_READ, HOP_ID_READ, STATUS_READ}) begin
      count = 1;
      write[0] = 1'b0;
      address[0] = hop | (kind == STATUS_READ ? ADDR_STATUS : ADDR_ID);
      data[0] = kind == STATUS_READ ? 32'd0 : ID_VALUE;
    end else begin
      count = 4;
      write = '{1'b1, 1'b1, 1'b0, 1'b0};
      address = '{hop | ADDR_LOW, hop | ADDR_HIGH, hop | ADDR_HIGH, hop | ADDR_LOW};
      data = '{low, high, high, low};
    end

    // ACCESSES BEFORE THE HELD ONE
    fall_edge = -1;
    rise_edge = -1;
    due_edge = -1;
    completions = 0;
    for (int i = 0; i < held; i++) begin
      access(write[i], address[i], data[i], REFERENCE_LIMIT, rdata, error, setup_edge, done_edge);
      judge(KIND_NAMES[kind], copy, write[i], address[i], data[i], done_edge, error, rdata, low, high);
    end

    // HELD ACCESS AND RESET
    served = copy;
    starts_before = starts[copy];
    commands_before = commands[copy];
    @(posedge pclk);
    fork
      begin
        repeat (LEAD - 1) @(posedge pclk);
        watching = 1;
        access(write[held], address[held], data[held], target < 0 ? REFERENCE_LIMIT : done_reference[kind],
               rdata, error, setup_edge, done_edge);
        watching = 0;
      end
      if (target >= 0) begin
        repeat (LEAD + due_reference[kind] - target) @(posedge pclk);
        #1.9;
        s_presetn = 1'b0;
        fall_edge = edge_number();
        repeat (RESET_EDGES) @(posedge pclk);
        #2.3;
        s_presetn = 1'b1;
        rise_edge = edge_number();
      end
    join
    if (target >= 0) begin
      while (edge_number() <= rise_edge + RELEASE_EDGES) @(posedge pclk);
    end
    judge(KIND_NAMES[kind], copy, write[held], address[held], data[held], done_edge, error, rdata, low, high);
    served_count = starts[copy] - starts_before;
    command_count = commands[copy] - commands_before;

    // ACCESSES AFTER THE HELD ONE
    for (int i = held + 1; i < count; i++) begin
      logic [31:0] value;
      int          first_edge;
      int          last_edge;
      access(write[i], address[i], data[i], REFERENCE_LIMIT, value, error, first_edge, last_edge);
      judge(KIND_NAMES[kind], copy, write[i], address[i], data[i], last_edge, error, value, low, high);
    end
    repeat (2) @(posedge pclk);
    if (completions > count)
      fail($sformatf("%s: %0d completions for %0d accesses", KIND_NAMES[kind], completions, count));

    // REPORT
    if (target < 0) begin
      due_reference[kind] = due_edge < 0 ? 1 : due_edge - setup_edge;
      done_reference[kind] = done_edge < 0 ? REFERENCE_LIMIT : done_edge - setup_edge;
      $display("case %s, no reset: answer at edge %0d and completion at edge %0d after the setup",
               KIND_NAMES[kind], due_reference[kind], done_reference[kind]);
      return;
    end
    answer = due_edge < 0 ? 0 : due_edge - fall_edge;
    if (due_edge >= 0 && answer >= 1 && answer <= 3) covered[kind][answer] = 1'b1;
    if (due_edge < 0) answered = "no answer";
    else if (due_edge > rise_edge) answered = $sformatf("answer at edge %0d after the rise", due_edge - rise_edge);
    else answered = $sformatf("answer at edge %0d after the fall", answer);
    if (done_edge < 0) completed = "no completion";
    else if (done_edge > rise_edge) completed = $sformatf("completion at edge %0d after the rise", done_edge - rise_edge);
    else completed = $sformatf("completion at edge %0d after the fall", done_edge - fall_edge);
    $display("case %s, target %0d: %s, %s, copy %0d starts %0d, commands %0d, %s %h",
             KIND_NAMES[kind], target, answered, completed, copy, served_count, command_count,
             error ? "PSLVERR" : "OKAY", rdata);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    bit          error;
    int          setup_edge;
    int          done_edge;

    // POWER-ON RESET
    repeat (8) @(posedge pclk);
    #1.3;
    s_rst_n = 1'b1;
    s_presetn = 1'b1;
    repeat (20) @(posedge pclk);
    armed = 1;

    // SWEEP
    // A core command's answer can move one edge with the clock phase, so a missed edge is tried again.
    for (int kind = 0; kind < KINDS; kind++) begin
      run_case(kind_t'(kind), -1);
      for (int target = 0; target <= LAST_TARGET; target++) run_case(kind_t'(kind), target);
      for (int answer = 1; answer <= 3; answer++) begin
        for (int retry = 0; retry < 4 && !covered[kind][answer]; retry++) run_case(kind_t'(kind), answer);
        if (!covered[kind][answer]) fail($sformatf("%s: no case answered at edge %0d", KIND_NAMES[kind], answer));
      end
    end

    // FINAL WORDS
    for (int copy = 0; copy < 2; copy++) begin
      logic [15:0] hop;
      logic [31:0] low;
      int          low_edge;
      hop = copy ? HOP_1 : 16'h0000;
      access(1'b0, hop | ADDR_LOW, '0, REFERENCE_LIMIT, low, error, setup_edge, low_edge);
      judge("final word", copy, 1'b0, hop | ADDR_LOW, stored_low[copy], low_edge, error, low, '0, '0);
      access(1'b0, hop | ADDR_HIGH, '0, REFERENCE_LIMIT, value, error, setup_edge, done_edge);
      judge("final word", copy, 1'b0, hop | ADDR_HIGH, stored_high[copy], done_edge, error, value, '0, '0);
      $display("word of copy %0d: %h_%h, last written %h_%h", copy, value, low, stored_high[copy], stored_low[copy]);
    end

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
