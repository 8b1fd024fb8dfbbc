// SRAM wrapper read-back check

`timescale 1ns/1ps

module irc_sram_tb;

    localparam realtime PERIOD = 8.928;
    localparam int WORDS = 1024;
    localparam int TRIALS = 3000;

    logic clk = 1'b0;
    int   errors = 0;
    int   cycle = 0;

    // Dual-port wrapper
    logic        dp_wr_en = 1'b0;
    logic [9:0]  dp_wr_addr = '0;
    logic [31:0] dp_wr_data = '0;
    logic        dp_rd_en = 1'b0;
    logic [9:0]  dp_rd_addr = '0;
    logic [31:0] dp_rd_data;

    // Single-port wrapper
    logic        sp_en = 1'b0;
    logic        sp_write = 1'b0;
    logic [9:0]  sp_addr = '0;
    logic [63:0] sp_wr_data = '0;
    logic [63:0] sp_rd_data;

    // Reference contents and the reads in flight
    logic [31:0] dp_model [WORDS];
    logic [63:0] sp_model [WORDS];
    bit          dp_known [WORDS];
    bit          sp_known [WORDS];
    bit          dp_issued [3];
    logic [31:0] dp_expect [3];
    bit          sp_issued [3];
    logic [63:0] sp_expect [3];
    logic [31:0] dp_last = '0;
    logic [63:0] sp_last = '0;
    bit          dp_any = 1'b0;
    bit          sp_any = 1'b0;
    int          dp_reads = 0;
    int          sp_reads = 0;

    always #(PERIOD / 2) clk = ~clk;

    irc_sram_dp u_dp (
        .clk     (clk),
        .scan_en (1'b0),
        .wr_en   (dp_wr_en),
        .wr_addr (dp_wr_addr),
        .wr_data (dp_wr_data),
        .rd_en   (dp_rd_en),
        .rd_addr (dp_rd_addr),
        .rd_data (dp_rd_data)
    );

    irc_sram_sp u_sp (
        .clk     (clk),
        .scan_en (1'b0),
        .en      (sp_en),
        .write   (sp_write),
        .addr    (sp_addr),
        .wr_data (sp_wr_data),
        .rd_data (sp_rd_data)
    );

    // Check read data two cycles after each read, and that it holds between reads
    always @(negedge clk) begin
        if (dp_issued[2]) begin
            dp_last = dp_expect[2];
            dp_any = 1'b1;
            dp_reads++;
        end
        if (dp_any && dp_rd_data !== dp_last) begin
            $display("ERROR cycle %0d: dual-port rd_data %h, expected %h", cycle, dp_rd_data, dp_last);
            errors++;
        end
        if (sp_issued[2]) begin
            sp_last = sp_expect[2];
            sp_any = 1'b1;
            sp_reads++;
        end
        if (sp_any && sp_rd_data !== sp_last) begin
            $display("ERROR cycle %0d: single-port rd_data %h, expected %h", cycle, sp_rd_data, sp_last);
            errors++;
        end
    end

    // Age the reads in flight by one cycle
    task automatic shift_reads();
        dp_issued[2] = dp_issued[1];
        dp_expect[2] = dp_expect[1];
        dp_issued[1] = dp_issued[0];
        dp_expect[1] = dp_expect[0];
        dp_issued[0] = 1'b0;
        sp_issued[2] = sp_issued[1];
        sp_expect[2] = sp_expect[1];
        sp_issued[1] = sp_issued[0];
        sp_expect[1] = sp_expect[0];
        sp_issued[0] = 1'b0;
    endtask

    // Drive one cycle of random traffic on both wrappers
    task automatic drive_cycle(input int read_percent);
        logic [9:0] address;

        @(posedge clk);
        #1;
        cycle++;
        shift_reads();

        // Write and read the dual-port at different addresses
        dp_wr_en = ($urandom_range(99) < 50);
        dp_wr_addr = 10'($urandom_range(WORDS - 1));
        dp_wr_data = $urandom;
        address = 10'($urandom_range(WORDS - 1));
        dp_rd_en = ($urandom_range(99) < read_percent) && dp_known[address] && (address != dp_wr_addr || !dp_wr_en);
        dp_rd_addr = address;
        if (dp_rd_en) begin
            dp_issued[0] = 1'b1;
            dp_expect[0] = dp_model[address];
        end
        if (dp_wr_en) begin
            dp_model[dp_wr_addr] = dp_wr_data;
            dp_known[dp_wr_addr] = 1'b1;
        end

        // Write or read the single-port
        address = 10'($urandom_range(WORDS - 1));
        sp_en = ($urandom_range(99) < 80);
        sp_write = !sp_known[address] || ($urandom_range(99) >= read_percent);
        sp_addr = address;
        sp_wr_data = {$urandom, $urandom};
        if (sp_en && sp_write) begin
            sp_model[address] = sp_wr_data;
            sp_known[address] = 1'b1;
        end else if (sp_en) begin
            sp_issued[0] = 1'b1;
            sp_expect[0] = sp_model[address];
        end
    endtask

    initial begin
        #(PERIOD * 200000);
        $display("ERROR: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        $display("irc_sram_tb: %0d cycles of random traffic", TRIALS);
        for (int i = 0; i < TRIALS; i++) begin
            drive_cycle(i < TRIALS / 3 ? 10 : 60);
        end

        // Leave both idle and see the last read data hold
        for (int i = 0; i < 4; i++) begin
            @(posedge clk);
            #1;
            cycle++;
            shift_reads();
            dp_wr_en = 1'b0;
            dp_rd_en = 1'b0;
            sp_en = 1'b0;
        end
        @(posedge clk);

        $display("dual-port reads checked: %0d", dp_reads);
        $display("single-port reads checked: %0d", sp_reads);
        if (errors == 0 && dp_reads > 500 && sp_reads > 500) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
