// Channel number FIFO

module irc_channel_fifo #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic             push,
    input  logic [WIDTH-1:0] write_value,
    input  logic             pop,
    output logic             empty,
    output logic [WIDTH-1:0] head
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic [DEPTH-1:0][WIDTH-1:0] slots;
    logic [POINTER_WIDTH-1:0]    write_pointer;
    logic [POINTER_WIDTH-1:0]    read_pointer;
    logic [COUNT_WIDTH-1:0]      count;
    logic                        slot_clk;

    // Gate the storage by the offered write; push only moves the pointer, so a bypassed entry is written and left behind.
    irc_clock_gate u_gate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slots[write_pointer] <= write_value;
    end

    // Move the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + POINTER_WIDTH'(1);
            end
            if (pop) begin
                read_pointer <= read_pointer + POINTER_WIDTH'(1);
            end
            count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
        end
    end

    assign empty = (count == '0);
    assign head = slots[read_pointer];

    // Check that no entry is pushed into a full FIFO
    assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> count < COUNT_WIDTH'(DEPTH))
        else $error("push into a full FIFO of %0d entries", DEPTH);

endmodule
