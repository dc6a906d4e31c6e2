// Output skid buffer of head registers and one SRAM, with credits for every sample in flight.
module txpc_output_buffer
  import txpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  gclk,
  input  logic                  rst_n,
  input  logic                  reserve,
  output logic                  skid_ready,
  input  logic                  in_valid,
  input  logic [DATA_WIDTH-1:0] in_data,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  busy
);

  // SIZES

  localparam int WORDS = SKID_BUFFER_SAMPLES / 2;
  localparam int WORD_BITS = $clog2(WORDS);

  // Eight head registers cover the four-cycle turnaround of an SRAM read plus a lost write
  // cycle, so the port keeps one sample a cycle while the SRAM is in use.
  localparam int HEAD_DEPTH = 8;
  localparam int HEAD_BITS = $clog2(HEAD_DEPTH);

  // Credits run from the fire pulse to the port transfer, so the SRAM alone can hold them all.
  localparam int CAPACITY = SKID_BUFFER_SAMPLES;
  localparam int OCCUPANCY_BITS = $clog2(CAPACITY + 1);

  // DECLARATIONS

  logic [DATA_WIDTH-1:0]     head [HEAD_DEPTH];
  logic [HEAD_BITS-1:0]      head_first;
  logic [HEAD_BITS-1:0]      head_last;
  logic [HEAD_BITS:0]        head_count;
  logic                      head_valid;
  logic                      load;
  logic                      taken;
  logic [1:0]                push_count;
  logic [DATA_WIDTH-1:0]     push_data [2];

  logic                      pack_valid;
  logic [DATA_WIDTH-1:0]     pack_data;
  logic [WORD_BITS:0]        write_pointer;
  logic [WORD_BITS:0]        read_pointer;
  logic                      sram_empty;
  logic [3:1]                read_stage;
  logic [1:0]                words_in_flight;
  logic [HEAD_BITS+1:0]      reserved;
  logic                      path_empty;
  logic                      drain_ready;

  logic                      straight;
  logic                      drain_both;
  logic                      drain_one;
  logic                      write_word;
  logic                      pack_load;
  logic                      read_request;

  logic                      sram_ce;
  logic                      sram_we;
  logic [WORD_BITS-1:0]      sram_addr;
  logic [63:0]               sram_wdata;
  logic [63:0]               sram_rdata;
  logic [63:0]               read_word;

  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [OCCUPANCY_BITS-1:0] occupancy_next;
  logic                      taken_delayed;

  // OUTPUT PORT REGISTERS

  assign head_valid = head_count != '0;
  assign load = head_valid && (!out_valid || out_ready);
  assign taken = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= head[head_first];
    end
  end

  // STATE OF THE SRAM PATH

  assign sram_empty = write_pointer == read_pointer;
  assign words_in_flight = 2'(read_stage[1]) + 2'(read_stage[2]) + 2'(read_stage[3]);
  assign reserved = (HEAD_BITS+2)'(head_count) + (HEAD_BITS+2)'({words_in_flight, 1'b0});
  assign path_empty = !pack_valid && sram_empty && read_stage == '0;
  assign drain_ready = pack_valid && sram_empty && read_stage == '0;

  // WRITE SIDE DECISIONS

  assign straight = in_valid && path_empty && head_count < (HEAD_BITS+1)'(HEAD_DEPTH);
  assign drain_both = drain_ready && in_valid && head_count <= (HEAD_BITS+1)'(HEAD_DEPTH - 2);
  assign drain_one = drain_ready && !drain_both && head_count <= (HEAD_BITS+1)'(HEAD_DEPTH - 1);
  assign write_word = pack_valid && in_valid && !drain_both && !drain_one;
  assign pack_load = in_valid && !straight && !drain_both && !write_word;

  // The write goes first, and a read waits for the next free cycle.
  assign read_request = !sram_empty && reserved <= (HEAD_BITS+2)'(HEAD_DEPTH - 2) && !write_word;

  // PACKING REGISTER AND POINTERS

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (pack_load) begin
        pack_valid <= 1'b1;
      end else if (drain_one || drain_both || write_word) begin
        pack_valid <= 1'b0;
      end
      if (write_word) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pack_load) begin
      pack_data <= in_data;
    end
  end

  // SRAM INPUT REGISTERS

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= write_word || read_request;
      sram_we <= write_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_word) begin
      sram_addr <= write_pointer[WORD_BITS-1:0];
      sram_wdata <= {in_data, pack_data};
    end else if (read_request) begin
      sram_addr <= read_pointer[WORD_BITS-1:0];
    end
  end

  // SRAM AND READ REGISTER

  txpc_sram_256x64 u_sram (
    .clk   (gclk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  always_ff @(posedge gclk) begin
    read_word <= sram_rdata;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:1], read_request};
    end
  end

  // HEAD REGISTERS

  always_comb begin
    if (read_stage[3]) begin
      push_count = 2'd2;
      push_data[0] = read_word[DATA_WIDTH-1:0];
      push_data[1] = read_word[2*DATA_WIDTH-1:DATA_WIDTH];
    end else if (drain_both) begin
      push_count = 2'd2;
      push_data[0] = pack_data;
      push_data[1] = in_data;
    end else if (drain_one) begin
      push_count = 2'd1;
      push_data[0] = pack_data;
      push_data[1] = in_data;
    end else begin
      push_count = {1'b0, straight};
      push_data[0] = in_data;
      push_data[1] = in_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head_first <= '0;
      head_last <= '0;
      head_count <= '0;
    end else begin
      head_first <= head_first + HEAD_BITS'(load);
      head_last <= head_last + HEAD_BITS'(push_count);
      head_count <= head_count + (HEAD_BITS+1)'(push_count) - (HEAD_BITS+1)'(load);
    end
  end

  always_ff @(posedge gclk) begin
    if (push_count != 2'd0) begin
      head[head_last] <= push_data[0];
    end
    if (push_count == 2'd2) begin
      head[head_last + 1'b1] <= push_data[1];
    end
  end

  // OCCUPANCY AND SKID CREDIT

  // Transfers are counted one cycle late, which only holds back skid_ready, to keep out_ready
  // off this adder.
  assign occupancy_next = occupancy + OCCUPANCY_BITS'(reserve) - OCCUPANCY_BITS'(taken_delayed);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      taken_delayed <= 1'b0;
      occupancy <= '0;
      skid_ready <= 1'b1;
    end else begin
      taken_delayed <= taken;
      occupancy <= occupancy_next;
      skid_ready <= occupancy_next <= OCCUPANCY_BITS'(CAPACITY - 1);
    end
  end

  assign busy = reserve || taken_delayed || occupancy != '0;

endmodule
