// Coefficient store with start-time shadow, slot strobe queue and set loader.
module txpc_coef_store (
    input  logic        clk,                // gated eval clock
    input  logic        rst_n,

    // slot strobe
    input  logic        strobe,
    input  logic [31:0] time_base,
    input  logic        port_valid,
    input  logic [15:0] port_index,
    input  logic [15:0] in_count,

    // coefficient window access
    input  logic        store_request,
    input  logic        store_write,
    input  logic [6:0]  store_address,      // {set, word}
    input  logic [63:0] store_wdata,
    output logic        store_acknowledge,
    output logic [63:0] store_rdata,

    // set switch
    output logic        sw_valid,
    output logic        sw_ready,
    output logic [15:0] sw_mark,
    output logic [32:0] sw_d0,
    output logic [32:0] sw_d1,
    output logic [32:0] sw_d2,
    output logic [32:0] sw_d3,
    output logic [32:0] sw_f0,
    output logic [32:0] sw_f1,
    output logic [32:0] sw_f2,
    output logic        sw_phase_reset,
    input  logic        sw_taken,

    // status
    output logic [3:0]  slot_set,
    output logic        slot_loaded,
    output logic [31:0] slot_time,
    output logic        no_match,
    output logic        strobe_lost,
    output logic        busy,
    output logic        loading
);

    // STROBE CAPTURE
    logic        strobe_taken;
    logic [15:0] strobe_mark;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strobe_taken <= 1'b0;
            slot_time <= 32'd0;
        end else begin
            strobe_taken <= strobe;
            if (strobe) begin
                slot_time <= time_base;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (strobe) begin
            strobe_mark <= port_valid ? port_index : in_count;
        end
    end

    // START TIME SHADOW
    logic [31:0] shadow_start [16];
    logic [15:0] shadow_enable;
    logic        command_go;

    always_ff @(posedge clk) begin
        if (command_go && store_write && store_address[2:0] == 3'd7) begin
            shadow_start[store_address[6:3]] <= store_wdata[31:0];
            shadow_enable[store_address[6:3]] <= store_wdata[32];
        end
    end

    // MATCH
    logic        match_valid;
    logic [15:0] match_hit;
    logic [15:0] match_mark;
    logic        match_found;
    logic [3:0]  match_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= strobe_taken;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            match_hit[i] <= shadow_enable[i] && shadow_start[i] == slot_time;
        end
        match_mark <= strobe_mark;
    end

    always_comb begin
        match_found = 1'b0;
        match_set = 4'd0;
        for (int i = 15; i >= 0; i--) begin
            if (match_hit[i]) begin
                match_found = 1'b1;
                match_set = 4'(i);
            end
        end
    end

    // SWITCH QUEUE
    logic        current_valid;
    logic        current_loaded;
    logic [3:0]  current_set;
    logic [15:0] current_mark;
    logic        queued_valid;
    logic [3:0]  queued_set;
    logic [15:0] queued_mark;

    logic        take;
    logic        after_valid;
    logic        after_loaded;
    logic [3:0]  after_set;
    logic [15:0] after_mark;
    logic        after_queued;
    logic [15:0] last_mark;
    logic        incoming;
    logic        replace_current;
    logic        enqueue;
    logic        replace_queued;
    logic        load_restart;
    logic        load_done;

    // A switch taken at this edge is applied before the strobe that arrives at the same edge.
    assign take = sw_taken && current_valid && current_loaded;
    assign after_valid = take ? queued_valid : current_valid;
    assign after_loaded = take ? 1'b0 : current_loaded;
    assign after_set = take ? queued_set : current_set;
    assign after_mark = take ? queued_mark : current_mark;
    assign after_queued = take ? 1'b0 : queued_valid;
    assign last_mark = after_queued ? queued_mark : after_mark;

    assign incoming = match_valid && match_found;
    assign replace_current = incoming && (!after_valid || (!after_queued && match_mark == last_mark));
    assign enqueue = incoming && after_valid && !after_queued && match_mark != last_mark;
    assign replace_queued = incoming && after_queued && match_mark == last_mark;
    assign load_restart = replace_current || (take && queued_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_loaded <= 1'b0;
            queued_valid <= 1'b0;
            no_match <= 1'b0;
            strobe_lost <= 1'b0;
        end else begin
            current_valid <= after_valid || replace_current;
            current_loaded <= !load_restart && (after_loaded || load_done);
            queued_valid <= after_queued || enqueue;
            no_match <= match_valid && !match_found;
            strobe_lost <= incoming && after_queued && match_mark != last_mark;
        end
    end

    always_ff @(posedge clk) begin
        if (replace_current) begin
            current_set <= match_set;
            current_mark <= match_mark;
        end else begin
            current_set <= after_set;
            current_mark <= after_mark;
        end
        if (enqueue || replace_queued) begin
            queued_set <= match_set;
            queued_mark <= match_mark;
        end
    end

    // SLOT STATUS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_set <= 4'd0;
            slot_loaded <= 1'b0;
        end else if (take) begin
            slot_set <= current_set;
            slot_loaded <= 1'b1;
        end
    end

    // LOADER
    logic        load_active;
    logic [2:0]  load_word;
    logic        read_valid;
    logic [2:0]  read_word;
    logic        data_valid;
    logic [2:0]  data_word;
    logic [63:0] data_value;
    logic [63:0] sram_rdata;
    logic [32:0] data_sum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else if (load_restart) begin
            load_active <= 1'b1;
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            if (load_word == 3'd7) begin
                load_active <= 1'b0;
            end
            read_valid <= load_active;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (load_restart) begin
            load_word <= 3'd0;
        end else if (load_active) begin
            load_word <= load_word + 3'd1;
        end
        read_word <= load_word;
        data_word <= read_word;
        if (read_valid) begin
            data_value <= sram_rdata;
        end
    end

    assign load_done = data_valid && data_word == 3'd7;

    // TERM SUMS
    assign data_sum = {data_value[31], data_value[31:0]} + {data_value[63], data_value[63:32]};

    always_ff @(posedge clk) begin
        if (data_valid) begin
            case (data_word)
                3'd0: sw_d0 <= data_sum;
                3'd1: sw_d1 <= data_sum;
                3'd2: sw_d2 <= data_sum;
                3'd3: sw_d3 <= data_sum;
                3'd4: sw_f0 <= data_sum;
                3'd5: sw_f1 <= data_sum;
                3'd6: sw_f2 <= data_sum;
                default: sw_phase_reset <= data_value[33];
            endcase
        end
    end

    // WINDOW ACCESS
    // The loader owns the port while it runs, so a commit waits for at most eight reads.
    logic command_reading;

    assign command_go = store_request && !store_acknowledge && !command_reading && !load_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_reading <= 1'b0;
            store_acknowledge <= 1'b0;
        end else begin
            command_reading <= command_go && !store_write;
            if ((command_go && store_write) || command_reading) begin
                store_acknowledge <= 1'b1;
            end else if (!store_request) begin
                store_acknowledge <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (command_reading) begin
            store_rdata <= sram_rdata;
        end
    end

    // COEFFICIENT SRAM
    logic       sram_enable;
    logic       sram_write;
    logic [6:0] sram_address;

    assign sram_enable = load_active || command_go;
    assign sram_write = !load_active && command_go && store_write;
    assign sram_address = load_active ? {current_set, load_word} : store_address;

    txpc_sram_128x64 u_sram (
        .clk  (clk),
        .ce   (sram_enable),
        .we   (sram_write),
        .addr (sram_address),
        .wdata(store_wdata),
        .rdata(sram_rdata)
    );

    // OUTPUTS
    assign sw_valid = current_valid;
    assign sw_ready = current_loaded;
    assign sw_mark = current_mark;
    assign loading = current_valid && !current_loaded;
    assign busy = strobe_taken
                | match_valid
                | load_active
                | read_valid
                | data_valid
                | command_reading
                | store_request
                | store_acknowledge;

endmodule
