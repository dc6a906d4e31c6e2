`timescale 1ns / 1ps

module power_window_tb;

  txpc_tb bench ();

  // The run ends at the end of the window, so that the activity covers the
  // window alone.
  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("window ends at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
