// Enables for the five root clock gates, on the ungated clock.
module txpc_activity (
    input  logic clk,
    input  logic rst_n,

    // stream work
    input  logic in_valid,
    input  logic port_valid,
    input  logic fir_busy,
    input  logic buffer_busy,
    input  logic timing_busy,
    input  logic interp_busy,
    input  logic nco_busy,
    input  logic rotator_busy,
    input  logic skid_busy,

    // coefficient store work
    input  logic strobe,
    input  logic store_busy,
    input  logic store_loading,
    input  logic switch_pending,

    output logic fir_enable,
    output logic interp_enable,
    output logic eval_enable,
    output logic nco_enable,
    output logic skid_enable
);

    logic stream_work;
    logic fir_open;
    logic stream_open;
    logic eval_open;

    // WORK DETECTION
    // A finished load can make a fire possible, so the stream also opens while the store loads.
    assign stream_work = in_valid
                       | port_valid
                       | fir_busy
                       | buffer_busy
                       | timing_busy
                       | interp_busy
                       | nco_busy
                       | rotator_busy
                       | skid_busy
                       | store_loading;

    // ENABLE REGISTERS
    // Each enable is registered from work seen one cycle earlier, so every busy cycle is
    // followed by one more clock edge. in_valid at the pin gives the first edge of a burst.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fir_open <= 1'b1;
            stream_open <= 1'b1;
            eval_open <= 1'b1;
        end else begin
            fir_open <= in_valid | port_valid | fir_busy;
            stream_open <= stream_work;
            eval_open <= store_busy | strobe | (stream_work & switch_pending);
        end
    end

    // GATE ENABLES
    // The registered strobe opens the store's gate in its own cycle, because the store takes
    // the strobe and its mark at the next edge and nothing else holds them.
    assign fir_enable = fir_open | ~rst_n;
    assign interp_enable = stream_open | ~rst_n;
    assign nco_enable = stream_open | ~rst_n;
    assign skid_enable = stream_open | ~rst_n;
    assign eval_enable = eval_open | strobe | ~rst_n;

endmodule
