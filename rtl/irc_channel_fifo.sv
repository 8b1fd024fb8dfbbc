// Channel number FIFO

module irc_channel_fifo (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       write,
    input  logic       push,
    input  logic [3:0] write_channel,
    input  logic       pop,
    output logic       empty,
    output logic [3:0] head
);

    logic [15:0][3:0] slots;
    logic [3:0]       write_pointer;
    logic [3:0]       read_pointer;
    logic [4:0]       count;
    logic             slot_clk;

    // Gate the storage by the offered write; push only moves the pointer, so a bypassed entry is written and left behind.
    irc_clock_gate u_gate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slots[write_pointer] <= write_channel;
    end

    // Move the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + 5'(push) - 5'(pop);
        end
    end

    assign empty = (count == 5'd0);
    assign head = slots[read_pointer];

endmodule
