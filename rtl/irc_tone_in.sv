// Tone input and acceptance

module irc_tone_in #(
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // tone and modulation ports
    input  logic                    tone_valid,
    input  logic [3:0]              tone_channel,
    input  logic [5:0]              tone_pair,
    input  logic [1:0]              tone_type,
    input  logic [79:0]             tone_data,
    input  logic                    mod_valid,
    input  logic [3:0]              mod_channel,
    input  logic [1:0]              mod_scheme,

    // configuration
    input  logic                    cfg_valid,
    input  logic                    cfg_enable,

    // channel state
    input  logic [CHANNELS-1:0]     pending,
    input  logic [CHANNELS-1:0]     trained,
    input  logic [CHANNELS-1:0]     training,
    input  logic [CHANNELS-1:0]     ltf1_valid,

    // residual slot freed by a finished data pass
    input  logic                    release_valid,
    input  logic [1:0]              release_slot,

    // arrival stream
    output logic                    arr_valid,
    output logic [CHANNEL_BITS-1:0] arr_channel,
    output logic [5:0]              arr_pair,
    output logic [39:0]             arr_tone_0,
    output logic [39:0]             arr_tone_1,
    output logic [3:0]              arr_pilot_signs_0,
    output logic [3:0]              arr_pilot_signs_1,

    // symbol events
    output logic                    accept_valid,
    output logic                    untrain_valid,
    output logic [CHANNEL_BITS-1:0] start_channel,
    output logic [1:0]              accept_kind,
    output logic [1:0]              accept_scheme,
    output logic [7:0]              accept_symbol,
    output logic [1:0]              accept_slot,
    output logic                    abandon_valid,
    output logic [CHANNEL_BITS-1:0] abandon_channel,
    output logic                    enqueue_train,
    output logic                    enqueue_data,
    output logic [CHANNEL_BITS-1:0] enqueue_channel,
    output logic [1:0]              enqueue_slot,

    // counters
    output logic [31:0]             symbols,
    output logic [31:0]             drops,
    output logic [31:0]             errors,
    output logic [31:0]             discards
);

    localparam logic [1:0] KIND_IGNORED = 2'd0;
    localparam logic [1:0] KIND_LTF1 = 2'd1;
    localparam logic [1:0] KIND_LTF2 = 2'd2;
    localparam logic [1:0] KIND_DATA = 2'd3;

    localparam logic [1:0] MODE_IGNORE = 2'd0;
    localparam logic [1:0] MODE_ACCEPT = 2'd1;
    localparam logic [1:0] MODE_DROP = 2'd2;
    localparam logic [1:0] MODE_DISCARD = 2'd3;

    localparam logic [5:0] LAST_PAIR = 6'd51;
    localparam int SPACING = 52 * CHANNELS;
    localparam int AGE_BITS = $clog2(SPACING);
    localparam logic [AGE_BITS-1:0] SPACING_END = AGE_BITS'(SPACING - 1);

    // Eight pilot polarities and the next state of x^9 + x^5 + 1
    function automatic logic [16:0] pilot_step(input logic [8:0] state);
        logic [8:0] shifter;
        logic [7:0] bits;
        shifter = state;
        for (int i = 0; i < 8; i++) begin
            bits[i] = shifter[8] ^ shifter[4];
            shifter = {shifter[7:0], bits[i]};
        end
        return {shifter, bits};
    endfunction

    // Register the tone ports
    logic        in_valid;
    logic [3:0]  in_channel;
    logic [5:0]  in_pair;
    logic [1:0]  in_type;
    logic [79:0] in_data;
    logic        in_clk;

    // The input register is gated straight from the port, because there is no earlier flop to take an enable from.
    irc_clock_gate u_in_gate (
        .clk     (clk),
        .enable  (tone_valid),
        .scan_en (scan_en),
        .gclk    (in_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= tone_valid;
        end
    end

    always_ff @(posedge in_clk) begin
        in_channel <= tone_channel;
        in_pair <= tone_pair;
        in_type <= tone_type;
        in_data <= tone_data;
    end

    // Test the channel against the configuration before it is narrowed. A pair of a channel that the block does
    // not have never continues or starts a symbol, so it counts as a break and reaches no per-channel state.
    logic                    in_known;
    logic [CHANNEL_BITS-1:0] channel;

    assign in_known = 5'(in_channel) < 5'(CHANNELS);
    assign channel = in_channel[CHANNEL_BITS-1:0];

    // Register the modulation ports
    logic                    mod_valid_q;
    logic [CHANNEL_BITS-1:0] mod_channel_q;
    logic [1:0]              mod_scheme_q;
    logic                    mod_clk;

    irc_clock_gate u_mod_gate (
        .clk     (clk),
        .enable  (mod_valid),
        .scan_en (scan_en),
        .gclk    (mod_clk)
    );

    // Drop an update for a channel that the block does not have, before the channel is narrowed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mod_valid_q <= 1'b0;
        end else begin
            mod_valid_q <= mod_valid && (5'(mod_channel) < 5'(CHANNELS));
        end
    end

    always_ff @(posedge mod_clk) begin
        mod_channel_q <= mod_channel[CHANNEL_BITS-1:0];
        mod_scheme_q <= mod_scheme;
    end

    // Decode the scheme write one cycle ahead of the channel registers
    logic [CHANNELS-1:0] scheme_write;
    logic [1:0]          scheme_value;
    logic                scheme_value_clk;

    irc_clock_gate u_scheme_value_gate (
        .clk     (clk),
        .enable  (mod_valid_q),
        .scan_en (scan_en),
        .gclk    (scheme_value_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scheme_write <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                scheme_write[c] <= mod_valid_q && (mod_channel_q == CHANNEL_BITS'(c));
            end
        end
    end

    always_ff @(posedge scheme_value_clk) begin
        scheme_value <= mod_scheme_q;
    end

    // Per-channel scheme, symbol number and pilot sequence state
    logic [CHANNELS-1:0][1:0] scheme;
    logic [CHANNELS-1:0][7:0] symbol;
    logic [CHANNELS-1:0][8:0] pn_state;
    logic [CHANNELS-1:0]      state_write;
    logic [7:0]               state_symbol;
    logic [8:0]               state_pn;
    logic                     state_value_clk;

    irc_clock_gate u_state_value_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (state_value_clk)
    );

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_state
        logic       scheme_clk;
        logic       state_clk;
        logic [1:0] scheme_q;
        logic [7:0] symbol_q;
        logic [8:0] pn_q;

        irc_clock_gate u_scheme_gate (
            .clk     (clk),
            .enable  (scheme_write[c]),
            .scan_en (scan_en),
            .gclk    (scheme_clk)
        );

        irc_clock_gate u_state_gate (
            .clk     (clk),
            .enable  (state_write[c]),
            .scan_en (scan_en),
            .gclk    (state_clk)
        );

        always_ff @(posedge scheme_clk or negedge rst_n) begin
            if (!rst_n) begin
                scheme_q <= 2'd0;
            end else begin
                scheme_q <= scheme_value;
            end
        end

        always_ff @(posedge state_clk) begin
            symbol_q <= state_symbol;
            pn_q <= state_pn;
        end

        assign scheme[c] = scheme_q;
        assign symbol[c] = symbol_q;
        assign pn_state[c] = pn_q;
    end

    // Symbol spacing: each channel counts from its last start and stops at 52 x CHANNELS
    logic [CHANNELS-1:0]               age_run;
    logic                              restart_valid;
    logic [CHANNEL_BITS-1:0]           restart_channel;
    logic [CHANNELS-1:0][AGE_BITS-1:0] age;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_age
        logic                age_clk;
        logic                restart_hit;
        logic [AGE_BITS-1:0] age_q;

        assign restart_hit = restart_valid && (restart_channel == CHANNEL_BITS'(c));

        irc_clock_gate u_age_gate (
            .clk     (clk),
            .enable  (age_run[c]),
            .scan_en (scan_en),
            .gclk    (age_clk)
        );

        // Load 2 on the cycle after the start, when the start itself is one cycle old
        always_ff @(posedge age_clk) begin
            if (restart_hit) begin
                age_q <= AGE_BITS'(2);
            end else begin
                age_q <= age_q + AGE_BITS'(1);
            end
        end

        assign age[c] = age_q;
    end

    // Open symbol state
    logic                    open;
    logic [CHANNEL_BITS-1:0] open_channel;
    logic [1:0]              open_type;
    logic [5:0]              open_next;
    logic [1:0]              open_mode;
    logic [7:0]              open_signs;
    logic [1:0]              open_slot;

    // Check the contract
    logic enabled;
    logic continuing;
    logic is_pair0;
    logic spacing_ok;
    logic starting;
    logic broken;
    logic stray;
    logic crowded;
    logic last;

    assign enabled = cfg_valid && cfg_enable;
    assign continuing = open && in_valid && in_known && (channel == open_channel) && (in_type == open_type) && (in_pair == open_next);
    assign is_pair0 = in_valid && in_known && (in_pair == 6'd0);
    assign spacing_ok = !age_run[channel];
    assign starting = is_pair0 && spacing_ok;
    assign broken = open && !continuing;
    assign stray = in_valid && !continuing && !is_pair0;
    assign crowded = is_pair0 && !spacing_ok;
    assign last = continuing && (open_next == LAST_PAIR);

    // Read the channel's state
    logic [1:0]  scheme_now;
    logic [16:0] pilot_next;
    logic [7:0]  new_signs;
    logic        channel_pending;
    logic        channel_trained;
    logic        channel_training;
    logic        channel_ltf1;

    always_comb begin
        if (mod_valid_q && (mod_channel_q == channel)) begin
            scheme_now = mod_scheme_q;
        end else if (scheme_write[channel]) begin
            scheme_now = scheme_value;
        end else begin
            scheme_now = scheme[channel];
        end
    end

    assign pilot_next = pilot_step(pn_state[channel]);
    assign new_signs = pilot_next[7:0];
    assign channel_pending = pending[channel];
    assign channel_trained = trained[channel];
    assign channel_training = training[channel];
    assign channel_ltf1 = ltf1_valid[channel];

    // Find the lowest free residual slot. The slot of a data symbol that this cycle abandons is free already,
    // so that the pair 0 that breaks it can take it.
    logic [3:0] slot_busy;
    logic       abandon_data;
    logic [3:0] slot_free;
    logic [1:0] free_slot;
    logic       slot_found;

    assign abandon_data = open && !continuing && (open_mode == MODE_ACCEPT) && (open_type == KIND_DATA);

    always_comb begin
        slot_free = ~slot_busy;
        if (abandon_data) begin
            slot_free[open_slot] = 1'b1;
        end
    end

    always_comb begin
        free_slot = 2'd0;
        for (int s = 3; s >= 0; s--) begin
            if (slot_free[s]) begin
                free_slot = 2'(s);
            end
        end
    end

    assign slot_found = |slot_free;

    // Decide the symbol at its pair 0
    logic [1:0] mode_new;
    logic       advance;
    logic       restart_sequence;

    always_comb begin
        if (!enabled) begin
            mode_new = MODE_DISCARD;
        end else if (in_type == KIND_IGNORED) begin
            mode_new = MODE_IGNORE;
        end else if (channel_pending) begin
            mode_new = MODE_DROP;
        end else if (in_type == KIND_LTF1) begin
            mode_new = MODE_ACCEPT;
        end else if (in_type == KIND_LTF2) begin
            mode_new = channel_ltf1 ? MODE_ACCEPT : MODE_DROP;
        end else if (!channel_trained) begin
            mode_new = MODE_DROP;
        end else if (scheme_now == 2'd0) begin
            mode_new = MODE_IGNORE;
        end else if (!slot_found) begin
            mode_new = MODE_DROP;
        end else begin
            mode_new = MODE_ACCEPT;
        end
    end

    // Number the data symbols from the LTF2's pair 0, while its pass is still pending too, because a backlog of
    // training passes can hold that pass past the channel's next symbol.
    assign advance = enabled && starting && (in_type == KIND_DATA) && (channel_trained || channel_training);
    assign restart_sequence = starting && (in_type == KIND_LTF2) && (mode_new == MODE_ACCEPT);

    // Classify the pair. The enable counts at pair 0 only, so a symbol keeps the outcome of its pair 0 to the end
    // and a change of CTRL never cuts one; a pair outside any symbol is discarded while disabled.
    logic send;
    logic discard;
    logic accept_now;
    logic abandon_now;
    logic enqueue_now;

    assign send = (starting && (mode_new == MODE_ACCEPT)) || (continuing && (open_mode == MODE_ACCEPT));
    assign discard = in_valid && (continuing ? (open_mode == MODE_DISCARD) : !enabled);
    assign accept_now = starting && (mode_new == MODE_ACCEPT);
    assign abandon_now = open && (open_mode == MODE_ACCEPT) && !continuing;
    assign enqueue_now = last && (open_mode == MODE_ACCEPT);

    // Advance the open symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            open_channel <= '0;
            open_type <= 2'd0;
            open_next <= 6'd0;
            open_mode <= MODE_IGNORE;
            open_signs <= 8'd0;
            open_slot <= 2'd0;
        end else if (starting) begin
            open <= 1'b1;
            open_channel <= channel;
            open_type <= in_type;
            open_next <= 6'd1;
            open_mode <= mode_new;
            open_signs <= new_signs;
            open_slot <= free_slot;
        end else if (continuing) begin
            open <= !last;
            open_next <= open_next + 6'd1;
        end else if (broken) begin
            open <= 1'b0;
        end
    end

    // Hold a slot from an accepted data symbol's pair 0 until its pass is done or the symbol is abandoned
    logic take_slot;

    assign take_slot = accept_now && (in_type == KIND_DATA);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (take_slot && (free_slot == 2'(s))) begin
                    slot_busy[s] <= 1'b1;
                end else if (abandon_data && (open_slot == 2'(s))) begin
                    slot_busy[s] <= 1'b0;
                end else if (release_valid && (release_slot == 2'(s))) begin
                    slot_busy[s] <= 1'b0;
                end
            end
        end
    end

    // Check that a finished pass gives back a slot that was held
    assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> slot_busy[release_slot])
        else $error("residual slot %0d released while free", release_slot);

    // Restart the channel's spacing count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_run <= '0;
            restart_valid <= 1'b0;
            restart_channel <= '0;
        end else begin
            restart_valid <= starting;
            restart_channel <= channel;
            for (int c = 0; c < CHANNELS; c++) begin
                if (starting && (channel == CHANNEL_BITS'(c))) begin
                    age_run[c] <= 1'b1;
                end else if (age_run[c] && !(restart_valid && (restart_channel == CHANNEL_BITS'(c))) && (age[c] == SPACING_END)) begin
                    age_run[c] <= 1'b0;
                end
            end
        end
    end

    // Write the symbol number and pilot state of a started symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_write <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                state_write[c] <= (advance || restart_sequence) && (channel == CHANNEL_BITS'(c));
            end
        end
    end

    always_ff @(posedge state_value_clk) begin
        state_symbol <= restart_sequence ? 8'd0 : symbol[channel] + 8'd1;
        state_pn <= restart_sequence ? 9'h1FF : pilot_next[16:8];
    end

    // Send accepted pairs to the lanes
    logic arrival_clk;

    irc_clock_gate u_arrival_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (arrival_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arr_valid <= 1'b0;
        end else begin
            arr_valid <= send;
        end
    end

    always_ff @(posedge arrival_clk) begin
        arr_channel <= channel;
        arr_pair <= in_pair;
        arr_tone_0 <= in_data[39:0];
        arr_tone_1 <= in_data[79:40];
        arr_pilot_signs_0 <= starting ? new_signs[3:0] : open_signs[3:0];
        arr_pilot_signs_1 <= starting ? new_signs[7:4] : open_signs[7:4];
    end

    // Report symbol events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_valid <= 1'b0;
            untrain_valid <= 1'b0;
            abandon_valid <= 1'b0;
            enqueue_train <= 1'b0;
            enqueue_data <= 1'b0;
        end else begin
            accept_valid <= accept_now;
            untrain_valid <= enabled && starting && (in_type == KIND_LTF1);
            abandon_valid <= abandon_now;
            enqueue_train <= enqueue_now && (open_type != KIND_DATA);
            enqueue_data <= enqueue_now && (open_type == KIND_DATA);
        end
    end

    always_ff @(posedge arrival_clk) begin
        start_channel <= channel;
        accept_kind <= in_type;
        accept_scheme <= scheme_now;
        accept_symbol <= symbol[channel];
        accept_slot <= free_slot;
    end

    logic open_clk;

    irc_clock_gate u_open_gate (
        .clk     (clk),
        .enable  (open),
        .scan_en (scan_en),
        .gclk    (open_clk)
    );

    always_ff @(posedge open_clk) begin
        abandon_channel <= open_channel;
        enqueue_channel <= open_channel;
        enqueue_slot <= open_slot;
    end

    // Count symbols, drops, breaks and discards
    logic symbols_step;
    logic drops_step;
    logic errors_step;
    logic discards_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbols_step <= 1'b0;
            drops_step <= 1'b0;
            errors_step <= 1'b0;
            discards_step <= 1'b0;
        end else begin
            symbols_step <= enqueue_now;
            drops_step <= last && (open_mode == MODE_DROP);
            errors_step <= enabled && (broken || stray || crowded);
            discards_step <= discard;
        end
    end

    irc_counter u_symbols (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (symbols_step),
        .count   (symbols)
    );

    irc_counter u_drops (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (drops_step),
        .count   (drops)
    );

    irc_counter u_errors (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (errors_step),
        .count   (errors)
    );

    irc_counter u_discards (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (discards_step),
        .count   (discards)
    );

endmodule
