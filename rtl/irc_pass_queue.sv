// Pass queue and channel state

module irc_pass_queue #(
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic [7:0]                cfg_threshold,
    input  logic [2:0]                cfg_forget,
    input  logic [3:0]                cfg_llr_shift,

    // symbol events
    input  logic                      accept_valid,
    input  logic                      untrain_valid,
    input  logic [CHANNEL_BITS-1:0]   start_channel,
    input  logic [1:0]                accept_kind,
    input  logic [1:0]                accept_scheme,
    input  logic [7:0]                accept_symbol,
    input  logic [1:0]                accept_slot,
    input  logic                      abandon_valid,
    input  logic [CHANNEL_BITS-1:0]   abandon_channel,
    input  logic                      enqueue_train,
    input  logic                      enqueue_data,
    input  logic [CHANNEL_BITS-1:0]   enqueue_channel,
    input  logic [1:0]                enqueue_slot,

    // baselines
    input  logic [CHANNELS-1:0][20:0] beta,

    // lane progress
    input  logic                      train_issued_0,
    input  logic                      train_issued_1,
    input  logic                      data_issued_0,
    input  logic                      data_issued_1,
    input  logic                      train_done_0,
    input  logic                      train_done_1,
    input  logic                      data_done_0,
    input  logic                      data_done_1,

    // pass control
    output logic                      start_train,
    output logic                      start_data,
    output logic [CHANNEL_BITS-1:0]   pass_channel,
    output logic [1:0]                pass_kind,
    output logic [1:0]                pass_scheme,
    output logic [7:0]                pass_symbol,
    output logic                      pass_raw,
    output logic [20:0]               pass_beta,
    output logic [7:0]                pass_threshold,
    output logic [2:0]                pass_forget,
    output logic [3:0]                pass_llr_shift,

    // channel state
    output logic [CHANNELS-1:0]       pending,
    output logic [CHANNELS-1:0]       trained,
    output logic [CHANNELS-1:0]       training,
    output logic [CHANNELS-1:0]       ltf1_valid,
    output logic                      ltf2_done,
    output logic [CHANNEL_BITS-1:0]   ltf2_channel,

    // residual slot of a finished data pass
    output logic                      release_valid,
    output logic [1:0]                release_slot
);

    localparam logic [1:0] KIND_LTF1 = 2'd1;
    localparam logic [1:0] KIND_LTF2 = 2'd2;
    localparam logic [1:0] KIND_DATA = 2'd3;

    // Decode the entry writes one cycle after acceptance
    logic [CHANNELS-1:0] entry_write;
    logic [3:0]          slot_write;
    logic [1:0]          entry_kind_value;
    logic [1:0]          entry_scheme_value;
    logic [7:0]          entry_symbol_value;
    logic                entry_value_clk;

    irc_clock_gate u_entry_value_gate (
        .clk     (clk),
        .enable  (accept_valid),
        .scan_en (scan_en),
        .gclk    (entry_value_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write <= '0;
            slot_write <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                entry_write[c] <= accept_valid && (start_channel == CHANNEL_BITS'(c));
            end
            for (int slot = 0; slot < 4; slot++) begin
                slot_write[slot] <= accept_valid && (accept_kind == KIND_DATA) && (accept_slot == 2'(slot));
            end
        end
    end

    always_ff @(posedge entry_value_clk) begin
        entry_kind_value <= accept_kind;
        entry_scheme_value <= accept_scheme;
        entry_symbol_value <= accept_symbol;
    end

    // Per-channel kind of the pending symbol
    logic [CHANNELS-1:0][1:0] entry_kind;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
        logic       entry_clk;
        logic [1:0] kind_q;

        irc_clock_gate u_gate (
            .clk     (clk),
            .enable  (entry_write[c]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            kind_q <= entry_kind_value;
        end

        assign entry_kind[c] = kind_q;
    end

    // Scheme and symbol number of a data symbol, kept with its residual slot from acceptance to its pass
    logic [3:0][1:0] slot_scheme;
    logic [3:0][7:0] slot_symbol;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot_entry
        logic       slot_clk;
        logic [1:0] scheme_q;
        logic [7:0] symbol_q;

        irc_clock_gate u_gate (
            .clk     (clk),
            .enable  (slot_write[slot]),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            scheme_q <= entry_scheme_value;
            symbol_q <= entry_symbol_value;
        end

        assign slot_scheme[slot] = scheme_q;
        assign slot_symbol[slot] = symbol_q;
    end

    // Queue training passes by channel, and data passes by channel and residual slot. A queued data symbol
    // holds a slot, so four entries never overflow.
    logic                    train_empty;
    logic [CHANNEL_BITS-1:0] train_head;
    logic                    train_push;
    logic                    train_pop;
    logic                    data_empty;
    logic [CHANNEL_BITS+1:0] data_entry;
    logic [CHANNEL_BITS-1:0] data_head;
    logic [1:0]              data_slot;
    logic                    data_push;
    logic                    data_pop;

    irc_channel_fifo #(
        .DEPTH (CHANNELS),
        .WIDTH (CHANNEL_BITS)
    ) u_train_fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (enqueue_train),
        .push          (train_push),
        .write_value   (enqueue_channel),
        .pop           (train_pop),
        .empty         (train_empty),
        .head          (train_head)
    );

    irc_channel_fifo #(
        .DEPTH (4),
        .WIDTH (CHANNEL_BITS + 2)
    ) u_data_fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (enqueue_data),
        .push          (data_push),
        .write_value   ({enqueue_slot, enqueue_channel}),
        .pop           (data_pop),
        .empty         (data_empty),
        .head          (data_entry)
    );

    assign data_head = data_empty ? enqueue_channel : data_entry[CHANNEL_BITS-1:0];
    assign data_slot = data_empty ? enqueue_slot : data_entry[CHANNEL_BITS+:2];

    // Slot occupancy: a slot frees once both lanes have issued its pass
    logic train_busy;
    logic train_seen_0;
    logic train_seen_1;
    logic data_busy;
    logic data_seen_0;
    logic data_seen_1;
    logic train_free;
    logic data_free;

    assign train_free = !train_busy || ((train_seen_0 || train_issued_0) && (train_seen_1 || train_issued_1));
    assign data_free = !data_busy || ((data_seen_0 || data_issued_0) && (data_seen_1 || data_issued_1));

    // Pick the next training pass, straight from the enqueue when the FIFO is empty
    logic                    train_ready;
    logic [CHANNEL_BITS-1:0] train_channel;
    logic                    train_go;

    assign train_ready = !train_empty || enqueue_train;
    assign train_channel = train_empty ? enqueue_channel : train_head;
    assign train_go = train_ready && train_free;
    assign train_pop = train_go && !train_empty;
    assign train_push = enqueue_train && !(train_go && train_empty);

    // Pick the next data pass, straight from the enqueue when the FIFO is empty. Its collision decision comes
    // from the pilots at the head of the pass.
    logic data_ready;
    logic data_go;

    assign data_ready = !data_empty || enqueue_data;
    assign data_go = !train_go && data_ready && data_free;
    assign data_pop = data_go && !data_empty;
    assign data_push = enqueue_data && !(data_go && data_empty);

    // Start a pass
    logic [1:0]              pass_slot;
    logic [CHANNEL_BITS-1:0] next_channel;
    logic                    raw_bit;
    logic [CHANNELS-1:0]     raw;

    assign next_channel = train_go ? train_channel : data_head;
    assign raw_bit = raw[next_channel];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_train <= 1'b0;
            start_data <= 1'b0;
        end else begin
            start_train <= train_go;
            start_data <= data_go;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_channel <= '0;
            pass_kind <= 2'd0;
            pass_scheme <= 2'd0;
            pass_symbol <= 8'd0;
            pass_raw <= 1'b0;
            pass_beta <= 21'd0;
            pass_threshold <= 8'd0;
            pass_forget <= 3'd0;
            pass_llr_shift <= 4'd0;
            pass_slot <= 2'd0;
        end else if (train_go || data_go) begin
            pass_channel <= next_channel;
            pass_kind <= train_go ? entry_kind[next_channel] : KIND_DATA;
            pass_scheme <= slot_scheme[data_slot];
            pass_symbol <= slot_symbol[data_slot];
            pass_raw <= raw_bit;
            pass_beta <= beta[next_channel];
            pass_threshold <= cfg_threshold;
            pass_forget <= cfg_forget;
            pass_llr_shift <= cfg_llr_shift;
            pass_slot <= data_slot;
        end
    end

    // Track slot occupancy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_busy <= 1'b0;
            train_seen_0 <= 1'b0;
            train_seen_1 <= 1'b0;
        end else if (train_go) begin
            train_busy <= 1'b1;
            train_seen_0 <= 1'b0;
            train_seen_1 <= 1'b0;
        end else if (train_free) begin
            train_busy <= 1'b0;
            train_seen_0 <= 1'b0;
            train_seen_1 <= 1'b0;
        end else begin
            train_seen_0 <= train_seen_0 || train_issued_0;
            train_seen_1 <= train_seen_1 || train_issued_1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_busy <= 1'b0;
            data_seen_0 <= 1'b0;
            data_seen_1 <= 1'b0;
        end else if (data_go) begin
            data_busy <= 1'b1;
            data_seen_0 <= 1'b0;
            data_seen_1 <= 1'b0;
        end else if (data_free) begin
            data_busy <= 1'b0;
            data_seen_0 <= 1'b0;
            data_seen_1 <= 1'b0;
        end else begin
            data_seen_0 <= data_seen_0 || data_issued_0;
            data_seen_1 <= data_seen_1 || data_issued_1;
        end
    end

    // Follow passes until both lanes are done
    logic                    train_retire;
    logic [CHANNEL_BITS-1:0] train_retire_channel;
    logic [1:0]              train_retire_kind;
    logic                    data_retire;
    logic [CHANNEL_BITS-1:0] data_retire_channel;
    logic [1:0]              data_retire_slot;

    irc_pass_tracker #(
        .CHANNELS (CHANNELS)
    ) u_train_tracker (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (start_train),
        .start_channel  (pass_channel),
        .start_label    (pass_kind),
        .done_0         (train_done_0),
        .done_1         (train_done_1),
        .retire         (train_retire),
        .retire_channel (train_retire_channel),
        .retire_label   (train_retire_kind)
    );

    irc_pass_tracker #(
        .CHANNELS (CHANNELS)
    ) u_data_tracker (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (start_data),
        .start_channel  (pass_channel),
        .start_label    (pass_slot),
        .done_0         (data_done_0),
        .done_1         (data_done_1),
        .retire         (data_retire),
        .retire_channel (data_retire_channel),
        .retire_label   (data_retire_slot)
    );

    // Free the residual slot with the channel's pending bit
    assign release_valid = data_retire;
    assign release_slot = data_retire_slot;

    // Update the channel bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            trained <= '0;
            training <= '0;
            ltf1_valid <= '0;
            raw <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                logic accepted;
                logic dropped;
                logic untrained;
                logic training_done;
                logic data_done;

                accepted = accept_valid && (start_channel == CHANNEL_BITS'(c));
                dropped = abandon_valid && (abandon_channel == CHANNEL_BITS'(c));
                untrained = untrain_valid && (start_channel == CHANNEL_BITS'(c));
                training_done = train_retire && (train_retire_channel == CHANNEL_BITS'(c));
                data_done = data_retire && (data_retire_channel == CHANNEL_BITS'(c));

                if (accepted) begin
                    pending[c] <= 1'b1;
                end else if (dropped || training_done || data_done) begin
                    pending[c] <= 1'b0;
                end

                // Hold an accepted LTF2 as training until its pass retires. An LTF1 at its pair 0 cancels it, also
                // when the LTF1 is dropped behind that pass, so that the retiring pass no longer sets the trained bit.
                if (accepted && (accept_kind == KIND_LTF2)) begin
                    training[c] <= 1'b1;
                end else if (untrained || dropped || training_done) begin
                    training[c] <= 1'b0;
                end

                // A new LTF1 wins over a training pass finishing in the same cycle
                if (untrained) begin
                    trained[c] <= 1'b0;
                    ltf1_valid[c] <= 1'b0;
                end else if (training_done && (train_retire_kind == KIND_LTF1)) begin
                    ltf1_valid[c] <= 1'b1;
                end else if (training_done && (train_retire_kind == KIND_LTF2) && training[c]) begin
                    trained[c] <= 1'b1;
                    ltf1_valid[c] <= 1'b0;
                end

                if (training_done && (train_retire_kind == KIND_LTF2)) begin
                    raw[c] <= 1'b1;
                end else if (data_done) begin
                    raw[c] <= 1'b0;
                end
            end
        end
    end

    // Check that a training pass retires with the kind of an LTF1 or LTF2, never 3, which the updates above rely on
    assert property (@(posedge clk) disable iff (!rst_n)
                     train_retire |-> (train_retire_kind == KIND_LTF1 || train_retire_kind == KIND_LTF2))
        else $error("training pass retired with kind %0d", $sampled(train_retire_kind));

    // Tell the collision detector that a baseline is complete
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ltf2_done <= 1'b0;
            ltf2_channel <= '0;
        end else begin
            ltf2_done <= train_retire && (train_retire_kind == KIND_LTF2);
            ltf2_channel <= train_retire_channel;
        end
    end

endmodule
