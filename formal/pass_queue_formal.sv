// Pass queue proof harness

module pass_queue_formal (
    input  logic              rst_n,
    input  logic              tone_valid,
    input  logic [3:0]        tone_channel,
    input  logic [5:0]        tone_pair,
    input  logic [1:0]        tone_type,
    input  logic              mod_valid,
    input  logic [3:0]        mod_channel,
    input  logic [1:0]        mod_scheme,
    input  logic              cfg_valid,
    input  logic              cfg_enable,
    input  logic [7:0]        cfg_threshold,
    input  logic [2:0]        cfg_forget,
    input  logic [3:0]        cfg_llr_shift,
    input  logic              train_issued_0,
    input  logic              train_issued_1,
    input  logic              data_issued_0,
    input  logic              data_issued_1,
    input  logic              train_done_0,
    input  logic              train_done_1,
    input  logic              data_done_0,
    input  logic              data_done_1
);

    // Start in reset
    logic clk;
    logic first;
    logic sample;

    formal_clock u_clock (
        .clk    (clk),
        .first  (first),
        .sample (sample)
    );

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
`ifdef RESET_ONCE
        else begin
            assume (rst_n);
        end
`endif
    end

    // Wire the acceptance logic to the queue as the top does
    logic        accept_valid;
    logic        untrain_valid;
    logic [3:0]  start_channel;
    logic [1:0]  accept_kind;
    logic [1:0]  accept_scheme;
    logic [7:0]  accept_symbol;
    logic [1:0]  accept_slot;
    logic        abandon_valid;
    logic [3:0]  abandon_channel;
    logic        enqueue_train;
    logic        enqueue_data;
    logic [3:0]  enqueue_channel;
    logic [1:0]  enqueue_slot;
    logic [15:0] pending;
    logic [15:0] trained;
    logic [15:0] training;
    logic [15:0] ltf1_valid;
    logic        release_valid;
    logic [1:0]  release_slot;
    logic        start_train;
    logic        start_data;
    logic [3:0]  pass_channel;
    logic [1:0]  pass_kind;
    logic        pass_raw;

    irc_tone_in u_tone_in (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .tone_valid        (tone_valid),
        .tone_channel      (tone_channel),
        .tone_pair         (tone_pair),
        .tone_type         (tone_type),
        .tone_data         (80'd0),
        .mod_valid         (mod_valid),
        .mod_channel       (mod_channel),
        .mod_scheme        (mod_scheme),
        .cfg_valid         (cfg_valid),
        .cfg_enable        (cfg_enable),
        .pending           (pending),
        .trained           (trained),
        .training          (training),
        .ltf1_valid        (ltf1_valid),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .arr_valid         (),
        .arr_channel       (),
        .arr_pair          (),
        .arr_tone_0        (),
        .arr_tone_1        (),
        .arr_pilot_signs_0 (),
        .arr_pilot_signs_1 (),
        .accept_valid      (accept_valid),
        .untrain_valid     (untrain_valid),
        .start_channel     (start_channel),
        .accept_kind       (accept_kind),
        .accept_scheme     (accept_scheme),
        .accept_symbol     (accept_symbol),
        .accept_slot       (accept_slot),
        .abandon_valid     (abandon_valid),
        .abandon_channel   (abandon_channel),
        .enqueue_train     (enqueue_train),
        .enqueue_data      (enqueue_data),
        .enqueue_channel   (enqueue_channel),
        .enqueue_slot      (enqueue_slot),
        .symbols           (),
        .drops             (),
        .errors            (),
        .discards          ()
    );

    irc_pass_queue u_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_threshold   (cfg_threshold),
        .cfg_forget      (cfg_forget),
        .cfg_llr_shift   (cfg_llr_shift),
        .accept_valid    (accept_valid),
        .untrain_valid   (untrain_valid),
        .start_channel   (start_channel),
        .accept_kind     (accept_kind),
        .accept_scheme   (accept_scheme),
        .accept_symbol   (accept_symbol),
        .accept_slot     (accept_slot),
        .abandon_valid   (abandon_valid),
        .abandon_channel (abandon_channel),
        .enqueue_train   (enqueue_train),
        .enqueue_data    (enqueue_data),
        .enqueue_channel (enqueue_channel),
        .enqueue_slot    (enqueue_slot),
        .beta            ('0),
        .train_issued_0  (train_issued_0),
        .train_issued_1  (train_issued_1),
        .data_issued_0   (data_issued_0),
        .data_issued_1   (data_issued_1),
        .train_done_0    (train_done_0),
        .train_done_1    (train_done_1),
        .data_done_0     (data_done_0),
        .data_done_1     (data_done_1),
        .start_train     (start_train),
        .start_data      (start_data),
        .pass_channel    (pass_channel),
        .pass_kind       (pass_kind),
        .pass_scheme     (),
        .pass_symbol     (),
        .pass_raw        (pass_raw),
        .pass_beta       (),
        .pass_threshold  (),
        .pass_forget     (),
        .pass_llr_shift  (),
        .pending         (pending),
        .trained         (trained),
        .training        (training),
        .ltf1_valid      (ltf1_valid),
        .ltf2_done       (),
        .ltf2_channel    (),
        .release_valid   (release_valid),
        .release_slot    (release_slot)
    );

    // Count each lane's passes: started and not issued, issued and not done
    logic [2:0] train_waiting_0;
    logic [2:0] train_waiting_1;
    logic [2:0] train_flight_0;
    logic [2:0] train_flight_1;
    logic [2:0] data_waiting_0;
    logic [2:0] data_waiting_1;
    logic [2:0] data_flight_0;
    logic [2:0] data_flight_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_waiting_0 <= '0;
            train_waiting_1 <= '0;
            train_flight_0 <= '0;
            train_flight_1 <= '0;
            data_waiting_0 <= '0;
            data_waiting_1 <= '0;
            data_flight_0 <= '0;
            data_flight_1 <= '0;
        end else begin
            train_waiting_0 <= train_waiting_0 + 3'(start_train) - 3'(train_issued_0);
            train_waiting_1 <= train_waiting_1 + 3'(start_train) - 3'(train_issued_1);
            train_flight_0 <= train_flight_0 + 3'(train_issued_0) - 3'(train_done_0);
            train_flight_1 <= train_flight_1 + 3'(train_issued_1) - 3'(train_done_1);
            data_waiting_0 <= data_waiting_0 + 3'(start_data) - 3'(data_issued_0);
            data_waiting_1 <= data_waiting_1 + 3'(start_data) - 3'(data_issued_1);
            data_flight_0 <= data_flight_0 + 3'(data_issued_0) - 3'(data_done_0);
            data_flight_1 <= data_flight_1 + 3'(data_issued_1) - 3'(data_done_1);
        end
    end

    // Lane contract: a lane issues only a started pass, reports done only for an issued one, both lanes report done
    // together, and a lane holds at most two issued training passes that are not done
    always_comb begin
        if (rst_n) begin
            assume (!train_issued_0 || train_waiting_0 != 3'd0);
            assume (!train_issued_1 || train_waiting_1 != 3'd0);
            assume (!data_issued_0 || data_waiting_0 != 3'd0);
            assume (!data_issued_1 || data_waiting_1 != 3'd0);
            assume (train_done_0 == train_done_1);
            assume (data_done_0 == data_done_1);
            assume (!train_done_0 || (train_flight_0 != 3'd0 && train_flight_1 != 3'd0));
            assume (!data_done_0 || (data_flight_0 != 3'd0 && data_flight_1 != 3'd0));
            assume (!train_issued_0 || train_flight_0 < 3'd2);
            assume (!train_issued_1 || train_flight_1 < 3'd2);
        end
    end

`ifdef HELPERS
    // Probes of internal state, connected by the proof script
    logic             open;
    logic [3:0]       open_channel;
    logic [1:0]       open_type;
    logic [5:0]       open_next;
    logic [1:0]       open_mode;
    logic [1:0]       open_slot;
    logic [3:0]       slot_busy;
    logic [15:0]      entry_write;
    logic [1:0]       entry_kind_value;
    logic [15:0][1:0] entry_kind;
    logic [15:0][3:0] train_slots;
    logic [3:0]       train_read;
    logic [3:0]       train_write;
    logic [4:0]       train_count;
    logic [3:0][5:0]  data_slots;
    logic [1:0]       data_read;
    logic [1:0]       data_write;
    logic [2:0]       data_count;
    logic             train_busy;
    logic             train_seen_0;
    logic             train_seen_1;
    logic             data_busy;
    logic             data_seen_0;
    logic             data_seen_1;
    logic [1:0]       pass_slot;
    logic [3:0][5:0]  train_ring;
    logic [1:0]       train_ring_write;
    logic [1:0]       train_ring_read;
    logic [3:0][5:0]  data_ring;
    logic [1:0]       data_ring_write;
    logic [1:0]       data_ring_read;

    // Count, for each channel and each residual slot, the places that hold its symbol
    logic [2:0] train_outstanding;
    logic [2:0] data_outstanding;
    logic       open_accepted;

    assign train_outstanding = train_waiting_0 + train_flight_0;
    assign data_outstanding = data_waiting_0 + data_flight_0;
    assign open_accepted = open && (open_mode == 2'd1);

    logic [15:0] train_live;
    logic [3:0]  data_live;
    logic [3:0]  train_ring_live;
    logic [3:0]  data_ring_live;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            train_live[i] = {1'b0, train_read + 4'(15 - i)} >= 5'd16 - train_count;
        end
        for (int i = 0; i < 4; i++) begin
            data_live[i] = {1'b0, data_read + 2'(3 - i)} >= 3'd4 - data_count;
            train_ring_live[i] = {1'b0, train_ring_read + 2'(3 - i)} >= 3'd4 - train_outstanding;
            data_ring_live[i] = {1'b0, data_ring_read + 2'(3 - i)} >= 3'd4 - data_outstanding;
        end
    end

    logic [15:0][30:0] channel_hits;
    logic [15:0][30:0] channel_seen;
    logic [15:0]       channel_shared;
    logic [3:0][10:0]  slot_hits;
    logic [3:0][10:0]  slot_seen;
    logic [3:0]        slot_shared;

    for (genvar c = 0; c < 16; c++) begin : g_channel
        for (genvar i = 0; i < 16; i++) begin : g_train_entry
            assign channel_hits[c][i] = train_live[i] && train_slots[i] == 4'(c);
        end
        for (genvar i = 0; i < 4; i++) begin : g_data_entry
            assign channel_hits[c][16 + i] = data_live[i] && data_slots[i][3:0] == 4'(c);
            assign channel_hits[c][20 + i] = train_ring_live[i] && train_ring[i][3:0] == 4'(c);
            assign channel_hits[c][24 + i] = data_ring_live[i] && data_ring[i][3:0] == 4'(c);
        end
        assign channel_hits[c][28] = open_accepted && open_channel == 4'(c);
        assign channel_hits[c][29] = (enqueue_train || enqueue_data) && enqueue_channel == 4'(c);
        assign channel_hits[c][30] = (start_train || start_data) && pass_channel == 4'(c);

        // Count holders with a running OR, not a population count: the solvers stall on sums of many bits
        assign channel_seen[c][0] = channel_hits[c][0];
        for (genvar i = 1; i < 31; i++) begin : g_seen
            assign channel_seen[c][i] = channel_seen[c][i - 1] || channel_hits[c][i];
        end
        assign channel_shared[c] = |(channel_hits[c][30:1] & channel_seen[c][29:0]);
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
        for (genvar i = 0; i < 4; i++) begin : g_data_entry
            assign slot_hits[s][i] = data_live[i] && data_slots[i][5:4] == 2'(s);
            assign slot_hits[s][4 + i] = data_ring_live[i] && data_ring[i][5:4] == 2'(s);
        end
        assign slot_hits[s][8] = open_accepted && open_type == 2'd3 && open_slot == 2'(s);
        assign slot_hits[s][9] = enqueue_data && enqueue_slot == 2'(s);
        assign slot_hits[s][10] = start_data && pass_slot == 2'(s);

        assign slot_seen[s][0] = slot_hits[s][0];
        for (genvar i = 1; i < 11; i++) begin : g_seen
            assign slot_seen[s][i] = slot_seen[s][i - 1] || slot_hits[s][i];
        end
        assign slot_shared[s] = |(slot_hits[s][10:1] & slot_seen[s][9:0]);
    end

    // Strengthen the induction
    always_comb begin
        if (rst_n && sample) begin
            // lane counts and the queue's busy flags
            assert (4'(train_waiting_0) + 4'(start_train) == 4'(train_busy && !train_seen_0));
            assert (4'(train_waiting_1) + 4'(start_train) == 4'(train_busy && !train_seen_1));
            assert (4'(data_waiting_0) + 4'(start_data) == 4'(data_busy && !data_seen_0));
            assert (4'(data_waiting_1) + 4'(start_data) == 4'(data_busy && !data_seen_1));
            assert (train_flight_0 <= 3'd2 && train_flight_1 <= 3'd2);
            assert (data_flight_0 <= 3'd4 && data_flight_1 <= 3'd4);
            assert (4'(data_waiting_0) + 4'(data_flight_0) <= 4'd4);
            assert (train_waiting_0 + train_flight_0 == train_waiting_1 + train_flight_1);
            assert (data_waiting_0 + data_flight_0 == data_waiting_1 + data_flight_1);
            assert (train_ring_write - train_ring_read == train_outstanding[1:0]);
            assert (data_ring_write - data_ring_read == data_outstanding[1:0]);
            assert (!(start_train && start_data));

            // FIFO fill
            assert (train_count <= 5'd16);
            assert (data_count <= 3'd4);
            assert (train_write - train_read == train_count[3:0]);
            assert (data_write - data_read == data_count[1:0]);

            // one holder for each pending symbol, and one for each held slot
            for (int c = 0; c < 16; c++) begin
                assert (2'(channel_seen[c][30]) + 2'(abandon_valid && abandon_channel == 4'(c))
                        == 2'(pending[c]) + 2'(accept_valid && start_channel == 4'(c)));
                assert (!channel_shared[c]);
            end
            for (int s = 0; s < 4; s++) begin
                assert (slot_seen[s][10] == slot_busy[s]);
                assert (!slot_shared[s]);
            end

            // accepted symbols and their kind entries
            assert (!open || (open_next >= 6'd1 && open_next <= 6'd51));
            assert (!open_accepted || open_type != 2'd0);
            assert (!accept_valid || (open_accepted && start_channel == open_channel && accept_kind == open_type
                                      && open_next == 6'd1));
            assert (!(enqueue_train && enqueue_data));
            assert (!accept_valid || !pending[start_channel]);
            for (int c = 0; c < 16; c++) begin
                assert (!entry_write[c] || (open_accepted && open_channel == 4'(c) && open_next <= 6'd2
                                            && entry_kind_value == open_type)
                                        || (abandon_valid && abandon_channel == 4'(c)));
            end
            assert (!open_accepted || accept_valid || entry_write[open_channel]
                    || entry_kind[open_channel] == open_type);
            assert (!enqueue_train || entry_kind[enqueue_channel] == 2'd1 || entry_kind[enqueue_channel] == 2'd2);
            assert (!enqueue_data || !entry_write[enqueue_channel]);
            for (int i = 0; i < 16; i++) begin
                assert (!train_live[i]
                        || entry_kind[train_slots[i]] == 2'd1 || entry_kind[train_slots[i]] == 2'd2);
            end
            assert (!start_train || pass_kind == 2'd1 || pass_kind == 2'd2);
            for (int i = 0; i < 4; i++) begin
                assert (!train_ring_live[i]
                        || train_ring[i][5:4] == 2'd1 || train_ring[i][5:4] == 2'd2);
            end
        end
    end

`endif

    // Check the queue's own assertion: a training pass retires with kind 1 or 2. The front end cannot read the
    // queue's own assertion, so the proof script connects these two wires to the queue's retire signals.
    logic [1:0] retire_kind;
    logic       retire;

    always_comb begin
        if (rst_n && sample) begin
            assert (!retire || retire_kind == 2'd1 || retire_kind == 2'd2);
        end
    end

    // Reach a retiring LTF1 pass
    always_comb begin
        if (rst_n && sample) begin
            cover (retire && retire_kind == 2'd1);
        end
    end

endmodule
