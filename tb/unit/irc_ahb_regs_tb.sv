// AHB-Lite register and clock crossing testbench

`timescale 1ns/1ps

module irc_ahb_regs_tb;

    localparam realtime HCLK_PERIOD = 20.0;
    localparam realtime CLK_PERIOD = 8.928;
    localparam realtime BOUND = 16 * HCLK_PERIOD + 8 * CLK_PERIOD;
    localparam int AGE_LIMIT = 44;
    localparam int RESET_TRIALS = 120;
    localparam int TARGETED_TRIALS = 2000;

    // Register offsets
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
    localparam logic [11:0] ADDR_FORGET = 12'h00C;
    localparam logic [11:0] ADDR_LLR_SHIFT = 12'h010;
    localparam logic [11:0] ADDR_STATUS = 12'h014;
    localparam logic [11:0] ADDR_COLLISION = 12'h018;
    localparam logic [11:0] ADDR_TRAINED = 12'h01C;
    localparam logic [11:0] ADDR_SYMBOLS = 12'h020;
    localparam logic [11:0] ADDR_COLLISIONS = 12'h024;
    localparam logic [11:0] ADDR_DROPS = 12'h028;
    localparam logic [11:0] ADDR_ERRORS = 12'h02C;
    localparam logic [11:0] ADDR_DISCARDS = 12'h030;

    // Reset values
    localparam logic        ENABLE_RESET = 1'b0;
    localparam logic [7:0]  THRESHOLD_RESET = 8'h60;
    localparam logic [2:0]  FORGET_RESET = 3'd3;
    localparam logic [3:0]  LLR_SHIFT_RESET = 4'd6;

    typedef struct packed {
        logic       enable;
        logic [7:0] threshold;
        logic [2:0] forget;
        logic [3:0] llr_shift;
    } config_t;

    localparam config_t CONFIG_RESET = '{ENABLE_RESET, THRESHOLD_RESET, FORGET_RESET, LLR_SHIFT_RESET};

    // Clocks and resets
    logic hclk = 1'b0;
    logic clk = 1'b0;
    logic hresetn = 1'b1;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic hresetn_sync;
    logic rst_n_sync;

    // AHB-Lite
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic        hready = 1'b1;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    // clk domain
    logic        cfg_valid;
    logic        cfg_enable;
    logic [7:0]  cfg_threshold;
    logic [2:0]  cfg_forget;
    logic [3:0]  cfg_llr_shift;
    logic [31:0] epoch = '0;
    bit          epoch_running = 1'b1;
    bit          errors_zero = 1'b0;
    logic [15:0] stat_collision;
    logic [15:0] stat_trained;
    logic [31:0] stat_symbols;
    logic [31:0] stat_collisions;
    logic [31:0] stat_drops;
    logic [31:0] stat_errors;
    logic [31:0] stat_discards;

    // Bench state
    int       errors = 0;
    bit       monitors_on = 1'b0;
    config_t  model = CONFIG_RESET;
    config_t  history [$];
    bit       read_phase = 1'b0;
    logic [31:0] epoch_at_read = '0;
    bit       clk_reset_expected = 1'b1;
    realtime  worst_write_latency = 0;
    realtime  worst_clk_reset_latency = 0;
    realtime  worst_hclk_reset_latency = 0;
    int       worst_age = 0;
    int       age_reads = 0;
    int       captures = 0;
    int       snapshots = 0;

    always #(HCLK_PERIOD / 2) hclk = ~hclk;

    initial begin
        #3.17;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    irc_reset_sync u_hclk_reset (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (1'b0),
        .rst_n_out (hresetn_sync)
    );

    irc_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_sync)
    );

    irc_ahb_regs dut (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hresetn_sync    (hresetn_sync),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable),
        .cfg_threshold   (cfg_threshold),
        .cfg_forget      (cfg_forget),
        .cfg_llr_shift   (cfg_llr_shift),
        .stat_collision  (stat_collision),
        .stat_trained    (stat_trained),
        .stat_symbols    (stat_symbols),
        .stat_collisions (stat_collisions),
        .stat_drops      (stat_drops),
        .stat_errors     (stat_errors),
        .stat_discards   (stat_discards),
        .scan_en         (1'b0)
    );

    // Derive every status field from one epoch, so a read tells its age
    always @(posedge clk) begin
        if (epoch_running) begin
            epoch <= epoch + 32'd1;
        end
    end

    assign stat_symbols = epoch;
    assign stat_collisions = epoch ^ 32'h5A5A_5A5A;
    assign stat_drops = ~epoch;
    assign stat_errors = errors_zero ? 32'd0 : epoch + 32'h1000_0000;
    assign stat_discards = {epoch[15:0], epoch[31:16]};
    assign stat_collision = epoch[15:0] ^ 16'hC3C3;
    assign stat_trained = ~epoch[15:0];

    function automatic logic [31:0] decode_epoch(input logic [11:0] address, input logic [31:0] value);
        case (address)
            ADDR_SYMBOLS: return value;
            ADDR_COLLISIONS: return value ^ 32'h5A5A_5A5A;
            ADDR_DROPS: return ~value;
            ADDR_ERRORS: return value - 32'h1000_0000;
            ADDR_DISCARDS: return {value[15:0], value[31:16]};
            ADDR_COLLISION: return {16'd0, value[15:0] ^ 16'hC3C3};
            ADDR_TRAINED: return {16'd0, ~value[15:0]};
            default: return 32'd0;
        endcase
    endfunction

    // Fail on any error response, wait state or stray read data
    always @(negedge hclk) begin
        if (monitors_on && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
            $display("ERROR %0t: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
            errors++;
        end
        if (monitors_on && !read_phase && hrdata !== 32'd0) begin
            $display("ERROR %0t: hrdata %h outside a read data phase", $realtime, hrdata);
            errors++;
        end
    end

    // Check hrdata drops at once when hresetn is asserted
    always @(negedge hresetn) begin
        #0.01;
        if (hrdata !== 32'd0 || hreadyout !== 1'b1 || hresp !== 1'b0) begin
            $display("ERROR %0t: in hclk reset hrdata %h hreadyout %b hresp %b", $realtime, hrdata, hreadyout, hresp);
            errors++;
        end
    end

    // Check cfg_valid falls only under the clk reset
    always @(negedge cfg_valid) begin
        if (!clk_reset_expected) begin
            $display("ERROR %0t: cfg_valid fell without a clk reset", $realtime);
            errors++;
        end
    end

    // Check every configuration copy is one that the registers held
    function automatic bit ever_held(input config_t value);
        foreach (history[i]) begin
            if (history[i] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    config_t seen = '0;
    always @(posedge clk) begin
        #0.1;
        if (cfg_valid && {cfg_enable, cfg_threshold, cfg_forget, cfg_llr_shift} != seen) begin
            seen = {cfg_enable, cfg_threshold, cfg_forget, cfg_llr_shift};
            if (!ever_held(seen)) begin
                $display("ERROR %0t: clk domain shows %p, never held by the registers", $realtime, seen);
                errors++;
            end
        end
    end

    // Check no capture edge meets a change of the held data. The held data
    // must be stable for a full period of the capturing clock before the
    // edge, which the maximum-delay constraint on these paths allows for.
    realtime cfg_load_time = -1000.0;
    realtime cfg_capture_time = -1000.0;
    realtime stat_load_time = -1000.0;
    realtime stat_capture_time = -1000.0;
    realtime cfg_closest = 1000.0;
    realtime stat_closest = 1000.0;

    always @(posedge dut.cfg_hold_clk) begin
        cfg_load_time = $realtime;
        if (monitors_on && cfg_load_time - cfg_capture_time < 0.5) begin
            $display("ERROR %0t: configuration hold loaded %0.3f ns after a capture", $realtime, cfg_load_time - cfg_capture_time);
            errors++;
        end
    end

    always @(posedge dut.cfg_copy_clk) begin
        cfg_capture_time = $realtime;
        captures++;
        if (monitors_on && cfg_capture_time - cfg_load_time < cfg_closest) begin
            cfg_closest = cfg_capture_time - cfg_load_time;
        end
        if (monitors_on && cfg_capture_time - cfg_load_time < CLK_PERIOD) begin
            $display("ERROR %0t: configuration captured %0.3f ns after its hold changed", $realtime, cfg_capture_time - cfg_load_time);
            errors++;
        end
    end

    always @(posedge dut.stat_hold_clk) begin
        stat_load_time = $realtime;
        if (monitors_on && stat_load_time - stat_capture_time < 0.5) begin
            $display("ERROR %0t: status hold loaded %0.3f ns after a capture", $realtime, stat_load_time - stat_capture_time);
            errors++;
        end
    end

    always @(posedge dut.snapshot_clk) begin
        stat_capture_time = $realtime;
        snapshots++;
        if (monitors_on && stat_capture_time - stat_load_time < stat_closest) begin
            stat_closest = stat_capture_time - stat_load_time;
        end
        if (monitors_on && stat_capture_time - stat_load_time < HCLK_PERIOD) begin
            $display("ERROR %0t: status captured %0.3f ns after its hold changed", $realtime, stat_capture_time - stat_load_time);
            errors++;
        end
    end

    // Count a failed check
    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR %0t: %s", $realtime, message);
            errors++;
        end
    endtask

    // Record a new register state
    task automatic set_model(input config_t value);
        model = value;
        history.push_back(value);
    endtask

    // Apply a word write to the model
    task automatic model_write(input logic [11:0] address, input logic [31:0] data);
        config_t next;

        next = model;
        case (address)
            ADDR_CTRL: next.enable = data[0];
            ADDR_THRESHOLD: next.threshold = data[7:0];
            ADDR_FORGET: next.forget = data[2:0];
            ADDR_LLR_SHIFT: next.llr_shift = data[3:0];
            default: ;
        endcase
        set_model(next);
    endtask

    // Drive an idle bus
    task automatic bus_idle();
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        hready = 1'b1;
    endtask

    // Run one transfer with the given controls, then leave the bus idle
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, input logic [1:0] trans, input bit select,
                            input bit ready, output logic [31:0] read_data);
        @(posedge hclk);
        #1;
        hsel = select;
        haddr = address;
        htrans = trans;
        hwrite = write;
        hsize = size;
        hready = ready;
        @(posedge hclk);
        #1;
        bus_idle();
        hwdata = write ? data : $urandom;
        read_phase = !write && select && ready && trans[1];
        @(negedge hclk);
        read_data = hrdata;
        epoch_at_read = epoch;
        @(posedge hclk);
        #0.5;
        read_phase = 1'b0;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;

        transfer(1'b1, address, data, 3'b010, 2'b10, 1'b1, 1'b1, unused);
        model_write(address, data);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        transfer(1'b0, address, 32'd0, 3'b010, 2'b10, 1'b1, 1'b1, data);
    endtask

    // Expected value of a register that does not depend on the epoch
    function automatic logic [31:0] expected_config(input logic [11:0] address);
        case (address)
            ADDR_ID: return 32'h4A49_5243;
            ADDR_CTRL: return {31'd0, model.enable};
            ADDR_THRESHOLD: return {24'd0, model.threshold};
            ADDR_FORGET: return {29'd0, model.forget};
            ADDR_LLR_SHIFT: return {28'd0, model.llr_shift};
            default: return 32'd0;
        endcase
    endfunction

    // Read a register and compare it with the model
    task automatic read_check(input logic [11:0] address);
        logic [31:0] value;
        logic [31:0] origin;
        logic [31:0] now;
        int          age;

        ahb_read(address, value);
        now = epoch_at_read;
        if (address == ADDR_ERRORS && errors_zero) begin
            check(value == 32'd0, $sformatf("ERRORS = %h, expected 0", value));
        end else if (address inside {ADDR_COLLISION, ADDR_TRAINED, ADDR_SYMBOLS, ADDR_COLLISIONS,
                                     ADDR_DROPS, ADDR_ERRORS, ADDR_DISCARDS}) begin
            origin = decode_epoch(address, value);
            if (address inside {ADDR_COLLISION, ADDR_TRAINED}) begin
                age = int'(16'(now[15:0] - origin[15:0]));
            end else begin
                age = int'(now - origin);
            end
            if (address == ADDR_COLLISION || address == ADDR_TRAINED) begin
                check(value[31:16] == 16'd0, $sformatf("read %h: upper half %h", address, value));
            end
            if (epoch_running) begin
                check(age >= 0 && age <= AGE_LIMIT, $sformatf("read %h: snapshot %0d cycles old", address, age));
                age_reads++;
                if (age > worst_age) begin
                    worst_age = age;
                end
            end else begin
                check(age == 0, $sformatf("read %h = %h, frozen epoch %h", address, value, now));
            end
        end else if (address == ADDR_STATUS) begin
            check(value[31:2] == 30'd0, $sformatf("STATUS %h has upper bits", value));
            check(value[0] == 1'b1, $sformatf("STATUS %h without the configuration bit", value));
            if (!epoch_running) begin
                check(value[1] == (stat_errors != 32'd0), $sformatf("STATUS %h, ERRORS %h", value, stat_errors));
            end
        end else begin
            check(value == expected_config(address), $sformatf("read %h = %h, expected %h", address, value, expected_config(address)));
        end
    endtask

    // Wait until the clk domain shows the model, within the bound from start
    task automatic wait_landed(input realtime start, output realtime latency);
        config_t shown;

        forever begin
            @(posedge clk);
            #0.1;
            shown = {cfg_enable, cfg_threshold, cfg_forget, cfg_llr_shift};
            if (cfg_valid && shown == model) begin
                break;
            end
            if ($realtime - start > BOUND + CLK_PERIOD) begin
                break;
            end
        end
        latency = $realtime - 0.1 - start;
        check(latency <= BOUND, $sformatf("configuration %p landed %0.1f ns after its change, bound %0.1f ns", model, latency, BOUND));
    endtask

    // Write one register and time the copy into the clk domain
    task automatic write_and_time(input logic [11:0] address, input logic [31:0] data);
        realtime written;
        realtime latency;

        ahb_write(address, data);
        written = $realtime - 0.5;
        wait_landed(written, latency);
        if (latency > worst_write_latency) begin
            worst_write_latency = latency;
        end
    endtask

    // Hold the epoch at a value
    task automatic freeze_epoch(input logic [31:0] value);
        @(negedge clk);
        epoch_running = 1'b0;
        epoch = value;
    endtask

    // Let the snapshot catch up
    task automatic settle();
        #(BOUND + 2 * HCLK_PERIOD);
    endtask

    logic [11:0] all_addresses [13] = '{ADDR_ID, ADDR_CTRL, ADDR_THRESHOLD, ADDR_FORGET, ADDR_LLR_SHIFT,
                                        ADDR_STATUS, ADDR_COLLISION, ADDR_TRAINED, ADDR_SYMBOLS,
                                        ADDR_COLLISIONS, ADDR_DROPS, ADDR_ERRORS, ADDR_DISCARDS};

    // Check the reset synchroniser bypass
    task automatic test_reset_bypass();
        $display("[%0t] reset synchroniser bypass", $realtime);
        test_mode = 1'b1;
        #0.1;
        check(rst_n_sync == rst_n, "test_mode: rst_n_sync does not follow rst_n");
        rst_n = 1'b1;
        #0.1;
        check(rst_n_sync == 1'b1, "test_mode: rst_n_sync stays low");
        rst_n = 1'b0;
        #0.1;
        check(rst_n_sync == 1'b0, "test_mode: rst_n_sync stays high");
        test_mode = 1'b0;
        #0.1;
    endtask

    // Bring both domains out of reset and check the first copy
    task automatic test_power_up();
        realtime released;
        realtime latency;
        logic [31:0] unused;

        $display("[%0t] power-up", $realtime);
        set_model(CONFIG_RESET);

        // Try a write while hresetn is asserted
        transfer(1'b1, ADDR_CTRL, 32'd1, 3'b010, 2'b10, 1'b1, 1'b1, unused);
        check(cfg_valid == 1'b0, "cfg_valid set in reset");
        #(5 * HCLK_PERIOD);

        // Release both resets
        @(negedge clk);
        rst_n = 1'b1;
        released = $realtime;
        clk_reset_expected = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;
        @(posedge hclk);
        wait_landed(released, latency);
        $display("[%0t] first copy landed %0.1f ns after reset", $realtime, latency);
        check(dut.reg_enable == 1'b0, "write taken during reset");
    endtask

    // Read every register and check the reset values
    task automatic test_reset_values();
        $display("[%0t] reset values", $realtime);
        freeze_epoch(32'h1234_5678);
        settle();
        foreach (all_addresses[i]) begin
            read_check(all_addresses[i]);
        end
    endtask

    // Write every RW register and follow each into the clk domain
    task automatic test_write_read();
        logic [31:0] value;

        $display("[%0t] write and read back", $realtime);
        for (int round = 0; round < 40; round++) begin
            value = $urandom;
            case (round % 4)
                0: write_and_time(ADDR_CTRL, value);
                1: write_and_time(ADDR_THRESHOLD, value);
                2: write_and_time(ADDR_FORGET, value);
                default: write_and_time(ADDR_LLR_SHIFT, value);
            endcase
            read_check(ADDR_CTRL);
            read_check(ADDR_THRESHOLD);
            read_check(ADDR_FORGET);
            read_check(ADDR_LLR_SHIFT);
        end

        // Check all bits of each register
        write_and_time(ADDR_CTRL, 32'hFFFF_FFFF);
        write_and_time(ADDR_THRESHOLD, 32'hFFFF_FFFF);
        write_and_time(ADDR_FORGET, 32'hFFFF_FFFF);
        write_and_time(ADDR_LLR_SHIFT, 32'hFFFF_FFFF);
        foreach (all_addresses[i]) begin
            read_check(all_addresses[i]);
        end
        write_and_time(ADDR_CTRL, 32'hFFFF_FFFE);
        write_and_time(ADDR_THRESHOLD, 32'hFFFF_FF00);
        write_and_time(ADDR_FORGET, 32'hFFFF_FFF8);
        write_and_time(ADDR_LLR_SHIFT, 32'hFFFF_FFF0);
        foreach (all_addresses[i]) begin
            read_check(all_addresses[i]);
        end
        $display("[%0t] worst write-to-clk latency %0.1f ns (bound %0.1f ns)", $realtime, worst_write_latency, BOUND);
    endtask

    // Run transfers back to back, so each address phase overlaps the last data phase
    task automatic run_pipeline(input int count, input bit write [16], input logic [11:0] address [16],
                                input logic [31:0] data [16]);
        @(posedge hclk);
        #1;
        for (int k = 0; k <= count; k++) begin
            if (k > 0) begin
                hwdata = write[k - 1] ? data[k - 1] : $urandom;
                read_phase = !write[k - 1];
            end
            if (k < count) begin
                hsel = 1'b1;
                haddr = address[k];
                htrans = (k == 0) ? 2'b10 : 2'b11;
                hwrite = write[k];
                hsize = 3'b010;
            end else begin
                bus_idle();
            end
            @(negedge hclk);
            if (k > 0 && !write[k - 1]) begin
                check(hrdata == expected_config(address[k - 1]),
                      $sformatf("back-to-back read %h = %h, expected %h", address[k - 1], hrdata, expected_config(address[k - 1])));
            end
            @(posedge hclk);
            if (k > 0 && write[k - 1]) begin
                model_write(address[k - 1], data[k - 1]);
            end
            #0.5;
            read_phase = 1'b0;
            #0.5;
        end
    endtask

    // Mix writes and reads of the RW registers back to back
    task automatic test_back_to_back();
        logic [11:0] registers [4] = '{ADDR_CTRL, ADDR_THRESHOLD, ADDR_FORGET, ADDR_LLR_SHIFT};
        bit          write [16];
        logic [11:0] address [16];
        logic [31:0] data [16];

        $display("[%0t] back-to-back transfers", $realtime);
        for (int round = 0; round < 20; round++) begin
            for (int k = 0; k < 16; k++) begin
                write[k] = (k % 2 == 0) ? 1'b1 : $urandom_range(1) == 0;
                address[k] = (k % 2 == 1) ? address[k - 1] : registers[$urandom_range(3)];
                data[k] = $urandom;
            end
            run_pipeline(16, write, address, data);
            settle();
            foreach (all_addresses[i]) begin
                read_check(all_addresses[i]);
            end
        end
    endtask

    // Check transfers that must not write
    task automatic test_ignored_writes();
        logic [31:0] unused;
        logic [11:0] address;

        $display("[%0t] ignored writes and unlisted addresses", $realtime);
        write_and_time(ADDR_CTRL, 32'd1);
        write_and_time(ADDR_THRESHOLD, 32'h5A);
        write_and_time(ADDR_FORGET, 32'd5);
        write_and_time(ADDR_LLR_SHIFT, 32'd9);
        foreach (all_addresses[i]) begin
            if (i >= 1 && i <= 4) begin
                // Byte, halfword and doubleword sizes
                transfer(1'b1, all_addresses[i], 32'h0, 3'b000, 2'b10, 1'b1, 1'b1, unused);
                transfer(1'b1, all_addresses[i], 32'h0, 3'b001, 2'b10, 1'b1, 1'b1, unused);
                transfer(1'b1, all_addresses[i], 32'h0, 3'b011, 2'b10, 1'b1, 1'b1, unused);

                // IDLE and BUSY, no select, another subordinate's wait state
                transfer(1'b1, all_addresses[i], 32'h0, 3'b010, 2'b00, 1'b1, 1'b1, unused);
                transfer(1'b1, all_addresses[i], 32'h0, 3'b010, 2'b01, 1'b1, 1'b1, unused);
                transfer(1'b1, all_addresses[i], 32'h0, 3'b010, 2'b10, 1'b0, 1'b1, unused);
                transfer(1'b1, all_addresses[i], 32'h0, 3'b010, 2'b10, 1'b1, 1'b0, unused);
            end else begin
                // Read-only registers
                transfer(1'b1, all_addresses[i], 32'hFFFF_FFFF, 3'b010, 2'b10, 1'b1, 1'b1, unused);
            end
        end

        // Unlisted addresses read 0 and ignore writes
        for (int i = 0; i < 40; i++) begin
            address = 12'($urandom_range(13, 1023) << 2);
            if (i < 3) begin
                address = (i == 0) ? 12'h034 : (i == 1) ? 12'h040 : 12'hFFC;
            end
            transfer(1'b1, address, 32'hFFFF_FFFF, 3'b010, 2'b10, 1'b1, 1'b1, unused);
            read_check(address);
        end

        // Reads of other sizes return the whole word
        transfer(1'b0, ADDR_ID, 32'h0, 3'b000, 2'b10, 1'b1, 1'b1, unused);
        check(unused == 32'h4A49_5243, $sformatf("byte read of ID = %h", unused));
        transfer(1'b0, ADDR_THRESHOLD, 32'h0, 3'b001, 2'b11, 1'b1, 1'b1, unused);
        check(unused == 32'h5A, $sformatf("halfword read of THRESHOLD = %h", unused));
        settle();
        foreach (all_addresses[i]) begin
            read_check(all_addresses[i]);
        end
    endtask

    // Check the snapshot values, frozen and running
    task automatic test_status();
        $display("[%0t] status snapshot", $realtime);
        for (int round = 0; round < 6; round++) begin
            errors_zero = (round % 2 == 0);
            freeze_epoch($urandom);
            settle();
            foreach (all_addresses[i]) begin
                read_check(all_addresses[i]);
            end
        end
        errors_zero = 1'b0;
        epoch_running = 1'b1;
        for (int round = 0; round < 200; round++) begin
            read_check(all_addresses[5 + $urandom_range(7)]);
        end
        $display("[%0t] worst snapshot age %0d clk cycles over %0d reads (limit %0d)", $realtime, worst_age, age_reads, AGE_LIMIT);
    endtask

    // Check STATUS shows the configuration bit cleared by a clk reset, then set again
    task automatic test_status_after_clk_reset();
        logic [31:0] value;
        realtime     released;
        bit          seen_clear;

        $display("[%0t] STATUS across a clk reset", $realtime);
        for (int round = 0; round < 8; round++) begin
            #($urandom_range(100000) / 1000.0);
            clk_reset_expected = 1'b1;
            rst_n = 1'b0;
            #(CLK_PERIOD * (4.0 + $urandom_range(20000) / 1000.0));
            rst_n = 1'b1;
            released = $realtime;
            #0.01;
            clk_reset_expected = 1'b0;
            seen_clear = 1'b0;
            while ($realtime - released < 2 * BOUND) begin
                ahb_read(ADDR_STATUS, value);
                if (!value[0]) begin
                    seen_clear = 1'b1;
                end
            end
            check(seen_clear, "STATUS never showed the configuration bit clear after a clk reset");
            ahb_read(ADDR_STATUS, value);
            check(value[0], "STATUS configuration bit not set again after a clk reset");
        end
    endtask

    // Reset the clk domain alone at a random point of the handshakes
    task automatic trial_clk_reset(input bit with_writes);
        realtime offset;
        realtime length;
        realtime released;
        realtime latency;
        realtime start;

        offset = $urandom_range(300000) / 1000.0;
        length = CLK_PERIOD * (4.0 + $urandom_range(8000) / 1000.0);
        #(offset);
        clk_reset_expected = 1'b1;
        rst_n = 1'b0;
        #0.01;
        check(cfg_valid == 1'b0, "cfg_valid high in clk reset");
        check({cfg_enable, cfg_threshold, cfg_forget, cfg_llr_shift} == CONFIG_RESET, "clk configuration not at reset values");
        fork
            begin
                #(length - 0.01);
                rst_n = 1'b1;
                released = $realtime;
            end
            begin
                if (with_writes) begin
                    ahb_write(ADDR_THRESHOLD, $urandom);
                    ahb_write(ADDR_LLR_SHIFT, $urandom);
                end
            end
        join
        #0.01;
        clk_reset_expected = 1'b0;
        start = released;
        if (start < $realtime - 0.5) begin
            start = $realtime - 0.5;
        end
        wait_landed(start, latency);
        if (latency > worst_clk_reset_latency) begin
            worst_clk_reset_latency = latency;
        end
    endtask

    // Reset the hclk domain alone at a random point of the handshakes
    task automatic trial_hclk_reset(input bit during_read);
        realtime offset;
        realtime length;
        realtime asserted;
        realtime released;
        realtime latency;
        logic [31:0] value;

        offset = $urandom_range(300000) / 1000.0;
        length = HCLK_PERIOD * (4.0 + $urandom_range(8000) / 1000.0);
        if (during_read) begin
            // Assert the reset inside a read data phase
            @(posedge hclk);
            #1;
            hsel = 1'b1;
            haddr = ADDR_THRESHOLD;
            htrans = 2'b10;
            hwrite = 1'b0;
            @(posedge hclk);
            #1;
            bus_idle();
            read_phase = 1'b1;
            #($urandom_range(17000) / 1000.0);
            hresetn = 1'b0;
            read_phase = 1'b0;
        end else begin
            #(offset);
            hresetn = 1'b0;
        end
        asserted = $realtime;
        set_model(CONFIG_RESET);
        #0.01;
        check(dut.reg_threshold == THRESHOLD_RESET, "registers not reset");

        // Offer a write while in reset
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        haddr = ADDR_CTRL;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(posedge hclk);
        #1;
        bus_idle();
        hwdata = 32'd1;
        #(asserted + length - $realtime);
        hresetn = 1'b1;
        released = $realtime;

        // Read CTRL back after the release
        @(posedge hclk);
        ahb_read(ADDR_CTRL, value);
        check(value == 32'd0, $sformatf("CTRL = %h after hclk reset", value));
        wait_landed(released, latency);
        if (latency > worst_hclk_reset_latency) begin
            worst_hclk_reset_latency = latency;
        end
        read_check(ADDR_THRESHOLD);
        read_check(ADDR_FORGET);
        read_check(ADDR_LLR_SHIFT);

        // Leave values that the next reset must clear
        ahb_write(ADDR_CTRL, 32'd1);
        ahb_write(ADDR_THRESHOLD, $urandom);
        ahb_write(ADDR_FORGET, $urandom);
        ahb_write(ADDR_LLR_SHIFT, $urandom);
    endtask

    // Reset one domain just after a handshake edge, with the shortest resets
    task automatic trial_targeted(input bit clk_side);
        realtime latency;
        realtime released;
        int      which;

        which = $urandom_range(1);
        if (clk_side) begin
            if (which == 0) begin
                @(dut.stat_req);
            end else begin
                @(dut.cfg_ack);
            end
            #($urandom_range(30000) / 1000.0);
            clk_reset_expected = 1'b1;
            rst_n = 1'b0;
            #(CLK_PERIOD * (4.0 + $urandom_range(1500) / 1000.0));
            rst_n = 1'b1;
            released = $realtime;
            #0.01;
            clk_reset_expected = 1'b0;
        end else begin
            if (which == 0) begin
                @(dut.cfg_req);
            end else begin
                @(dut.stat_ack);
            end
            #($urandom_range(30000) / 1000.0);
            hresetn = 1'b0;
            set_model(CONFIG_RESET);
            #(HCLK_PERIOD * (4.0 + $urandom_range(1500) / 1000.0));
            hresetn = 1'b1;
            released = $realtime;
        end
        wait_landed(released, latency);
        @(posedge hclk);
        if (!clk_side) begin
            ahb_write(ADDR_THRESHOLD, $urandom);
        end
        #($urandom_range(200000) / 1000.0);
    endtask

    // Reset both domains with overlapping random windows
    task automatic trial_both_reset();
        realtime latency;
        realtime released;

        #($urandom_range(300000) / 1000.0);
        clk_reset_expected = 1'b1;
        fork
            begin
                #($urandom_range(40000) / 1000.0);
                rst_n = 1'b0;
                #(CLK_PERIOD * (4.0 + $urandom_range(8000) / 1000.0));
                rst_n = 1'b1;
            end
            begin
                #($urandom_range(40000) / 1000.0);
                hresetn = 1'b0;
                set_model(CONFIG_RESET);
                #(HCLK_PERIOD * (4.0 + $urandom_range(8000) / 1000.0));
                hresetn = 1'b1;
            end
        join
        released = $realtime;
        #0.01;
        clk_reset_expected = 1'b0;
        @(posedge hclk);
        wait_landed(released, latency);
        ahb_write(ADDR_CTRL, 32'd1);
        ahb_write(ADDR_FORGET, $urandom);
    endtask

    // Take a write and a read in the first two address phases after hresetn
    task automatic test_first_phase_after_hresetn();
        $display("[%0t] first address phases after hresetn", $realtime);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        set_model(CONFIG_RESET);
        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;

        // write CTRL at the first edge after the release, read ID at the second
        hsel = 1'b1;
        haddr = ADDR_CTRL;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(posedge hclk);
        #1;
        hwdata = 32'd1;
        haddr = ADDR_ID;
        hwrite = 1'b0;
        @(posedge hclk);
        #1;
        bus_idle();
        read_phase = 1'b1;
        @(negedge hclk);
        check(hrdata == 32'h4A49_5243, $sformatf("ID = %h in the second address phase after hresetn", hrdata));
        @(posedge hclk);
        #0.5;
        read_phase = 1'b0;
        model_write(ADDR_CTRL, 32'd1);
        read_check(ADDR_CTRL);
        read_check(ADDR_ID);
    endtask

    // Write one register with its address phase at the given hclk edge from now
    task automatic write_at_edge(input int edge_count, input logic [11:0] address, input logic [31:0] data);
        repeat (edge_count - 1) @(posedge hclk);
        #1;
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(posedge hclk);
        #1;
        bus_idle();
        hwdata = data;
        @(posedge hclk);
        model_write(address, data);
        #1;
    endtask

    // Write ENABLE 0 during or just after a long rst_n: the first copy must hold it
    task automatic test_long_clk_reset_write();
        int lengths [4] = '{4, 12, 20, 39};

        $display("[%0t] ENABLE 0 written around a long rst_n", $realtime);
        for (int trial = 0; trial < 16; trial++) begin
            ahb_write(ADDR_CTRL, 32'd1);
            settle();
            #($urandom_range(20000) / 1000.0);
            @(negedge clk);
            clk_reset_expected = 1'b1;
            rst_n = 1'b0;
            if (trial % 4 == 3) begin
                fork
                    write_at_edge(1 + lengths[trial / 4] / 6, ADDR_CTRL, 32'd0);
                join_none
            end
            repeat (lengths[trial / 4]) @(negedge clk);
            rst_n = 1'b1;
            #0.01;
            clk_reset_expected = 1'b0;
            if (trial % 4 != 3) begin
                write_at_edge(1 + trial % 4, ADDR_CTRL, 32'd0);
            end
            wait (cfg_valid === 1'b1);
            check({cfg_enable, cfg_threshold, cfg_forget, cfg_llr_shift} == model,
                  $sformatf("first copy after %0d clk cycles of rst_n shows ENABLE %b, written 0 %s", lengths[trial / 4],
                            cfg_enable, trial % 4 == 3 ? "during it" : $sformatf("at hclk edge %0d after it", 1 + trial % 4)));
            #(BOUND);
        end
    endtask

    // Read DISCARDS in every hclk cycle after a long hresetn: every renewed value must be fresh
    task automatic test_long_hclk_reset_reads();
        logic [31:0] value;
        int          age;
        int          first_age;
        int          first_read;

        $display("[%0t] snapshot reads after a long hresetn", $realtime);
        epoch_running = 1'b1;
        for (int length = 4; length <= 36; length += 8) begin
            settle();
            @(posedge hclk);
            #1;
            hresetn = 1'b0;
            set_model(CONFIG_RESET);
            repeat (length) @(posedge hclk);
            #1;
            hresetn = 1'b1;

            // address phases from the third edge after the release
            @(posedge hclk);
            @(posedge hclk);
            #1;
            hsel = 1'b1;
            haddr = ADDR_DISCARDS;
            htrans = 2'b10;
            hwrite = 1'b0;
            first_age = -1;
            for (int cycle = 0; cycle < 40; cycle++) begin
                @(posedge hclk);
                #1;
                read_phase = 1'b1;
                @(negedge hclk);
                value = hrdata;
                if (value != 32'd0) begin
                    age = int'(epoch - decode_epoch(ADDR_DISCARDS, value));
                    if (first_age < 0) begin
                        first_age = age;
                        first_read = cycle + 3;
                    end
                    check(age >= 0 && age <= AGE_LIMIT,
                          $sformatf("DISCARDS read %0d hclk cycles after %0d hclk cycles of hresetn is %0d clk cycles old",
                                    cycle + 3, length, age));
                end
            end
            @(posedge hclk);
            #1;
            bus_idle();
            @(posedge hclk);
            #0.5;
            read_phase = 1'b0;
            $display("[%0t] after %0d hclk cycles of hresetn the first renewed DISCARDS, read in cycle %0d, is %0d clk cycles old",
                     $realtime, length, first_read, first_age);
            check(first_age >= 0, "DISCARDS never renewed after hresetn");
        end
    endtask

    // Run the reset trials and recheck the registers and snapshot
    task automatic test_resets();
        $display("[%0t] clk reset alone, %0d trials", $realtime, RESET_TRIALS);
        epoch_running = 1'b1;
        ahb_write(ADDR_CTRL, 32'd1);
        ahb_write(ADDR_THRESHOLD, 32'hA7);
        for (int i = 0; i < RESET_TRIALS; i++) begin
            trial_clk_reset(i % 3 == 0);
            if (i % 10 == 0) begin
                settle();
                foreach (all_addresses[j]) begin
                    read_check(all_addresses[j]);
                end
            end
        end
        $display("[%0t] worst copy after clk reset %0.1f ns (bound %0.1f ns)", $realtime, worst_clk_reset_latency, BOUND);

        $display("[%0t] hclk reset alone, %0d trials", $realtime, RESET_TRIALS);
        for (int i = 0; i < RESET_TRIALS; i++) begin
            trial_hclk_reset(i % 4 == 0);
            if (i % 10 == 0) begin
                settle();
                foreach (all_addresses[j]) begin
                    read_check(all_addresses[j]);
                end
            end
        end
        $display("[%0t] worst copy after hclk reset %0.1f ns (bound %0.1f ns)", $realtime, worst_hclk_reset_latency, BOUND);

        $display("[%0t] resets just after a handshake edge, %0d trials", $realtime, TARGETED_TRIALS);
        for (int i = 0; i < TARGETED_TRIALS; i++) begin
            trial_targeted(i % 2 == 0);
        end

        $display("[%0t] both resets, %0d trials", $realtime, RESET_TRIALS / 2);
        for (int i = 0; i < RESET_TRIALS / 2; i++) begin
            trial_both_reset();
        end
        settle();
        foreach (all_addresses[j]) begin
            read_check(all_addresses[j]);
        end
    endtask

    initial begin
        #2_000_000;
        $display("ERROR: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        bus_idle();

        // Let the reset synchronisers release before asserting the resets.
        // Flops behind closed clock gates see an asynchronous reset only on
        // its falling edge in simulation, and the synchronisers may start low.
        #(4 * HCLK_PERIOD);
        hresetn = 1'b0;
        rst_n = 1'b0;
        monitors_on = 1'b1;
        test_reset_bypass();
        test_power_up();
        test_reset_values();
        test_write_read();
        test_back_to_back();
        test_ignored_writes();
        test_status();
        test_status_after_clk_reset();
        test_resets();
        test_first_phase_after_hresetn();
        test_long_clk_reset_write();
        test_long_hclk_reset_reads();

        $display("configuration captures %0d, closest to a hold change %0.2f ns", captures, cfg_closest);
        $display("status captures %0d, closest to a hold change %0.2f ns", snapshots, stat_closest);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
