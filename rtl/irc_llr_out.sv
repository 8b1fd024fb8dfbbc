// LLR output merge

module irc_llr_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        lane_valid_0,
    input  logic [23:0] lane_llr_0,
    input  logic [3:0]  lane_channel_0,
    input  logic [1:0]  lane_scheme_0,
    input  logic [7:0]  lane_symbol_0,
    input  logic        lane_last_0,
    output logic [5:0]  lane_space_0,

    input  logic        lane_valid_1,
    input  logic [23:0] lane_llr_1,
    input  logic [3:0]  lane_channel_1,
    input  logic [1:0]  lane_scheme_1,
    input  logic [7:0]  lane_symbol_1,
    input  logic        lane_last_1,
    output logic [5:0]  lane_space_1,

    output logic        llr_valid,
    output logic [3:0]  llr_channel,
    output logic [1:0]  llr_scheme,
    output logic [7:0]  llr_symbol,
    output logic        llr_last,
    output logic [47:0] llr_data,
    input  logic        llr_ready
);

    // Each lane holds 32 entries in 33 slots. The spare slot keeps the slot
    // under the write pointer free, so it can be clocked on every cycle that
    // it waits for its push, and its clock gate is driven straight from the
    // one-hot write pointer.
    localparam int LANES = 2;
    localparam int DEPTH = 32;
    localparam int SLOTS = DEPTH + 1;
    localparam int WIDTH = 39;
    localparam logic [5:0] EMPTY = 6'(DEPTH);
    localparam logic [5:0] LAST_SLOT = 6'(SLOTS - 1);

    logic [LANES-1:0]       push;
    logic [WIDTH-1:0]       entry_in [LANES];
    logic [WIDTH-1:0]       head [LANES];
    logic [23:0]            head_llr [LANES];
    logic [3:0]             head_channel [LANES];
    logic [1:0]             head_scheme [LANES];
    logic [7:0]             head_symbol [LANES];
    logic                   head_last [LANES];
    logic [5:0]             space [LANES];
    logic [LANES-1:0]       present_if_pop;
    logic [LANES-1:0]       present_if_hold;

    logic [5:0]             read_slot;
    logic [5:0]             read_slot_next;
    logic                   pair_ready;
    logic                   stage_free;
    logic                   pop;
    logic                   output_clk;

    // Gather the lane inputs
    assign push[0] = lane_valid_0;
    assign push[1] = lane_valid_1;
    assign entry_in[0] = {lane_last_0, lane_symbol_0, lane_scheme_0, lane_channel_0, lane_llr_0};
    assign entry_in[1] = {lane_last_1, lane_symbol_1, lane_scheme_1, lane_channel_1, lane_llr_1};

    // Take a beat when both heads are present and the output stage is free
    assign stage_free = ~llr_valid | llr_ready;
    assign pop = pair_ready & stage_free;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [SLOTS-1:0] write_slot;
        logic [SLOTS-1:0] slot_clk;
        logic             pointer_clk;
        logic [WIDTH-1:0] slot [SLOTS];
        logic [5:0]       free;
        logic [5:0]       free_if_pop;
        logic [5:0]       free_if_hold;
        logic [5:0]       free_next;

        // Advance the one-hot write pointer on each push
        irc_clock_gate u_gate_pointer (
            .clk     (clk),
            .enable  (push[lane]),
            .scan_en (scan_en),
            .gclk    (pointer_clk)
        );

        always_ff @(posedge pointer_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_slot <= SLOTS'(1);
            end else begin
                write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
            end
        end

        // Clock only the slot under the write pointer
        for (genvar index = 0; index < SLOTS; index++) begin : g_slot
            irc_clock_gate u_gate_slot (
                .clk     (clk),
                .enable  (write_slot[index]),
                .scan_en (scan_en),
                .gclk    (slot_clk[index])
            );

            logic [WIDTH-1:0] entry;

            always_ff @(posedge slot_clk[index]) begin
                entry <= entry_in[lane];
            end

            assign slot[index] = entry;
        end

        // Read the head slot
        assign head[lane] = slot[read_slot];
        assign head_llr[lane] = head[lane][23:0];
        assign head_channel[lane] = head[lane][27:24];
        assign head_scheme[lane] = head[lane][29:28];
        assign head_symbol[lane] = head[lane][37:30];
        assign head_last[lane] = head[lane][38];

        // Count free entries, choosing by pop last because llr_ready arrives late
        assign free_if_pop = push[lane] ? free : free + 6'd1;
        assign free_if_hold = push[lane] ? free - 6'd1 : free;
        assign free_next = pop ? free_if_pop : free_if_hold;
        assign present_if_pop[lane] = (free_if_pop != EMPTY);
        assign present_if_hold[lane] = (free_if_hold != EMPTY);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                free <= EMPTY;
            end else begin
                free <= free_next;
            end
        end

        assign space[lane] = free;
    end

    assign lane_space_0 = space[0];
    assign lane_space_1 = space[1];

    // Step the shared read pointer on each beat
    assign read_slot_next = (read_slot == LAST_SLOT) ? 6'd0 : read_slot + 6'd1;

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= 6'd0;
        end else if (pop) begin
            read_slot <= read_slot_next;
        end
    end

    // Track whether both heads will be present next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_ready <= 1'b0;
        end else begin
            pair_ready <= pop ? &present_if_pop : &present_if_hold;
        end
    end

    // Hold the output stage until the decoder takes the beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
        end else begin
            llr_valid <= pop | (llr_valid & ~llr_ready);
        end
    end

    // Clock the output stage and read pointer only while a beat waits
    irc_clock_gate u_gate_output (
        .clk     (clk),
        .enable  (pair_ready),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    // The gate already holds pair_ready, so only the free stage is tested here
    always_ff @(posedge output_clk) begin
        if (stage_free) begin
            llr_data <= {head_llr[1], head_llr[0]};
            llr_channel <= head_channel[0];
            llr_scheme <= head_scheme[0];
            llr_symbol <= head_symbol[0];
            llr_last <= head_last[0];
        end
    end

    // Check that both lanes carry the same beat
    assert property (@(posedge clk) disable iff (!rst_n)
        pop |-> (head_channel[0] == head_channel[1])
             && (head_symbol[0] == head_symbol[1])
             && (head_last[0] == head_last[1]))
        else $error("LLR lane heads disagree: channel %0d/%0d symbol %0d/%0d last %0d/%0d",
                    head_channel[0], head_channel[1], head_symbol[0], head_symbol[1],
                    head_last[0], head_last[1]);

endmodule
