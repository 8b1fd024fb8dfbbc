// Pass completion tracker

module irc_pass_tracker #(
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    start,
    input  logic [CHANNEL_BITS-1:0] start_channel,
    input  logic [1:0]              start_label,
    input  logic                    done_0,
    input  logic                    done_1,
    output logic                    retire,
    output logic [CHANNEL_BITS-1:0] retire_channel,
    output logic [1:0]              retire_label
);

    // Passes started and not yet done, each with the kind of a training pass or the slot of a data pass
    logic [3:0][CHANNEL_BITS+1:0] ring;
    logic [1:0]                   write_pointer;
    logic [1:0]                   read_pointer;
    logic                         ring_clk;

    irc_clock_gate u_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        ring[write_pointer] <= {start_label, start_channel};
    end

    // Retire a pass when the lanes report it done
    assign retire = done_0 & done_1;
    assign retire_channel = ring[read_pointer][CHANNEL_BITS-1:0];
    assign retire_label = ring[read_pointer][CHANNEL_BITS+:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            if (start) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (retire) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    // Check that both lanes report every pass done in the same cycle, which the one read pointer relies on
    assert property (@(posedge clk) disable iff (!rst_n) done_0 == done_1)
        else $error("lanes report a pass done in different cycles");

endmodule
