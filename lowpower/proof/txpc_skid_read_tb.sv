`timescale 1ns / 1ps

// Skid buffer reads against its clock gate, over the locked bench's runs.
module txpc_skid_read_tb;

  txpc_tb bench ();

  // READS IN FLIGHT
  // The unit proof of the skid buffer holds its gate open. A read stage set
  // before a clk edge must see that edge on gclk_skid too, or the word would
  // wait on a closed gate, which the proof does not cover.
  logic in_flight;
  logic passed = 1'b0;
  int reads = 0;
  int edges = 0;

  always @(posedge bench.dut.gclk_skid) passed = 1'b1;

  always @(posedge bench.clk) in_flight = bench.dut.u_output_buffer.read_stage !== '0;

  always @(negedge bench.clk) begin
    if (bench.s_scan_en === 1'b0 && bench.dut.core_rst_n === 1'b1) begin
      if ($isunknown(bench.dut.u_output_buffer.read_stage))
        bench.fail("skid read stages are unknown");
      if (in_flight && !passed)
        bench.fail($sformatf("skid gate held clk edge %0d with a read in flight", edges));
      if (in_flight) reads++;
    end
    passed = 1'b0;
    edges++;
  end

  final $display("skid edges with a read in flight: %0d of %0d", reads, edges);

endmodule
