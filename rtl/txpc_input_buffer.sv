// Input sample buffer of four SRAM banks feeding the interpolation window FIFO.
module txpc_input_buffer
  import txpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reserve,
  input  logic                      wr_valid,
  input  logic [DATA_WIDTH-1:0]     wr_data,
  output logic                      space_ok,
  output logic [3:0]                win_count,
  output logic [6*DATA_WIDTH-1:0]   win_data,
  input  logic                      fire,
  input  logic [1:0]                adv,
  output logic                      busy
);

  // SIZES

  localparam int BANKS = 4;
  localparam int WORDS = INPUT_BUFFER_SAMPLES / 2;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int ROW_BITS = WORD_BITS - 2;

  // The window FIFO holds four entries beyond the window, because a bank read takes four cycles
  // to land and the timing control must not starve meanwhile. win_count stops at WINDOW_ENTRIES.
  localparam int PREFETCH_ENTRIES = 4;
  localparam int DEPTH = WINDOW_ENTRIES + PREFETCH_ENTRIES;

  // Occupancy starts with the four zero entries of a reset. A fire always leaves four entries in
  // the window FIFO, so at most INPUT_BUFFER_SAMPLES wait outside it and the banks never overflow.
  localparam int CAPACITY = INPUT_BUFFER_SAMPLES + WINDOW_RESET_ENTRIES;
  localparam int OCCUPANCY_BITS = $clog2(CAPACITY + 1);

  // DECLARATIONS

  logic [DATA_WIDTH-1:0]     entry [DEPTH];
  logic [3:0]                count;
  logic [1:0]                pop;
  logic [1:0]                push_count;
  logic [DATA_WIDTH-1:0]     push_data [2];
  logic [DATA_WIDTH-1:0]     shifted [3][DEPTH];  // entries after a pop of 0, 1 or 2
  logic [3:0]                count_next [3];
  logic [3:0]                window_next [3];
  logic [DATA_WIDTH-1:0]     entry_next [DEPTH];
  logic [3:0]                count_after;
  logic [3:0]                window_after;

  logic                      pack_valid;
  logic [DATA_WIDTH-1:0]     pack_data;
  logic [WORD_BITS:0]        write_pointer;
  logic [WORD_BITS:0]        read_pointer;
  logic [1:0]                write_bank;
  logic [1:0]                read_bank;
  logic                      sram_empty;
  logic [3:1]                read_stage;
  logic [1:0]                stage_bank [3:1];
  logic [1:0]                words_in_flight;
  logic [4:0]                reserved;
  logic                      path_empty;
  logic                      drain_ready;

  logic                      bypass;
  logic                      drain_both;
  logic                      drain_one;
  logic                      write_word;
  logic                      pack_load;
  logic                      read_request;

  logic                      bank_ce [BANKS];
  logic                      bank_we [BANKS];
  logic [ROW_BITS-1:0]       bank_addr [BANKS];
  logic [63:0]               bank_wdata;
  logic [63:0]               bank_rdata [BANKS];
  logic [63:0]               bank_read [BANKS];
  logic [63:0]               read_word;

  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [OCCUPANCY_BITS-1:0] occupancy_next;
  logic [1:0]                pop_delayed;

  // STATE OF THE SRAM PATH

  assign write_bank = write_pointer[1:0];
  assign read_bank = read_pointer[1:0];
  assign sram_empty = write_pointer == read_pointer;
  assign words_in_flight = 2'(read_stage[1]) + 2'(read_stage[2]) + 2'(read_stage[3]);
  assign reserved = 5'(count) + {2'b00, words_in_flight, 1'b0};
  assign path_empty = !pack_valid && sram_empty && read_stage == '0;
  assign drain_ready = pack_valid && sram_empty && read_stage == '0;

  // WRITE SIDE DECISIONS

  assign bypass = wr_valid && path_empty && count < 4'(DEPTH);
  assign drain_both = drain_ready && wr_valid && count <= 4'(DEPTH - 2);
  assign drain_one = drain_ready && !drain_both && count <= 4'(DEPTH - 1);
  assign write_word = pack_valid && wr_valid && !drain_both && !drain_one;
  assign pack_load = wr_valid && !bypass && !drain_both && !write_word;

  // A bank write goes first, and a read of the same bank retries in the next cycle.
  assign read_request = !sram_empty && reserved <= 5'(DEPTH - 2) && !(write_word && write_bank == read_bank);

  // PACKING REGISTER AND POINTERS

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (pack_load) begin
      pack_data <= wr_data;
    end
  end

  // BANK INPUT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ce[b] <= (write_word && write_bank == 2'(b)) || (read_request && read_bank == 2'(b));
        bank_we[b] <= write_word && write_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_word && write_bank == 2'(b)) begin
        bank_addr[b] <= write_pointer[WORD_BITS-1:2];
      end else if (read_request && read_bank == 2'(b)) begin
        bank_addr[b] <= read_pointer[WORD_BITS-1:2];
      end
    end
    if (write_word) begin
      bank_wdata <= {wr_data, pack_data};
    end
  end

  // BANKS AND READ REGISTERS

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    txpc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      bank_read[b] <= bank_rdata[b];
    end
  end

  // READ PIPELINE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[1] <= read_bank;
    stage_bank[2] <= stage_bank[1];
    stage_bank[3] <= stage_bank[2];
  end

  assign read_word = bank_read[stage_bank[3]];

  // WINDOW FIFO PUSH

  always_comb begin
    if (read_stage[3]) begin
      push_count = 2'd2;
      push_data[0] = read_word[DATA_WIDTH-1:0];
      push_data[1] = read_word[2*DATA_WIDTH-1:DATA_WIDTH];
    end else if (drain_both) begin
      push_count = 2'd2;
      push_data[0] = pack_data;
      push_data[1] = wr_data;
    end else if (drain_one) begin
      push_count = 2'd1;
      push_data[0] = pack_data;
      push_data[1] = wr_data;
    end else begin
      push_count = {1'b0, bypass};
      push_data[0] = wr_data;
      push_data[1] = wr_data;
    end
  end

  // WINDOW FIFO SHIFT

  // Every pop amount is prepared from registers, so fire and adv only drive the final select.
  for (genvar p = 0; p < 3; p++) begin : g_pop
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      if (i + p < DEPTH) begin : g_held
        assign shifted[p][i] = (4'(i + p) < count) ? entry[i+p] : (4'(i + p) == count) ? push_data[0] : push_data[1];
      end else begin : g_tail
        assign shifted[p][i] = (4'(i + p) == count) ? push_data[0] : push_data[1];
      end
    end

    assign count_next[p] = count + 4'(push_count) - 4'(p);
    assign window_next[p] = (count_next[p] > 4'(WINDOW_ENTRIES)) ? 4'(WINDOW_ENTRIES) : count_next[p];
  end

  assign pop = fire ? adv : 2'd0;

  always_comb begin
    case (pop)
      2'd0: begin
        entry_next = shifted[0];
        count_after = count_next[0];
        window_after = window_next[0];
      end
      2'd1: begin
        entry_next = shifted[1];
        count_after = count_next[1];
        window_after = window_next[1];
      end
      default: begin
        entry_next = shifted[2];
        count_after = count_next[2];
        window_after = window_next[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'(WINDOW_RESET_ENTRIES);
      win_count <= 4'(WINDOW_RESET_ENTRIES);
    end else begin
      count <= count_after;
      win_count <= window_after;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < WINDOW_RESET_ENTRIES) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry[i] <= '0;
        end else begin
          entry[i] <= entry_next[i];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        entry[i] <= entry_next[i];
      end
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_window
    assign win_data[DATA_WIDTH*i +: DATA_WIDTH] = entry[i];
  end

  // OCCUPANCY AND INPUT CREDIT

  // Pops are counted one cycle late, which only holds back space_ok, to keep fire off this adder.
  // Two more transfers can arrive before space_ok reaches the port, through in_ready and the port
  // register, so both are allowed for.
  assign occupancy_next = occupancy + OCCUPANCY_BITS'(reserve) - OCCUPANCY_BITS'(pop_delayed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_delayed <= '0;
      occupancy <= OCCUPANCY_BITS'(WINDOW_RESET_ENTRIES);
      space_ok <= 1'b1;
    end else begin
      pop_delayed <= pop;
      occupancy <= occupancy_next;
      space_ok <= occupancy_next <= OCCUPANCY_BITS'(CAPACITY - 2);
    end
  end

  assign busy = reserve || pop_delayed != '0 || occupancy != OCCUPANCY_BITS'(count);

endmodule
