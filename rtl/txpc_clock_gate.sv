// Root clock gate built on the library's integrated clock-gating cell.
module txpc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    ICGx4_ASAP7_75t_SL u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gclk)
    );

endmodule
