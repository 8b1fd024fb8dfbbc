// Pass completion tracker

module irc_pass_tracker (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       start,
    input  logic [3:0] start_channel,
    input  logic [1:0] start_label,
    input  logic       done_0,
    input  logic       done_1,
    output logic       retire,
    output logic [3:0] retire_channel,
    output logic [1:0] retire_label
);

    // Passes started and not yet done in both lanes, each with the kind of a training pass or the slot of a data pass
    logic [3:0][5:0]   ring;
    logic [1:0]        write_pointer;
    logic [1:0]        read_pointer_0;
    logic [1:0]        read_pointer_1;
    logic signed [2:0] lead;
    logic              ring_clk;

    irc_clock_gate u_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        ring[write_pointer] <= {start_label, start_channel};
    end

    // Retire a pass when the lane that lags reports it
    logic [1:0] retire_index;

    always_comb begin
        retire = 1'b0;
        retire_index = read_pointer_0;
        if (done_0 && done_1) begin
            retire = 1'b1;
            retire_index = (lead >= 0) ? read_pointer_1 : read_pointer_0;
        end else if (done_0) begin
            retire = (lead < 0);
            retire_index = read_pointer_0;
        end else if (done_1) begin
            retire = (lead > 0);
            retire_index = read_pointer_1;
        end
    end

    assign retire_channel = ring[retire_index][3:0];
    assign retire_label = ring[retire_index][5:4];

    // Follow each lane
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer_0 <= 2'd0;
            read_pointer_1 <= 2'd0;
            lead <= 3'sd0;
        end else begin
            if (start) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (done_0) begin
                read_pointer_0 <= read_pointer_0 + 2'd1;
            end
            if (done_1) begin
                read_pointer_1 <= read_pointer_1 + 2'd1;
            end
            if (done_0 && !done_1) begin
                lead <= lead + 3'sd1;
            end else if (done_1 && !done_0) begin
                lead <= lead - 3'sd1;
            end
        end
    end

endmodule
