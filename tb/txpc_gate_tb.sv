`timescale 1ns / 1ps

module txpc_gate_tb;

  txpc_tb bench ();

  localparam int GATES = 5;
  localparam int PIPELINE_DEPTH = 15;
  localparam string NAMES [GATES] = '{"fir", "interp", "eval", "nco", "skid"};

  // GATED CLOCK EDGES
  logic [GATES-1:0] passed = '0;

  always @(posedge bench.dut.gclk_fir) passed[0] = 1'b1;
  always @(posedge bench.dut.gclk_interp) passed[1] = 1'b1;
  always @(posedge bench.dut.gclk_eval) passed[2] = 1'b1;
  always @(posedge bench.dut.gclk_nco) passed[3] = 1'b1;
  always @(posedge bench.dut.gclk_skid) passed[4] = 1'b1;

  // ACTIVITY BEFORE EACH EDGE
  // Values are taken in the active region of the clk edge, so they are the ones that the registers see.
  logic reset_now;
  logic reset_before = 1'b0;
  logic strobe_now;
  logic strobe_before = 1'b0;
  logic fir_work_before = 1'b0;
  logic stream_work_before = 1'b0;
  logic store_busy_before = 1'b0;
  logic switch_pending_before = 1'b0;
  logic scan_quiet_before = 1'b0;
  logic [GATES-1:0] expected = '0;
  bit judged = 0;
  int fire_edges[$];

  logic fir_work;
  logic stream_work;

  assign fir_work = bench.dut.in_valid | bench.dut.port_valid | bench.dut.fir_busy;
  assign stream_work = fir_work
                     | bench.dut.buffer_busy
                     | bench.dut.timing_busy
                     | bench.dut.interp_busy
                     | bench.dut.nco_busy
                     | bench.dut.rotator_busy
                     | bench.dut.skid_busy
                     | bench.dut.store_loading;

  int edges = 0;
  int judged_edge = 0;
  int passed_count [GATES] = '{default: 0};
  bit watching = 0;

  always @(posedge bench.clk) begin
    reset_now = bench.dut.core_rst_n !== 1'b1;
    strobe_now = bench.dut.strobe;

    // The power-on reset and its scan pulse must have acted before the rules hold.
    if (!watching && bench.armed && bench.dut.core_rst_n === 1'b0 && bench.s_scan_en === 1'b0) watching = 1;
    judged = watching && scan_quiet_before && bench.s_scan_en === 1'b0;
    judged_edge = edges;
    if (judged && $isunknown({reset_now, strobe_now, stream_work, bench.dut.store_busy, bench.dut.sw_valid,
                              bench.dut.fire, bench.dut.interp_valid, bench.dut.nco_valid}))
      bench.fail("an input of the clock-gate rules is unknown");

    // branches that must be open at this edge
    expected[0] = reset_now | reset_before | fir_work_before;
    expected[1] = reset_now | reset_before | stream_work_before;
    expected[2] = reset_now | reset_before | strobe_now | strobe_before | store_busy_before
                | (stream_work_before & switch_pending_before);
    expected[3] = expected[1];
    expected[4] = expected[1];

    // busy flags and alignment of the NCO with the interpolator
    // A flag that stays high would keep the stream branches open for good, which only the idle power shows.
    if (judged && !reset_now && !reset_before) begin
      while (fire_edges.size() > 0 && edges - fire_edges[0] > PIPELINE_DEPTH) void'(fire_edges.pop_front());
      if (fire_edges.size() > 0 && bench.dut.interp_busy !== 1'b1)
        bench.fail($sformatf("interp_busy is low %0d cycles after a fire", edges - fire_edges[$]));
      if (fire_edges.size() > 0 && bench.dut.nco_busy !== 1'b1)
        bench.fail($sformatf("nco_busy is low %0d cycles after a fire", edges - fire_edges[$]));
      if (fire_edges.size() == 0 && bench.dut.interp_busy !== 1'b0)
        bench.fail($sformatf("interp_busy is high with no fire in the last %0d cycles", PIPELINE_DEPTH));
      if (fire_edges.size() == 0 && bench.dut.nco_busy !== 1'b0)
        bench.fail($sformatf("nco_busy is high with no fire in the last %0d cycles", PIPELINE_DEPTH));
      if (bench.dut.interp_valid !== bench.dut.nco_valid)
        bench.fail("nco_valid differs from interp_valid");
    end
    if (reset_now) fire_edges.delete();
    if (bench.dut.fire === 1'b1 && !reset_now) fire_edges.push_back(edges);

    reset_before = reset_now;
    strobe_before = strobe_now;
    fir_work_before = fir_work;
    stream_work_before = stream_work;
    store_busy_before = bench.dut.store_busy;
    switch_pending_before = bench.dut.sw_valid;
    scan_quiet_before = bench.s_scan_en === 1'b0;
    edges++;
  end

  // Every gated clock has risen, or stayed low, by the falling edge of clk.
  always @(negedge bench.clk) begin
    if (judged) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (passed[gate] && !expected[gate])
          bench.fail($sformatf("%s gate passed clk edge %0d, where its branch must be closed", NAMES[gate], judged_edge));
        else if (!passed[gate] && expected[gate])
          bench.fail($sformatf("%s gate held clk edge %0d, where its branch must be open", NAMES[gate], judged_edge));
        if (passed[gate]) passed_count[gate]++;
      end
    end
    passed = '0;
  end

  final begin
    $display("gated edges of %0d: fir %0d, interp %0d, eval %0d, nco %0d, skid %0d", edges, passed_count[0],
             passed_count[1], passed_count[2], passed_count[3], passed_count[4]);
  end

endmodule
