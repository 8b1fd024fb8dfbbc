// LLR output merge

module irc_llr_out #(
    parameter int DEPTH = 28,
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    lane_valid_0,
    input  logic [23:0]             lane_llr_0,
    input  logic [CHANNEL_BITS-1:0] lane_channel_0,
    input  logic [1:0]              lane_scheme_0,
    input  logic [7:0]              lane_symbol_0,
    input  logic                    lane_last_0,
    output logic [5:0]              lane_space_0,

    input  logic                    lane_valid_1,
    input  logic [23:0]             lane_llr_1,
    input  logic [CHANNEL_BITS-1:0] lane_channel_1,
    input  logic [1:0]              lane_scheme_1,
    input  logic [7:0]              lane_symbol_1,
    input  logic                    lane_last_1,
    output logic [5:0]              lane_space_1,

    output logic                    llr_valid,
    output logic [3:0]              llr_channel,
    output logic [1:0]              llr_scheme,
    output logic [7:0]              llr_symbol,
    output logic                    llr_last,
    output logic [47:0]             llr_data,
    input  logic                    llr_ready
);

    // A lane issues a data tone only while its free count covers every tone in flight, about 24 cycles of
    // pipeline. With llr_ready high, 26 entries are the fewest that never hold a tone back at full load, and
    // the default depth keeps two more.
    //
    // Each lane holds DEPTH beats in DEPTH + 1 slots. The spare slot keeps the
    // slot under the write pointer free, so it can be clocked on every cycle
    // that it waits for its push, and its clock gate is driven straight from
    // the one-hot write pointer.
    localparam int LANES = 2;
    localparam int SLOTS = DEPTH + 1;
    localparam int WIDTH = 25;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam int POINTER_WIDTH = $clog2(SLOTS);
    localparam logic [COUNT_WIDTH-1:0] EMPTY = COUNT_WIDTH'(DEPTH);
    localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(SLOTS - 1);

    logic [LANES-1:0]         push;
    logic [WIDTH-1:0]         entry_in [LANES];
    logic [WIDTH-1:0]         head [LANES];
    logic [23:0]              head_llr [LANES];
    logic                     head_last [LANES];
    logic [COUNT_WIDTH-1:0]   space [LANES];
    logic [LANES-1:0]         present_if_pop;
    logic [LANES-1:0]         present_if_hold;

    logic [POINTER_WIDTH-1:0] read_slot;
    logic [POINTER_WIDTH-1:0] read_slot_next;
    logic                     pair_ready;
    logic                     stage_free;
    logic                     pop;
    logic                     output_clk;

    // Gather the lane inputs. Both lanes keep last, so that the merge can check that their symbols end together.
    assign push[0] = lane_valid_0;
    assign push[1] = lane_valid_1;
    assign entry_in[0] = {lane_last_0, lane_llr_0};
    assign entry_in[1] = {lane_last_1, lane_llr_1};

    // Take a beat when both heads are present and the output stage is free
    assign stage_free = ~llr_valid | llr_ready;
    assign pop = pair_ready & stage_free;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [SLOTS-1:0]       write_slot;
        logic [SLOTS-1:0]       slot_clk;
        logic                   pointer_clk;
        logic [WIDTH-1:0]       slot [SLOTS];
        logic [COUNT_WIDTH-1:0] free;
        logic [COUNT_WIDTH-1:0] free_if_pop;
        logic [COUNT_WIDTH-1:0] free_if_hold;
        logic [COUNT_WIDTH-1:0] free_next;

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

        // Read the head slot. read_slot wraps after LAST_SLOT, so this index never passes the last slot.
        assign head[lane] = slot[read_slot];
        assign head_llr[lane] = head[lane][23:0];
        assign head_last[lane] = head[lane][24];

        // Count free entries, choosing by pop last because llr_ready arrives late
        assign free_if_pop = push[lane] ? free : free + COUNT_WIDTH'(1);
        assign free_if_hold = push[lane] ? free - COUNT_WIDTH'(1) : free;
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

    assign lane_space_0 = 6'(space[0]);
    assign lane_space_1 = 6'(space[1]);

    // Keep the channel, scheme and symbol once per symbol, from lane 0
    //
    // Fewer than 48 beats fit in a lane, so at most two symbols have beats waiting, and two records suffice.
    // The record of the coming symbol is clocked on every cycle until its first beat is pushed, so that its
    // gate is driven straight from a flop.
    localparam int RECORD = 10 + CHANNEL_BITS;

    logic [1:0]        record_load;
    logic              record_write;
    logic              record_read;
    logic [RECORD-1:0] record [2];
    logic [13:0]       record_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_load <= 2'b01;
            record_write <= 1'b0;
        end else if (push[0] && lane_last_0) begin
            record_load <= record_write ? 2'b01 : 2'b10;
            record_write <= ~record_write;
        end else if (push[0]) begin
            record_load <= 2'b00;
        end
    end

    for (genvar index = 0; index < 2; index++) begin : g_record
        logic              record_clk;
        logic [RECORD-1:0] value;

        irc_clock_gate u_gate_record (
            .clk     (clk),
            .enable  (record_load[index]),
            .scan_en (scan_en),
            .gclk    (record_clk)
        );

        always_ff @(posedge record_clk) begin
            value <= {lane_symbol_0, lane_scheme_0, lane_channel_0};
        end

        assign record[index] = value;
    end

    // The llr_channel port keeps four bits whatever the channel count
    assign record_out = {record[record_read][CHANNEL_BITS+:10], 4'(record[record_read][CHANNEL_BITS-1:0])};

    // Step the shared read pointer on each beat, and the record at each symbol's last beat
    assign read_slot_next = (read_slot == LAST_SLOT) ? '0 : read_slot + POINTER_WIDTH'(1);

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= '0;
            record_read <= 1'b0;
        end else if (pop) begin
            read_slot <= read_slot_next;
            record_read <= record_read ^ head_last[0];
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

    // Clock the output stage and read pointers only while a beat waits
    irc_clock_gate u_gate_output (
        .clk     (clk),
        .enable  (pair_ready),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    // The gate already holds pair_ready, so only the free stage is tested here. Reset clears the stage, so
    // that no output is unknown before the first beat (interface, Reset).
    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_data <= '0;
            {llr_symbol, llr_scheme, llr_channel} <= '0;
            llr_last <= 1'b0;
        end else if (stage_free) begin
            llr_data <= {head_llr[1], head_llr[0]};
            {llr_symbol, llr_scheme, llr_channel} <= record_out;
            llr_last <= head_last[0];
        end
    end

    // Check that both lanes end their symbols on the same beat
    assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_last[0] == head_last[1])
        else $error("LLR lane heads disagree: last %0d/%0d", head_last[0], head_last[1]);

    // Check that the first beat of a symbol never takes the record of a symbol with beats still waiting
    assert property (@(posedge clk) disable iff (!rst_n)
        push[0] && (record_load != 2'b00) && (record_read == record_write) |-> (space[0] == EMPTY))
        else $error("LLR record of a waiting symbol overwritten");

    // Check that the shared read pointer never passes the last slot
    assert property (@(posedge clk) disable iff (!rst_n) read_slot <= LAST_SLOT)
        else $error("LLR read slot %0d past the last slot", $sampled(read_slot));

endmodule
