// Registered valid/ready sample input with the running sample index.
module txpc_input_port
  import txpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [DATA_WIDTH-1:0]  in_data,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   space_ok,
  output logic                   port_valid,
  output logic [DATA_WIDTH-1:0]  port_data,
  output logic [INDEX_WIDTH-1:0] port_index,
  output logic [INDEX_WIDTH-1:0] in_count
);

  logic transfer;

  assign transfer = in_valid && in_ready;

  // HANDSHAKE AND INDEX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      port_valid <= 1'b0;
      port_index <= '0;
      in_count <= '0;
    end else begin
      in_ready <= space_ok;
      port_valid <= transfer;
      if (transfer) begin
        port_index <= in_count;
        in_count <= in_count + 1'b1;
      end
    end
  end

  // SAMPLE REGISTER
  always_ff @(posedge clk) begin
    if (transfer) begin
      port_data <= in_data;
    end
  end

endmodule
