// AHB-Lite registers and clock crossings

module irc_ahb_regs #(
    parameter int CHANNELS = 16
) (
    input  logic                hclk,
    input  logic                hresetn,
    input  logic                hresetn_sync,
    input  logic                hsel,
    input  logic [11:0]         haddr,
    input  logic [1:0]          htrans,
    input  logic                hwrite,
    input  logic [2:0]          hsize,
    input  logic [31:0]         hwdata,
    input  logic                hready,
    output logic [31:0]         hrdata,
    output logic                hreadyout,
    output logic                hresp,

    input  logic                clk,
    input  logic                rst_n_sync,
    output logic                cfg_valid,
    output logic                cfg_enable,
    output logic [7:0]          cfg_threshold,
    output logic [2:0]          cfg_forget,
    output logic [3:0]          cfg_llr_shift,
    input  logic [CHANNELS-1:0] stat_collision,
    input  logic [CHANNELS-1:0] stat_trained,
    input  logic [31:0]         stat_symbols,
    input  logic [31:0]         stat_collisions,
    input  logic [31:0]         stat_drops,
    input  logic [31:0]         stat_errors,
    input  logic [31:0]         stat_discards,

    input  logic                scan_en
);

    localparam logic [31:0] ID_VALUE = 32'h4A49_5243;

    // Register word offsets
    localparam logic [3:0] INDEX_ID = 4'd0;
    localparam logic [3:0] INDEX_CTRL = 4'd1;
    localparam logic [3:0] INDEX_THRESHOLD = 4'd2;
    localparam logic [3:0] INDEX_FORGET = 4'd3;
    localparam logic [3:0] INDEX_LLR_SHIFT = 4'd4;
    localparam logic [3:0] INDEX_STATUS = 4'd5;
    localparam logic [3:0] INDEX_COLLISION = 4'd6;
    localparam logic [3:0] INDEX_TRAINED = 4'd7;
    localparam logic [3:0] INDEX_SYMBOLS = 4'd8;
    localparam logic [3:0] INDEX_COLLISIONS = 4'd9;
    localparam logic [3:0] INDEX_DROPS = 4'd10;
    localparam logic [3:0] INDEX_ERRORS = 4'd11;
    localparam logic [3:0] INDEX_DISCARDS = 4'd12;
    localparam logic [3:0] INDEX_NONE = 4'd15;

    // Configuration reset values
    localparam logic [7:0] THRESHOLD_RESET = 8'h60;
    localparam logic [2:0] FORGET_RESET = 3'd3;
    localparam logic [3:0] LLR_SHIFT_RESET = 4'd6;

    // Start-up waits. After its own reset a side must neither load nor
    // capture while the other side may still act on the handshake state
    // from before the reset. The hclk side can take 5 hclk cycles (11 clk
    // cycles) to answer a request that a clk reset withdrew, so the clk side
    // waits 15 cycles. The clk side settles within 5 clk cycles, which the
    // 4-cycle hclk reset and 3-cycle wait cover. Both counts rely on the
    // minimum reset lengths and the 112 MHz and 50 MHz clocks.
    localparam logic [1:0] HCLK_WAIT = 2'd3;
    localparam logic [3:0] CLK_WAIT = 4'd15;

    // Address phase
    logic        transfer;
    logic        word_write;
    logic        listed;
    logic        write_ctrl;
    logic        write_threshold;
    logic        write_forget;
    logic        write_llr_shift;
    logic [3:0]  read_index;

    // Register file
    logic        ctrl_clk;
    logic        threshold_clk;
    logic        forget_clk;
    logic        llr_shift_clk;
    logic        reg_enable;
    logic [7:0]  reg_threshold;
    logic [2:0]  reg_forget;
    logic [3:0]  reg_llr_shift;

    // Start-up
    logic [1:0]  hclk_wait;
    logic        hclk_ready;
    logic [3:0]  clk_wait;
    logic        clk_ready;

    // Configuration crossing
    logic        cfg_req;
    logic        cfg_load;
    logic        cfg_ack_seen;
    logic        cfg_hold_clk;
    logic        cfg_hold_enable;
    logic [7:0]  cfg_hold_threshold;
    logic [2:0]  cfg_hold_forget;
    logic [3:0]  cfg_hold_llr_shift;
    logic        cfg_ack;
    logic        cfg_armed;
    logic        cfg_capture;
    logic        cfg_req_seen;
    logic        cfg_copy_clk;

    // Status crossing
    logic                stat_req;
    logic                stat_load;
    logic                stat_ack_seen;
    logic                stat_hold_clk;
    logic                stat_hold_valid;
    logic [CHANNELS-1:0] stat_hold_collision;
    logic [CHANNELS-1:0] stat_hold_trained;
    logic [31:0]         stat_hold_symbols;
    logic [31:0]         stat_hold_collisions;
    logic [31:0]         stat_hold_drops;
    logic [31:0]         stat_hold_errors;
    logic [31:0]         stat_hold_discards;
    logic                stat_ack;
    logic                stat_armed;
    logic                stat_capture;
    logic                stat_req_seen;
    logic                snapshot_clk;
    logic                snap_valid;
    logic [CHANNELS-1:0] snap_collision;
    logic [CHANNELS-1:0] snap_trained;
    logic [31:0]         snap_symbols;
    logic [31:0]         snap_collisions;
    logic [31:0]         snap_drops;
    logic [31:0]         snap_errors;
    logic [31:0]         snap_discards;

    // Answer every transfer at once with OKAY
    assign hreadyout = 1'b1;
    assign hresp = 1'b0;

    // Decode the address phase
    assign transfer = hsel & hready & htrans[1];
    assign word_write = transfer & hwrite & (hsize == 3'b010);
    assign listed = (haddr[11:6] == 6'd0) & (haddr[5:2] <= INDEX_DISCARDS);

    // Register the address phase. The address phase and the register file
    // leave reset with hresetn itself, whose release AHB-Lite makes
    // synchronous to hclk, so that a transfer in the first cycle after it is
    // taken. Only the crossings wait for hresetn_sync.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_ctrl <= 1'b0;
            write_threshold <= 1'b0;
            write_forget <= 1'b0;
            write_llr_shift <= 1'b0;
            read_index <= INDEX_NONE;
        end else begin
            write_ctrl <= word_write & (haddr[11:2] == {6'd0, INDEX_CTRL});
            write_threshold <= word_write & (haddr[11:2] == {6'd0, INDEX_THRESHOLD});
            write_forget <= word_write & (haddr[11:2] == {6'd0, INDEX_FORGET});
            write_llr_shift <= word_write & (haddr[11:2] == {6'd0, INDEX_LLR_SHIFT});
            read_index <= (transfer & ~hwrite & listed) ? haddr[5:2] : INDEX_NONE;
        end
    end

    // Write the registers in the data phase
    irc_clock_gate u_gate_ctrl (
        .clk     (hclk),
        .enable  (write_ctrl),
        .scan_en (scan_en),
        .gclk    (ctrl_clk)
    );

    irc_clock_gate u_gate_threshold (
        .clk     (hclk),
        .enable  (write_threshold),
        .scan_en (scan_en),
        .gclk    (threshold_clk)
    );

    irc_clock_gate u_gate_forget (
        .clk     (hclk),
        .enable  (write_forget),
        .scan_en (scan_en),
        .gclk    (forget_clk)
    );

    irc_clock_gate u_gate_llr_shift (
        .clk     (hclk),
        .enable  (write_llr_shift),
        .scan_en (scan_en),
        .gclk    (llr_shift_clk)
    );

    always_ff @(posedge ctrl_clk or negedge hresetn) begin
        if (!hresetn) begin
            reg_enable <= 1'b0;
        end else begin
            reg_enable <= hwdata[0];
        end
    end

    always_ff @(posedge threshold_clk or negedge hresetn) begin
        if (!hresetn) begin
            reg_threshold <= THRESHOLD_RESET;
        end else begin
            reg_threshold <= hwdata[7:0];
        end
    end

    always_ff @(posedge forget_clk or negedge hresetn) begin
        if (!hresetn) begin
            reg_forget <= FORGET_RESET;
        end else begin
            reg_forget <= hwdata[2:0];
        end
    end

    always_ff @(posedge llr_shift_clk or negedge hresetn) begin
        if (!hresetn) begin
            reg_llr_shift <= LLR_SHIFT_RESET;
        end else begin
            reg_llr_shift <= hwdata[3:0];
        end
    end

    // Read in the data phase
    always_comb begin
        case (read_index)
            INDEX_ID: hrdata = ID_VALUE;
            INDEX_CTRL: hrdata = {31'd0, reg_enable};
            INDEX_THRESHOLD: hrdata = {24'd0, reg_threshold};
            INDEX_FORGET: hrdata = {29'd0, reg_forget};
            INDEX_LLR_SHIFT: hrdata = {28'd0, reg_llr_shift};
            INDEX_STATUS: hrdata = {30'd0, snap_errors != 32'd0, snap_valid};
            INDEX_COLLISION: hrdata = 32'(snap_collision);
            INDEX_TRAINED: hrdata = 32'(snap_trained);
            INDEX_SYMBOLS: hrdata = snap_symbols;
            INDEX_COLLISIONS: hrdata = snap_collisions;
            INDEX_DROPS: hrdata = snap_drops;
            INDEX_ERRORS: hrdata = snap_errors;
            INDEX_DISCARDS: hrdata = snap_discards;
            default: hrdata = 32'd0;
        endcase
    end

    // Count hclk cycles after reset
    always_ff @(posedge hclk or negedge hresetn_sync) begin
        if (!hresetn_sync) begin
            hclk_wait <= 2'd0;
        end else if (!hclk_ready) begin
            hclk_wait <= hclk_wait + 2'd1;
        end
    end

    assign hclk_ready = (hclk_wait == HCLK_WAIT);

    // Count clk cycles after reset
    always_ff @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            clk_wait <= 4'd0;
        end else if (!clk_ready) begin
            clk_wait <= clk_wait + 4'd1;
        end
    end

    assign clk_ready = (clk_wait == CLK_WAIT);

    // Configuration crossing, hclk to clk. Both crossings are two-phase
    // toggle handshakes that run all the time. A holding register loads only
    // while the synchronised acknowledge equals its request, and it has no
    // reset, so a reset on either side never changes it under a capture.
    //
    // A reset of the capturing side clears its acknowledge but not the far
    // request, so the hold stops loading at the reset and may still look
    // requested when the wait ends. Such a request is acknowledged without a
    // copy, and copies start with the next one, whose hold was loaded after
    // the reset. The handshake itself keeps its timing.
    irc_sync u_sync_cfg_ack (
        .clk (hclk),
        .d   (cfg_ack),
        .q   (cfg_ack_seen)
    );

    // Load when the last copy has been taken
    always_ff @(posedge hclk or negedge hresetn_sync) begin
        if (!hresetn_sync) begin
            cfg_req <= 1'b0;
            cfg_load <= 1'b0;
        end else begin
            cfg_req <= cfg_req ^ cfg_load;
            cfg_load <= hclk_ready & ~cfg_load & (cfg_ack_seen == cfg_req);
        end
    end

    irc_clock_gate u_gate_cfg_hold (
        .clk     (hclk),
        .enable  (cfg_load),
        .scan_en (scan_en),
        .gclk    (cfg_hold_clk)
    );

    always_ff @(posedge cfg_hold_clk) begin
        cfg_hold_enable <= reg_enable;
        cfg_hold_threshold <= reg_threshold;
        cfg_hold_forget <= reg_forget;
        cfg_hold_llr_shift <= reg_llr_shift;
    end

    irc_sync u_sync_cfg_req (
        .clk (clk),
        .d   (cfg_req),
        .q   (cfg_req_seen)
    );

    // Capture when a new request is seen
    always_ff @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            cfg_ack <= 1'b0;
            cfg_capture <= 1'b0;
            cfg_armed <= 1'b0;
        end else begin
            cfg_ack <= cfg_ack ^ cfg_capture;
            cfg_capture <= clk_ready & ~cfg_capture & (cfg_req_seen != cfg_ack);
            cfg_armed <= cfg_armed | cfg_capture | (clk_ready & (cfg_req_seen == cfg_ack));
        end
    end

    irc_clock_gate u_gate_cfg_copy (
        .clk     (clk),
        .enable  (cfg_capture & cfg_armed),
        .scan_en (scan_en),
        .gclk    (cfg_copy_clk)
    );

    always_ff @(posedge cfg_copy_clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            cfg_valid <= 1'b0;
            cfg_enable <= 1'b0;
            cfg_threshold <= THRESHOLD_RESET;
            cfg_forget <= FORGET_RESET;
            cfg_llr_shift <= LLR_SHIFT_RESET;
        end else begin
            cfg_valid <= 1'b1;
            cfg_enable <= cfg_hold_enable;
            cfg_threshold <= cfg_hold_threshold;
            cfg_forget <= cfg_hold_forget;
            cfg_llr_shift <= cfg_hold_llr_shift;
        end
    end

    // Status crossing, clk to hclk
    irc_sync u_sync_stat_ack (
        .clk (clk),
        .d   (stat_ack),
        .q   (stat_ack_seen)
    );

    // Load when the last snapshot has been taken
    always_ff @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            stat_req <= 1'b0;
            stat_load <= 1'b0;
        end else begin
            stat_req <= stat_req ^ stat_load;
            stat_load <= clk_ready & ~stat_load & (stat_ack_seen == stat_req);
        end
    end

    irc_clock_gate u_gate_stat_hold (
        .clk     (clk),
        .enable  (stat_load),
        .scan_en (scan_en),
        .gclk    (stat_hold_clk)
    );

    always_ff @(posedge stat_hold_clk) begin
        stat_hold_valid <= cfg_valid;
        stat_hold_collision <= stat_collision;
        stat_hold_trained <= stat_trained;
        stat_hold_symbols <= stat_symbols;
        stat_hold_collisions <= stat_collisions;
        stat_hold_drops <= stat_drops;
        stat_hold_errors <= stat_errors;
        stat_hold_discards <= stat_discards;
    end

    irc_sync u_sync_stat_req (
        .clk (hclk),
        .d   (stat_req),
        .q   (stat_req_seen)
    );

    // Capture when a new request is seen
    always_ff @(posedge hclk or negedge hresetn_sync) begin
        if (!hresetn_sync) begin
            stat_ack <= 1'b0;
            stat_capture <= 1'b0;
            stat_armed <= 1'b0;
        end else begin
            stat_ack <= stat_ack ^ stat_capture;
            stat_capture <= hclk_ready & ~stat_capture & (stat_req_seen != stat_ack);
            stat_armed <= stat_armed | stat_capture | (hclk_ready & (stat_req_seen == stat_ack));
        end
    end

    irc_clock_gate u_gate_snapshot (
        .clk     (hclk),
        .enable  (stat_capture & stat_armed),
        .scan_en (scan_en),
        .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge hresetn_sync) begin
        if (!hresetn_sync) begin
            snap_valid <= 1'b0;
            snap_collision <= '0;
            snap_trained <= '0;
            snap_symbols <= 32'd0;
            snap_collisions <= 32'd0;
            snap_drops <= 32'd0;
            snap_errors <= 32'd0;
            snap_discards <= 32'd0;
        end else begin
            snap_valid <= stat_hold_valid;
            snap_collision <= stat_hold_collision;
            snap_trained <= stat_hold_trained;
            snap_symbols <= stat_hold_symbols;
            snap_collisions <= stat_hold_collisions;
            snap_drops <= stat_hold_drops;
            snap_errors <= stat_hold_errors;
            snap_discards <= stat_hold_discards;
        end
    end

endmodule
