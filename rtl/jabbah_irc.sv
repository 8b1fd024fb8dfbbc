// jabbah_irc top

// Select the eight-channel configuration with IRC_C8. Each top's name stands in the text in full, because sign-off's
// mutant runs find the top by its name to put the mutated copy in its place.
`ifdef IRC_C8
module jabbah_irc_c8 #(
    parameter int CHANNELS = 8
`else
module jabbah_irc #(
    parameter int CHANNELS = 16
`endif
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    // tones from the FFT engine
    input  logic        tone_valid,
    input  logic [3:0]  tone_channel,
    input  logic [5:0]  tone_pair,
    input  logic [1:0]  tone_type,
    input  logic [79:0] tone_data,

    // LLRs to the decoder
    output logic        llr_valid,
    output logic [3:0]  llr_channel,
    output logic        llr_last,
    output logic [1:0]  llr_scheme,
    output logic [7:0]  llr_symbol,
    output logic [47:0] llr_data,
    input  logic        llr_ready,

    // modulation updates
    input  logic        mod_valid,
    input  logic [3:0]  mod_channel,
    input  logic [1:0]  mod_scheme,

    // AHB-Lite subordinate
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int CHANNEL_BITS = $clog2(CHANNELS);

    // The chains are stitched after placement
    assign scan_out = 8'd0;

    // Resets
    logic rst_n_sync;
    logic hresetn_sync;

    irc_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_sync)
    );

    irc_reset_sync u_hclk_reset (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hresetn_sync)
    );

    // Registers
    logic                cfg_valid;
    logic                cfg_enable;
    logic [7:0]          cfg_threshold;
    logic [2:0]          cfg_forget;
    logic [3:0]          cfg_llr_shift;
    logic [CHANNELS-1:0] flag;
    logic [CHANNELS-1:0] trained;
    logic [31:0]         symbols;
    logic [31:0]         collisions;
    logic [31:0]         drops;
    logic [31:0]         errors;
    logic [31:0]         discards;

    irc_ahb_regs #(
        .CHANNELS (CHANNELS)
    ) u_regs (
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
        .stat_collision  (flag),
        .stat_trained    (trained),
        .stat_symbols    (symbols),
        .stat_collisions (collisions),
        .stat_drops      (drops),
        .stat_errors     (errors),
        .stat_discards   (discards),
        .scan_en         (scan_en)
    );

    // Tone input
    logic                    arr_valid;
    logic [CHANNEL_BITS-1:0] arr_channel;
    logic [5:0]              arr_pair;
    logic [39:0]             arr_tone_0;
    logic [39:0]             arr_tone_1;
    logic [3:0]              arr_pilot_signs_0;
    logic [3:0]              arr_pilot_signs_1;
    logic                    accept_valid;
    logic                    untrain_valid;
    logic [CHANNEL_BITS-1:0] start_channel;
    logic [1:0]              accept_kind;
    logic [1:0]              accept_scheme;
    logic [7:0]              accept_symbol;
    logic [1:0]              accept_slot;
    logic                    abandon_valid;
    logic [CHANNEL_BITS-1:0] abandon_channel;
    logic                    enqueue_train;
    logic                    enqueue_data;
    logic [CHANNEL_BITS-1:0] enqueue_channel;
    logic [1:0]              enqueue_slot;
    logic [CHANNELS-1:0]     pending;
    logic [CHANNELS-1:0]     training;
    logic [CHANNELS-1:0]     ltf1_valid;
    logic                    release_valid;
    logic [1:0]              release_slot;

    irc_tone_in #(
        .CHANNELS (CHANNELS)
    ) u_tone_in (
        .clk               (clk),
        .rst_n             (rst_n_sync),
        .scan_en           (scan_en),
        .tone_valid        (tone_valid),
        .tone_channel      (tone_channel),
        .tone_pair         (tone_pair),
        .tone_type         (tone_type),
        .tone_data         (tone_data),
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
        .arr_valid         (arr_valid),
        .arr_channel       (arr_channel),
        .arr_pair          (arr_pair),
        .arr_tone_0        (arr_tone_0),
        .arr_tone_1        (arr_tone_1),
        .arr_pilot_signs_0 (arr_pilot_signs_0),
        .arr_pilot_signs_1 (arr_pilot_signs_1),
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
        .symbols           (symbols),
        .drops             (drops),
        .errors            (errors),
        .discards          (discards)
    );

    // Lane results
    logic        pil_valid_0;
    logic [24:0] pil_energy_0;
    logic        pil_valid_1;
    logic [24:0] pil_energy_1;
    logic        train_issued_0;
    logic        train_issued_1;
    logic        data_issued_0;
    logic        data_issued_1;
    logic        train_done_0;
    logic        train_done_1;
    logic        data_done_0;
    logic        data_done_1;
    logic [25:0] ltf2_sum_0;
    logic [25:0] ltf2_sum_1;

    // Pass control
    logic                    start_train;
    logic                    start_data;
    logic [CHANNEL_BITS-1:0] pass_channel;
    logic [1:0]              pass_kind;
    logic [1:0]              pass_scheme;
    logic [7:0]              pass_symbol;
    logic                    pass_raw;
    logic [20:0]             pass_beta;
    logic [7:0]              pass_threshold;
    logic [2:0]              pass_forget;
    logic [3:0]              pass_llr_shift;

    // Collision detector
    logic                      ltf2_done;
    logic [CHANNEL_BITS-1:0]   ltf2_channel;
    logic                      decide_valid;
    logic                      decide_flag;
    logic [CHANNELS-1:0][20:0] beta;

    irc_collision #(
        .CHANNELS (CHANNELS)
    ) u_collision (
        .clk              (clk),
        .rst_n            (rst_n_sync),
        .scan_en          (scan_en),
        .start_data       (start_data),
        .pass_channel     (pass_channel),
        .pass_threshold   (pass_threshold),
        .pil_valid_0      (pil_valid_0),
        .pil_energy_0     (pil_energy_0),
        .pil_valid_1      (pil_valid_1),
        .pil_energy_1     (pil_energy_1),
        .train_done_0     (train_done_0),
        .ltf2_sum_0       (ltf2_sum_0),
        .train_done_1     (train_done_1),
        .ltf2_sum_1       (ltf2_sum_1),
        .ltf2_done        (ltf2_done),
        .ltf2_channel     (ltf2_channel),
        .decide_valid     (decide_valid),
        .decide_flag      (decide_flag),
        .flag             (flag),
        .beta             (beta),
        .collisions       (collisions)
    );

    // Pass queue
    irc_pass_queue #(
        .CHANNELS (CHANNELS)
    ) u_queue (
        .clk              (clk),
        .rst_n            (rst_n_sync),
        .scan_en          (scan_en),
        .cfg_threshold    (cfg_threshold),
        .cfg_forget       (cfg_forget),
        .cfg_llr_shift    (cfg_llr_shift),
        .accept_valid     (accept_valid),
        .untrain_valid    (untrain_valid),
        .start_channel    (start_channel),
        .accept_kind      (accept_kind),
        .accept_scheme    (accept_scheme),
        .accept_symbol    (accept_symbol),
        .accept_slot      (accept_slot),
        .abandon_valid    (abandon_valid),
        .abandon_channel  (abandon_channel),
        .enqueue_train    (enqueue_train),
        .enqueue_data     (enqueue_data),
        .enqueue_channel  (enqueue_channel),
        .enqueue_slot     (enqueue_slot),
        .beta             (beta),
        .train_issued_0   (train_issued_0),
        .train_issued_1   (train_issued_1),
        .data_issued_0    (data_issued_0),
        .data_issued_1    (data_issued_1),
        .train_done_0     (train_done_0),
        .train_done_1     (train_done_1),
        .data_done_0      (data_done_0),
        .data_done_1      (data_done_1),
        .start_train      (start_train),
        .start_data       (start_data),
        .pass_channel     (pass_channel),
        .pass_kind        (pass_kind),
        .pass_scheme      (pass_scheme),
        .pass_symbol      (pass_symbol),
        .pass_raw         (pass_raw),
        .pass_beta        (pass_beta),
        .pass_threshold   (pass_threshold),
        .pass_forget      (pass_forget),
        .pass_llr_shift   (pass_llr_shift),
        .pending          (pending),
        .trained          (trained),
        .training         (training),
        .ltf1_valid       (ltf1_valid),
        .ltf2_done        (ltf2_done),
        .ltf2_channel     (ltf2_channel),
        .release_valid    (release_valid),
        .release_slot     (release_slot)
    );

    // Lanes
    logic                    out_valid_0;
    logic [23:0]             out_llr_0;
    logic [CHANNEL_BITS-1:0] out_channel_0;
    logic [1:0]              out_scheme_0;
    logic [7:0]              out_symbol_0;
    logic                    out_last_0;
    logic [5:0]              out_space_0;
    logic                    out_valid_1;
    logic [23:0]             out_llr_1;
    logic [CHANNEL_BITS-1:0] out_channel_1;
    logic [1:0]              out_scheme_1;
    logic [7:0]              out_symbol_1;
    logic                    out_last_1;
    logic [5:0]              out_space_1;

    irc_lane #(
        .LANE     (0),
        .CHANNELS (CHANNELS)
    ) u_lane0 (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .scan_en         (scan_en),
        .arr_valid       (arr_valid),
        .arr_channel     (arr_channel),
        .arr_pair        (arr_pair),
        .arr_tone        (arr_tone_0),
        .arr_pilot_signs (arr_pilot_signs_0),
        .pil_valid       (pil_valid_0),
        .pil_energy      (pil_energy_0),
        .decide_valid    (decide_valid),
        .decide_flag     (decide_flag),
        .start_train     (start_train),
        .start_data      (start_data),
        .pass_channel    (pass_channel),
        .pass_kind       (pass_kind),
        .pass_scheme     (pass_scheme),
        .pass_symbol     (pass_symbol),
        .pass_raw        (pass_raw),
        .pass_beta       (pass_beta),
        .pass_forget     (pass_forget),
        .pass_llr_shift  (pass_llr_shift),
        .train_issued    (train_issued_0),
        .data_issued     (data_issued_0),
        .train_done      (train_done_0),
        .data_done       (data_done_0),
        .ltf2_sum        (ltf2_sum_0),
        .out_valid       (out_valid_0),
        .out_llr         (out_llr_0),
        .out_channel     (out_channel_0),
        .out_scheme      (out_scheme_0),
        .out_symbol      (out_symbol_0),
        .out_last        (out_last_0),
        .out_space       (out_space_0)
    );

    irc_lane #(
        .LANE     (1),
        .CHANNELS (CHANNELS)
    ) u_lane1 (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .scan_en         (scan_en),
        .arr_valid       (arr_valid),
        .arr_channel     (arr_channel),
        .arr_pair        (arr_pair),
        .arr_tone        (arr_tone_1),
        .arr_pilot_signs (arr_pilot_signs_1),
        .pil_valid       (pil_valid_1),
        .pil_energy      (pil_energy_1),
        .decide_valid    (decide_valid),
        .decide_flag     (decide_flag),
        .start_train     (start_train),
        .start_data      (start_data),
        .pass_channel    (pass_channel),
        .pass_kind       (pass_kind),
        .pass_scheme     (pass_scheme),
        .pass_symbol     (pass_symbol),
        .pass_raw        (pass_raw),
        .pass_beta       (pass_beta),
        .pass_forget     (pass_forget),
        .pass_llr_shift  (pass_llr_shift),
        .train_issued    (train_issued_1),
        .data_issued     (data_issued_1),
        .train_done      (train_done_1),
        .data_done       (data_done_1),
        .ltf2_sum        (ltf2_sum_1),
        .out_valid       (out_valid_1),
        .out_llr         (out_llr_1),
        .out_channel     (out_channel_1),
        .out_scheme      (out_scheme_1),
        .out_symbol      (out_symbol_1),
        .out_last        (out_last_1),
        .out_space       (out_space_1)
    );

    // LLR output
    irc_llr_out #(
        .CHANNELS (CHANNELS)
    ) u_llr_out (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .lane_valid_0   (out_valid_0),
        .lane_llr_0     (out_llr_0),
        .lane_channel_0 (out_channel_0),
        .lane_scheme_0  (out_scheme_0),
        .lane_symbol_0  (out_symbol_0),
        .lane_last_0    (out_last_0),
        .lane_space_0   (out_space_0),
        .lane_valid_1   (out_valid_1),
        .lane_llr_1     (out_llr_1),
        .lane_channel_1 (out_channel_1),
        .lane_scheme_1  (out_scheme_1),
        .lane_symbol_1  (out_symbol_1),
        .lane_last_1    (out_last_1),
        .lane_space_1   (out_space_1),
        .llr_valid      (llr_valid),
        .llr_channel    (llr_channel),
        .llr_scheme     (llr_scheme),
        .llr_symbol     (llr_symbol),
        .llr_last       (llr_last),
        .llr_data       (llr_data),
        .llr_ready      (llr_ready)
    );

endmodule
