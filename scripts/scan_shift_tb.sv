`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN = 128;              // bits checked at each chain output
  localparam int MAX_LENGTH = 8192;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        s_rst_n = 1'b0;
  logic        s_presetn = 1'b0;
  logic        s_scan_en = 1'b0;
  logic [8:0]  s_scan_in = '0;
  logic [8:0]  n_scan_out;

  // BLOCK OR COLUMN
`ifdef COLUMN
  `include "column_tb_ports.svh"

  txpc_column dut (.*);
`else
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        s_apb_psel = 1'b0;
  logic        s_apb_penable = 1'b0;
  logic        s_apb_pwrite = 1'b0;
  logic [15:0] s_apb_paddr = '0;
  logic [31:0] s_apb_pwdata = '0;
  logic [31:0] s_apb_prdata;
  logic        s_apb_pready;
  logic        s_apb_pslverr;
  logic        n_apb_psel;
  logic        n_apb_penable;
  logic        n_apb_pwrite;
  logic [15:0] n_apb_paddr;
  logic [31:0] n_apb_pwdata;
  logic [31:0] n_apb_prdata = '0;
  logic        n_apb_pready = 1'b1;
  logic        n_apb_pslverr = 1'b1;
  logic        s_slot_strobe = 1'b0;
  logic [31:0] s_time_base = '0;
  logic        n_slot_strobe;
  logic [31:0] n_time_base;
  logic        n_rst_n;
  logic        n_presetn;
  logic        n_scan_en;

  txpc dut (.*);
`endif

  // Both clocks run at 5 ns in shift mode, in phase, so one loop drives
  // every chain.
  always #2.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int inverters [CHAINS];
  int longest = 0;

  task automatic read_chains(string path);
    int handle;
    int index;
    int flops;
    int count;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "FAIL cannot read the chain list %s", path);
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(handle, "%d %d %d", index, flops, count) != 3 || index != i || flops <= 0) begin
        $fatal(1, "FAIL chain list %s has no valid line for chain %0d", path, i);
      end
      length[i] = flops;
      inverters[i] = count;
      if (flops > longest) longest = flops;
    end
    $fclose(handle);
  endtask

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so chains that were
  // crossed or shortened cannot match.
  logic [MAX_LENGTH-1:0] bits [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_patterns();
    logic [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E37_79B9 * (i + 1);
      for (int t = 0; t < MAX_LENGTH; t++) begin
        state = xorshift(state);
        bits[i][t] = state[7];
      end
    end
  endtask

  // SHIFT
  int mismatches [CHAINS];
  int first_bad [CHAINS];

  initial begin
    string path;
    int failing;
    int total;
    logic expected;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no +chains=FILE given");
    read_chains(path);
    if (longest + PATTERN > MAX_LENGTH) $fatal(1, "FAIL chains longer than %0d flops", MAX_LENGTH - PATTERN);
    make_patterns();
    foreach (mismatches[i]) begin
      mismatches[i] = 0;
      first_bad[i] = -1;
    end

    repeat (4) @(negedge clk);
    s_rst_n = 1'b1;
    s_presetn = 1'b1;
    repeat (8) @(negedge clk);
    s_scan_en = 1'b1;

    // Before edge k each input carries bit k. The bit reaches the output
    // after length edges, inverted once by each flop and inverter.
    for (int k = 0; k < longest + PATTERN; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i] && k < length[i] + PATTERN) begin
          expected = bits[i][k - length[i]] ^ ((length[i] + inverters[i]) % 2 == 1);
          if (n_scan_out[i] !== expected) begin
            mismatches[i]++;
            if (first_bad[i] < 0) first_bad[i] = k;
          end
        end
        s_scan_in[i] = bits[i][k];
      end
      @(negedge clk);
    end

    failing = 0;
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0) $display("chain %0d: %0d flops, every bit right", i, length[i]);
      else $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d",
                    i, length[i], mismatches[i], PATTERN, first_bad[i]);
      if (mismatches[i] > 0) failing++;
      total += mismatches[i];
    end
    $display("FIGURE scan_chains_failing %0d", failing);
    $display("FIGURE scan_bits_wrong %0d", total);
    if (failing == 0) $display("PASS every chain shifts %0d bits through", PATTERN);
    else $fatal(1, "FAIL %0d of %0d chains do not shift", failing, CHAINS);
    $finish;
  end

endmodule
