// Core of the chip: every unit, the fourteen memory wrappers and the test and reset logic.
// The sequencer drives both lane channels, each carrying the north or south half of the lanes, and
// the lane results run through the hysteresis inverter, creep compensator and output stage.
// Every core-clocked memory port is blocked during reset and for the whole BIST run, and the
// BIST bus reaches each wrapper collar from the one controller.

module bobbinet_core #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        rx_clk,
    input  logic        rx_valid,
    input  logic        rx_sof,
    input  logic [15:0] rx_data,

    output logic        tx_clk,
    output logic        tx_valid,
    output logic        tx_sof,
    output logic [15:0] tx_data,

    input  logic        spi_sclk,
    input  logic        spi_csn,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        sts_irq,
    output logic        sts_ready,

    input  logic        trst_n,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo
);

    localparam int BANKS_PER_LANE = 8 / LANES;

    // Resets and test
    logic mem_block_sync;
    logic core_rst_n_sync;
    logic mem_block;
    logic core_rst_n;
    logic rx_rst_n;
    logic rx_hold;
    logic scan_enable;
    logic cg_override;
    logic [15:0] tx_data_core;

    reset_control u_reset_control (
        .clk        (clk),
        .rst_n      (rst_n),
        .mem_block  (mem_block_sync),
        .core_rst_n (core_rst_n_sync)
    );

    // The stitch script takes the chain heads from the scan_in gates.
    test_control u_test_control (
        .test_mode       (test_mode),
        .rst_n           (rst_n),
        .rx_valid_pin    (rx_valid),
        .rx_data_pin     (rx_data[7:0]),
        .scan_enable     (scan_enable),
        .scan_in         (),
        .core_rst_n_sync (core_rst_n_sync),
        .mem_block_sync  (mem_block_sync),
        .rx_hold         (rx_hold),
        .core_rst_n      (core_rst_n),
        .mem_block       (mem_block),
        .rx_rst_n        (rx_rst_n),
        .tx_data_core    (tx_data_core),
        .tx_data_pin     (tx_data)
    );

    // BIST
    logic        bist_active;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass;
    logic [13:0] bist_fail_status;
    logic        bist_start_toggle;
    logic        bist_start_ack;
    logic        bist_en;
    logic        bist_op_valid;
    logic        bist_op_write;
    logic        bist_op_read;
    logic        bist_op_data;
    logic [8:0]  bist_op_addr;
    logic        bist_swap;
    logic [13:0] bist_select;
    logic        bist_clear;
    logic [13:0] bist_fail;
    logic        block;

    assign block = mem_block | bist_active;

    mbist_controller u_mbist_controller (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .start_toggle  (bist_start_toggle),
        .start_ack     (bist_start_ack),
        .bist_active   (bist_active),
        .busy          (bist_busy),
        .done          (bist_done),
        .pass          (bist_pass),
        .fail          (bist_fail_status),
        .bist_en       (bist_en),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .bist_swap     (bist_swap),
        .bist_select   (bist_select),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail)
    );

    tap_controller u_tap_controller (
        .tck               (tck),
        .trst_n            (trst_n),
        .rst_n             (rst_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .cg_override       (cg_override),
        .bist_start_toggle (bist_start_toggle),
        .bist_start_ack    (bist_start_ack),
        .bist_active       (bist_busy),
        .bist_done         (bist_done),
        .bist_pass         (bist_pass),
        .bist_fail         (bist_fail_status)
    );

    // SPI and registers
    logic                req_toggle;
    logic                req_write;
    logic [15:0]         req_addr;
    logic [15:0]         req_wdata;
    logic                ack_toggle;
    logic [15:0]         ack_rdata;
    logic [4:0]          row_shift;
    logic [4:0]          hyst_shift;
    logic [15:0]         out_offset;
    logic [15:0]         clamp_low;
    logic [15:0]         clamp_high;
    logic [15*15-1:0]    thresholds;
    logic                clear_request;
    logic                clear_request_all;
    logic                core_ready;
    logic                status_ready;
    logic                clear_active;
    logic [8:0]          clear_addr;
    logic                clear_all;
    logic                sweep_active;
    logic                overrun_event;
    logic                link_error_event;
    logic                frame_event;
    logic                clear_done_event;
    logic [LANES-1:0]    coef_acc_valid;
    logic                coef_acc_write;
    logic [13:0]         coef_acc_addr;
    logic [15:0]         coef_acc_wdata;
    logic [LANES-1:0]    coef_acc_done;
    logic [LANES*16-1:0] coef_acc_rdata;
    logic                weight_acc_valid;
    logic                weight_acc_write;
    logic [10:0]         weight_acc_addr;
    logic [15:0]         weight_acc_wdata;
    logic                weight_acc_done;
    logic [15:0]         weight_acc_rdata;
    logic                creep_acc_valid;
    logic                creep_acc_write;
    logic [8:0]          creep_acc_addr;
    logic [15:0]         creep_acc_wdata;
    logic                creep_acc_done;
    logic [15:0]         creep_acc_rdata;

    spi_target u_spi_target (
        .spi_sclk   (spi_sclk),
        .spi_csn    (spi_csn),
        .spi_mosi   (spi_mosi),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .spi_miso   (spi_miso),
        .req_toggle (req_toggle),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .ack_rdata  (ack_rdata)
    );

    register_file #(
        .LANES (LANES)
    ) u_register_file (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .req_toggle       (req_toggle),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .ack_toggle       (ack_toggle),
        .ack_rdata        (ack_rdata),
        .row_shift        (row_shift),
        .hyst_shift       (hyst_shift),
        .out_offset       (out_offset),
        .clamp_low        (clamp_low),
        .clamp_high       (clamp_high),
        .thresholds       (thresholds),
        .clear_request    (clear_request),
        .clear_all        (clear_request_all),
        .ready            (status_ready),
        .clear_active     (clear_active),
        .sweep_active     (sweep_active),
        .bist_active      (bist_active),
        .bist_done        (bist_done),
        .bist_pass        (bist_pass),
        .overrun_event    (overrun_event),
        .link_error_event (link_error_event),
        .frame_event      (frame_event),
        .clear_done_event (clear_done_event),
        .sts_irq          (sts_irq),
        .sts_ready        (sts_ready),
        .coef_acc_valid   (coef_acc_valid),
        .coef_acc_write   (coef_acc_write),
        .coef_acc_addr    (coef_acc_addr),
        .coef_acc_wdata   (coef_acc_wdata),
        .coef_acc_done    (coef_acc_done),
        .coef_acc_rdata   (coef_acc_rdata),
        .weight_acc_valid (weight_acc_valid),
        .weight_acc_write (weight_acc_write),
        .weight_acc_addr  (weight_acc_addr),
        .weight_acc_wdata (weight_acc_wdata),
        .weight_acc_done  (weight_acc_done),
        .weight_acc_rdata (weight_acc_rdata),
        .creep_acc_valid  (creep_acc_valid),
        .creep_acc_write  (creep_acc_write),
        .creep_acc_addr   (creep_acc_addr),
        .creep_acc_wdata  (creep_acc_wdata),
        .creep_acc_done   (creep_acc_done),
        .creep_acc_rdata  (creep_acc_rdata)
    );

    // Link in
    logic        frame_toggle;
    logic        drop_toggle;
    logic        error_toggle;
    logic [1:0]  release_toggle;
    logic        rx_buf_a_men;
    logic        rx_buf_a_wen;
    logic [7:0]  rx_buf_a_addr;
    logic [15:0] rx_buf_a_din;
    logic        rx_buf_b_men;
    logic        rx_buf_b_ren;
    logic [7:0]  rx_buf_b_addr;
    logic [15:0] rx_buf_b_dout;

    link_receiver u_link_receiver (
        .clk_rx         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .test_mode      (test_mode),
        .rx_valid       (rx_valid),
        .rx_sof         (rx_sof),
        .rx_data        (rx_data),
        .core_ready     (core_ready),
        .release_toggle (release_toggle),
        .frame_toggle   (frame_toggle),
        .drop_toggle    (drop_toggle),
        .error_toggle   (error_toggle),
        .buf_men        (rx_buf_a_men),
        .buf_wen        (rx_buf_a_wen),
        .buf_addr       (rx_buf_a_addr),
        .buf_din        (rx_buf_a_din)
    );

    // Port A belongs to the receiver on clk_rx, so it takes no core block.
    sram_2p_256x16 u_rx_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .a_block       (1'b0),
        .b_block       (block),
        .a_clk         (rx_clk),
        .a_men         (rx_buf_a_men),
        .a_wen         (rx_buf_a_wen),
        .a_ren         (1'b0),
        .a_addr        (rx_buf_a_addr),
        .a_din         (rx_buf_a_din),
        .a_bm          (16'hFFFF),
        .a_dout        (),
        .b_clk         (clk),
        .b_men         (rx_buf_b_men),
        .b_wen         (1'b0),
        .b_ren         (rx_buf_b_ren),
        .b_addr        (rx_buf_b_addr),
        .b_din         (16'h0000),
        .b_bm          (16'h0000),
        .b_dout        (rx_buf_b_dout),
        .bist_en       (bist_en),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .bist_swap     (bist_swap),
        .bist_select   (bist_select[12]),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[12])
    );

    // Sequencer
    logic        seq_bank_rd;
    logic [8:0]  seq_bank_addr;
    logic        seq_bank_sel;
    logic        seq_op_valid;
    logic        seq_op_first;
    logic        seq_op_last;
    logic [1:0]  seq_op_sel;
    logic [4:0]  seq_op_pass;
    logic        seq_op_half;
    logic [15:0] seq_op_cmd;
    logic        pipeline_flush;
    logic        lane_enable;
    logic        stream_start;
    logic        stream_half;

    frame_sequencer #(
        .LANES (LANES)
    ) u_frame_sequencer (
        .clk_core          (clk),
        .core_rst_n        (core_rst_n),
        .frame_toggle      (frame_toggle),
        .drop_toggle       (drop_toggle),
        .error_toggle      (error_toggle),
        .release_toggle    (release_toggle),
        .rx_hold           (rx_hold),
        .core_ready        (core_ready),
        .ready             (status_ready),
        .rx_buf_men        (rx_buf_b_men),
        .rx_buf_ren        (rx_buf_b_ren),
        .rx_buf_addr       (rx_buf_b_addr),
        .rx_buf_dout       (rx_buf_b_dout),
        .bank_rd           (seq_bank_rd),
        .bank_addr         (seq_bank_addr),
        .bank_sel          (seq_bank_sel),
        .op_valid          (seq_op_valid),
        .op_first          (seq_op_first),
        .op_last           (seq_op_last),
        .op_sel            (seq_op_sel),
        .op_pass           (seq_op_pass),
        .op_half           (seq_op_half),
        .op_cmd            (seq_op_cmd),
        .clear_request     (clear_request),
        .clear_request_all (clear_request_all),
        .bist_active       (bist_active),
        .clear_active      (clear_active),
        .clear_addr        (clear_addr),
        .clear_all         (clear_all),
        .pipeline_flush    (pipeline_flush),
        .lane_enable       (lane_enable),
        .stream_start      (stream_start),
        .stream_half       (stream_half),
        .sweep_active      (sweep_active),
        .overrun_event     (overrun_event),
        .link_error_event  (link_error_event),
        .frame_event       (frame_event),
        .clear_done_event  (clear_done_event)
    );

    // Lane channels
    logic        channel_bank_rd        [2];
    logic [8:0]  channel_bank_addr      [2];
    logic        channel_bank_sel       [2];
    logic        channel_op_valid       [2];
    logic        channel_op_first       [2];
    logic        channel_op_last        [2];
    logic [1:0]  channel_op_sel         [2];
    logic [4:0]  channel_op_pass        [2];
    logic        channel_op_half        [2];
    logic [15:0] channel_op_cmd         [2];
    logic        channel_clear_active   [2];
    logic [8:0]  channel_clear_addr     [2];
    logic        channel_clear_all      [2];
    logic        channel_pipeline_flush [2];
    logic        channel_lane_enable    [2];

    command_channel u_command_north (
        .clk_core           (clk),
        .core_rst_n         (core_rst_n),
        .seq_bank_rd        (seq_bank_rd),
        .seq_bank_addr      (seq_bank_addr),
        .seq_bank_sel       (seq_bank_sel),
        .seq_op_valid       (seq_op_valid),
        .seq_op_first       (seq_op_first),
        .seq_op_last        (seq_op_last),
        .seq_op_sel         (seq_op_sel),
        .seq_op_pass        (seq_op_pass),
        .seq_op_half        (seq_op_half),
        .seq_op_cmd         (seq_op_cmd),
        .seq_clear_active   (clear_active),
        .seq_clear_addr     (clear_addr),
        .seq_clear_all      (clear_all),
        .seq_pipeline_flush (pipeline_flush),
        .seq_lane_enable    (lane_enable),
        .bank_rd            (channel_bank_rd[0]),
        .bank_addr          (channel_bank_addr[0]),
        .bank_sel           (channel_bank_sel[0]),
        .op_valid           (channel_op_valid[0]),
        .op_first           (channel_op_first[0]),
        .op_last            (channel_op_last[0]),
        .op_sel             (channel_op_sel[0]),
        .op_pass            (channel_op_pass[0]),
        .op_half            (channel_op_half[0]),
        .op_cmd             (channel_op_cmd[0]),
        .clear_active       (channel_clear_active[0]),
        .clear_addr         (channel_clear_addr[0]),
        .clear_all          (channel_clear_all[0]),
        .pipeline_flush     (channel_pipeline_flush[0]),
        .lane_enable        (channel_lane_enable[0])
    );

    command_channel u_command_south (
        .clk_core           (clk),
        .core_rst_n         (core_rst_n),
        .seq_bank_rd        (seq_bank_rd),
        .seq_bank_addr      (seq_bank_addr),
        .seq_bank_sel       (seq_bank_sel),
        .seq_op_valid       (seq_op_valid),
        .seq_op_first       (seq_op_first),
        .seq_op_last        (seq_op_last),
        .seq_op_sel         (seq_op_sel),
        .seq_op_pass        (seq_op_pass),
        .seq_op_half        (seq_op_half),
        .seq_op_cmd         (seq_op_cmd),
        .seq_clear_active   (clear_active),
        .seq_clear_addr     (clear_addr),
        .seq_clear_all      (clear_all),
        .seq_pipeline_flush (pipeline_flush),
        .seq_lane_enable    (lane_enable),
        .bank_rd            (channel_bank_rd[1]),
        .bank_addr          (channel_bank_addr[1]),
        .bank_sel           (channel_bank_sel[1]),
        .op_valid           (channel_op_valid[1]),
        .op_first           (channel_op_first[1]),
        .op_last            (channel_op_last[1]),
        .op_sel             (channel_op_sel[1]),
        .op_pass            (channel_op_pass[1]),
        .op_half            (channel_op_half[1]),
        .op_cmd             (channel_op_cmd[1]),
        .clear_active       (channel_clear_active[1]),
        .clear_addr         (channel_clear_addr[1]),
        .clear_all          (channel_clear_all[1]),
        .pipeline_flush     (channel_pipeline_flush[1]),
        .lane_enable        (channel_lane_enable[1])
    );

    // Lanes
    // At 8 lanes lane L owns bank L. At 4 lanes lanes 0 and 1 sit in the north channel and own
    // the north banks of their column (0 and 2, 1 and 3), lanes 2 and 3 the south ones, so that
    // no lane reads a bank on the far side of the die.
    logic        bank_men  [8];
    logic        bank_wen  [8];
    logic        bank_ren  [8];
    logic [8:0]  bank_addr [8];
    logic [63:0] bank_din  [8];
    logic [63:0] bank_bm   [8];
    logic [63:0] bank_dout [8];
    logic        bank_capture  [8];
    logic [63:0] bank_captured [8];

    logic [LANES*40-1:0] results;
    logic [LANES-1:0]    lane_result_valid;
    logic [4:0]          lane_result_pass [LANES];
    logic [LANES-1:0]    lane_result_half;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int CHANNEL = (lane < LANES / 2) ? 0 : 1;

        logic [BANKS_PER_LANE-1:0]    mem_men;
        logic                         mem_wen;
        logic                         mem_ren;
        logic [8:0]                   mem_addr;
        logic [63:0]                  mem_din;
        logic [63:0]                  mem_bm;
        logic [64*BANKS_PER_LANE-1:0] mem_dout;
        logic [BANKS_PER_LANE-1:0]    mem_capture;
        logic [64*BANKS_PER_LANE-1:0] mem_captured;

        mac_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk_core       (clk),
            .core_rst_n     (core_rst_n),
            .cg_override    (cg_override),
            .scan_enable    (scan_enable),
            .lane_enable    (channel_lane_enable[CHANNEL]),
            .pipeline_flush (channel_pipeline_flush[CHANNEL]),
            .bank_rd        (channel_bank_rd[CHANNEL]),
            .bank_addr      (channel_bank_addr[CHANNEL]),
            .bank_sel       (channel_bank_sel[CHANNEL]),
            .op_valid       (channel_op_valid[CHANNEL]),
            .op_first       (channel_op_first[CHANNEL]),
            .op_last        (channel_op_last[CHANNEL]),
            .op_sel         (channel_op_sel[CHANNEL]),
            .op_pass        (channel_op_pass[CHANNEL]),
            .op_half        (channel_op_half[CHANNEL]),
            .op_cmd         (channel_op_cmd[CHANNEL]),
            .clear_active   (channel_clear_active[CHANNEL]),
            .clear_addr     (channel_clear_addr[CHANNEL]),
            .clear_all      (channel_clear_all[CHANNEL]),
            .coef_acc_valid (coef_acc_valid[lane]),
            .coef_acc_write (coef_acc_write),
            .coef_acc_addr  (coef_acc_addr),
            .coef_acc_wdata (coef_acc_wdata),
            .coef_acc_done  (coef_acc_done[lane]),
            .coef_acc_rdata (coef_acc_rdata[16*lane +: 16]),
            .mem_men        (mem_men),
            .mem_wen        (mem_wen),
            .mem_ren        (mem_ren),
            .mem_addr       (mem_addr),
            .mem_din        (mem_din),
            .mem_bm         (mem_bm),
            .mem_dout       (mem_dout),
            .mem_capture    (mem_capture),
            .mem_captured   (mem_captured),
            .result         (results[40*lane +: 40]),
            .result_valid   (lane_result_valid[lane]),
            .result_pass    (lane_result_pass[lane]),
            .result_half    (lane_result_half[lane])
        );

        for (genvar part = 0; part < BANKS_PER_LANE; part++) begin : g_bank
            localparam int BANK = (LANES == 8) ? lane : (lane / 2) * 4 + lane % 2 + 2 * part;

            assign bank_men[BANK]  = mem_men[part];
            assign bank_wen[BANK]  = mem_wen;
            assign bank_ren[BANK]  = mem_ren;
            assign bank_addr[BANK] = mem_addr;
            assign bank_din[BANK]  = mem_din;
            assign bank_bm[BANK]   = mem_bm;
            assign mem_dout[64*part +: 64] = bank_dout[BANK];
            assign bank_capture[BANK]          = mem_capture[part];
            assign mem_captured[64*part +: 64] = bank_captured[BANK];
        end
    end

    // Coefficient banks
    sram_1p_512x64 u_coef_bank_0 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[0]), .wen (bank_wen[0]), .ren (bank_ren[0]), .addr (bank_addr[0]),
        .din (bank_din[0]), .bm (bank_bm[0]), .dout (bank_dout[0]),
        .capture (bank_capture[0]), .captured (bank_captured[0]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[0]), .bist_clear (bist_clear), .bist_fail (bist_fail[0])
    );

    sram_1p_512x64 u_coef_bank_1 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[1]), .wen (bank_wen[1]), .ren (bank_ren[1]), .addr (bank_addr[1]),
        .din (bank_din[1]), .bm (bank_bm[1]), .dout (bank_dout[1]),
        .capture (bank_capture[1]), .captured (bank_captured[1]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[1]), .bist_clear (bist_clear), .bist_fail (bist_fail[1])
    );

    sram_1p_512x64 u_coef_bank_2 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[2]), .wen (bank_wen[2]), .ren (bank_ren[2]), .addr (bank_addr[2]),
        .din (bank_din[2]), .bm (bank_bm[2]), .dout (bank_dout[2]),
        .capture (bank_capture[2]), .captured (bank_captured[2]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[2]), .bist_clear (bist_clear), .bist_fail (bist_fail[2])
    );

    sram_1p_512x64 u_coef_bank_3 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[3]), .wen (bank_wen[3]), .ren (bank_ren[3]), .addr (bank_addr[3]),
        .din (bank_din[3]), .bm (bank_bm[3]), .dout (bank_dout[3]),
        .capture (bank_capture[3]), .captured (bank_captured[3]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[3]), .bist_clear (bist_clear), .bist_fail (bist_fail[3])
    );

    sram_1p_512x64 u_coef_bank_4 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[4]), .wen (bank_wen[4]), .ren (bank_ren[4]), .addr (bank_addr[4]),
        .din (bank_din[4]), .bm (bank_bm[4]), .dout (bank_dout[4]),
        .capture (bank_capture[4]), .captured (bank_captured[4]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[4]), .bist_clear (bist_clear), .bist_fail (bist_fail[4])
    );

    sram_1p_512x64 u_coef_bank_5 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[5]), .wen (bank_wen[5]), .ren (bank_ren[5]), .addr (bank_addr[5]),
        .din (bank_din[5]), .bm (bank_bm[5]), .dout (bank_dout[5]),
        .capture (bank_capture[5]), .captured (bank_captured[5]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[5]), .bist_clear (bist_clear), .bist_fail (bist_fail[5])
    );

    sram_1p_512x64 u_coef_bank_6 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[6]), .wen (bank_wen[6]), .ren (bank_ren[6]), .addr (bank_addr[6]),
        .din (bank_din[6]), .bm (bank_bm[6]), .dout (bank_dout[6]),
        .capture (bank_capture[6]), .captured (bank_captured[6]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[6]), .bist_clear (bist_clear), .bist_fail (bist_fail[6])
    );

    sram_1p_512x64 u_coef_bank_7 (
        .clk (clk), .rst_n (core_rst_n), .block (block),
        .men (bank_men[7]), .wen (bank_wen[7]), .ren (bank_ren[7]), .addr (bank_addr[7]),
        .din (bank_din[7]), .bm (bank_bm[7]), .dout (bank_dout[7]),
        .capture (bank_capture[7]), .captured (bank_captured[7]),
        .bist_en (bist_en), .bist_op_valid (bist_op_valid), .bist_op_write (bist_op_write),
        .bist_op_read (bist_op_read), .bist_op_data (bist_op_data), .bist_op_addr (bist_op_addr),
        .bist_select (bist_select[7]), .bist_clear (bist_clear), .bist_fail (bist_fail[7])
    );

    // Hysteresis inverter
    logic        weight_men;
    logic        weight_wen;
    logic        weight_ren;
    logic [8:0]  weight_addr;
    logic [63:0] weight_din;
    logic [63:0] weight_bm;
    logic [63:0] weight_dout;

    logic        state_0_a_men;
    logic        state_0_a_wen;
    logic        state_0_a_ren;
    logic [8:0]  state_0_a_addr;
    logic [31:0] state_0_a_din;
    logic [31:0] state_0_a_bm;
    logic        state_0_b_men;
    logic        state_0_b_wen;
    logic        state_0_b_ren;
    logic [8:0]  state_0_b_addr;
    logic [31:0] state_0_b_din;
    logic [31:0] state_0_b_bm;
    logic [31:0] state_0_b_dout;

    logic        state_1_a_men;
    logic        state_1_a_wen;
    logic        state_1_a_ren;
    logic [8:0]  state_1_a_addr;
    logic [31:0] state_1_a_din;
    logic [31:0] state_1_a_bm;
    logic        state_1_b_men;
    logic        state_1_b_wen;
    logic        state_1_b_ren;
    logic [8:0]  state_1_b_addr;
    logic [31:0] state_1_b_din;
    logic [31:0] state_1_b_bm;
    logic [31:0] state_1_b_dout;

    logic        v_valid;
    logic [15:0] v;
    logic [6:0]  v_index;
    logic        v_half;

    hysteresis_inverter #(
        .LANES (LANES)
    ) u_hysteresis_inverter (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cg_override      (cg_override),
        .scan_enable      (scan_enable),
        .row_shift        (row_shift),
        .hyst_shift       (hyst_shift),
        .thresholds       (thresholds),
        .result_valid     (lane_result_valid[0]),
        .result_pass      (lane_result_pass[0]),
        .result_half      (lane_result_half[0]),
        .results          (results),
        .clear_active     (clear_active),
        .pipeline_flush   (pipeline_flush),
        .clear_addr       (clear_addr),
        .clear_all        (clear_all),
        .weight_acc_valid (weight_acc_valid),
        .weight_acc_write (weight_acc_write),
        .weight_acc_addr  (weight_acc_addr),
        .weight_acc_wdata (weight_acc_wdata),
        .weight_acc_done  (weight_acc_done),
        .weight_acc_rdata (weight_acc_rdata),
        .weight_men       (weight_men),
        .weight_wen       (weight_wen),
        .weight_ren       (weight_ren),
        .weight_addr      (weight_addr),
        .weight_din       (weight_din),
        .weight_bm        (weight_bm),
        .weight_dout      (weight_dout),
        .state_0_a_men    (state_0_a_men),
        .state_0_a_wen    (state_0_a_wen),
        .state_0_a_ren    (state_0_a_ren),
        .state_0_a_addr   (state_0_a_addr),
        .state_0_a_din    (state_0_a_din),
        .state_0_a_bm     (state_0_a_bm),
        .state_0_b_men    (state_0_b_men),
        .state_0_b_wen    (state_0_b_wen),
        .state_0_b_ren    (state_0_b_ren),
        .state_0_b_addr   (state_0_b_addr),
        .state_0_b_din    (state_0_b_din),
        .state_0_b_bm     (state_0_b_bm),
        .state_0_b_dout   (state_0_b_dout),
        .state_1_a_men    (state_1_a_men),
        .state_1_a_wen    (state_1_a_wen),
        .state_1_a_ren    (state_1_a_ren),
        .state_1_a_addr   (state_1_a_addr),
        .state_1_a_din    (state_1_a_din),
        .state_1_a_bm     (state_1_a_bm),
        .state_1_b_men    (state_1_b_men),
        .state_1_b_wen    (state_1_b_wen),
        .state_1_b_ren    (state_1_b_ren),
        .state_1_b_addr   (state_1_b_addr),
        .state_1_b_din    (state_1_b_din),
        .state_1_b_bm     (state_1_b_bm),
        .state_1_b_dout   (state_1_b_dout),
        .v_valid          (v_valid),
        .v                (v),
        .v_index          (v_index),
        .v_half           (v_half)
    );

    sram_1p_512x64 u_hyst_weights (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .block         (block),
        .men           (weight_men),
        .wen           (weight_wen),
        .ren           (weight_ren),
        .addr          (weight_addr),
        .din           (weight_din),
        .bm            (weight_bm),
        .dout          (weight_dout),
        .capture       (1'b0),
        .captured      (),
        .bist_en       (bist_en),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .bist_select   (bist_select[8]),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[8])
    );

    // The operator states are written on port A and read on port B, so the
    // port A read data is left open.
    sram_2p_512x32 u_hyst_state_0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .a_block       (block),
        .b_block       (block),
        .a_clk         (clk),
        .a_men         (state_0_a_men),
        .a_wen         (state_0_a_wen),
        .a_ren         (state_0_a_ren),
        .a_addr        (state_0_a_addr),
        .a_din         (state_0_a_din),
        .a_bm          (state_0_a_bm),
        .a_dout        (),
        .b_clk         (clk),
        .b_men         (state_0_b_men),
        .b_wen         (state_0_b_wen),
        .b_ren         (state_0_b_ren),
        .b_addr        (state_0_b_addr),
        .b_din         (state_0_b_din),
        .b_bm          (state_0_b_bm),
        .b_dout        (state_0_b_dout),
        .bist_en       (bist_en),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .bist_swap     (bist_swap),
        .bist_select   (bist_select[9]),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[9])
    );

    sram_2p_512x32 u_hyst_state_1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .a_block       (block),
        .b_block       (block),
        .a_clk         (clk),
        .a_men         (state_1_a_men),
        .a_wen         (state_1_a_wen),
        .a_ren         (state_1_a_ren),
        .a_addr        (state_1_a_addr),
        .a_din         (state_1_a_din),
        .a_bm          (state_1_a_bm),
        .a_dout        (),
        .b_clk         (clk),
        .b_men         (state_1_b_men),
        .b_wen         (state_1_b_wen),
        .b_ren         (state_1_b_ren),
        .b_addr        (state_1_b_addr),
        .b_din         (state_1_b_din),
        .b_bm          (state_1_b_bm),
        .b_dout        (state_1_b_dout),
        .bist_en       (bist_en),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .bist_swap     (bist_swap),
        .bist_select   (bist_select[10]),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[10])
    );

    // Creep compensator
    logic        creep_men;
    logic        creep_wen;
    logic        creep_ren;
    logic [7:0]  creep_addr;
    logic [47:0] creep_din;
    logic [47:0] creep_bm;
    logic [47:0] creep_dout;

    logic        y_valid;
    logic [15:0] y;
    logic [6:0]  y_index;
    logic        y_half;

    creep_compensator u_creep_compensator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cg_override     (cg_override),
        .scan_enable     (scan_enable),
        .v_valid         (v_valid),
        .v               (v),
        .v_index         (v_index),
        .v_half          (v_half),
        .clear_active    (clear_active),
        .pipeline_flush  (pipeline_flush),
        .clear_addr      (clear_addr),
        .clear_all       (clear_all),
        .creep_acc_valid (creep_acc_valid),
        .creep_acc_write (creep_acc_write),
        .creep_acc_addr  (creep_acc_addr),
        .creep_acc_wdata (creep_acc_wdata),
        .creep_acc_done  (creep_acc_done),
        .creep_acc_rdata (creep_acc_rdata),
        .creep_men       (creep_men),
        .creep_wen       (creep_wen),
        .creep_ren       (creep_ren),
        .creep_addr      (creep_addr),
        .creep_din       (creep_din),
        .creep_bm        (creep_bm),
        .creep_dout      (creep_dout),
        .y_valid         (y_valid),
        .y               (y),
        .y_index         (y_index),
        .y_half          (y_half)
    );

    sram_1p_256x48 u_creep_memory (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .block         (block),
        .men           (creep_men),
        .wen           (creep_wen),
        .ren           (creep_ren),
        .addr          (creep_addr),
        .din           (creep_din),
        .bm            (creep_bm),
        .dout          (creep_dout),
        .bist_en       (bist_en),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .bist_select   (bist_select[11]),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[11])
    );

    // Output stage
    logic        out_a_men;
    logic        out_a_wen;
    logic        out_a_ren;
    logic [7:0]  out_a_addr;
    logic [15:0] out_a_din;
    logic [15:0] out_a_bm;
    logic        out_b_men;
    logic        out_b_wen;
    logic        out_b_ren;
    logic [7:0]  out_b_addr;
    logic [15:0] out_b_din;
    logic [15:0] out_b_bm;
    logic [15:0] out_b_dout;

    output_stage u_output_stage (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cg_override   (cg_override),
        .scan_enable   (scan_enable),
        .out_offset    (out_offset),
        .clamp_low     (clamp_low),
        .clamp_high    (clamp_high),
        .y_valid       (y_valid),
        .y             (y),
        .y_index       (y_index),
        .y_half        (y_half),
        .stream_start  (stream_start),
        .stream_half   (stream_half),
        .clear_active  (clear_active),
        .pipeline_flush (pipeline_flush),
        .clear_addr    (clear_addr),
        .buffer_a_men  (out_a_men),
        .buffer_a_wen  (out_a_wen),
        .buffer_a_ren  (out_a_ren),
        .buffer_a_addr (out_a_addr),
        .buffer_a_din  (out_a_din),
        .buffer_a_bm   (out_a_bm),
        .buffer_b_men  (out_b_men),
        .buffer_b_wen  (out_b_wen),
        .buffer_b_ren  (out_b_ren),
        .buffer_b_addr (out_b_addr),
        .buffer_b_din  (out_b_din),
        .buffer_b_bm   (out_b_bm),
        .buffer_b_dout (out_b_dout),
        .tx_clk        (tx_clk),
        .tx_valid      (tx_valid),
        .tx_sof        (tx_sof),
        .tx_data       (tx_data_core)
    );

    sram_2p_256x16 u_out_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .a_block       (block),
        .b_block       (block),
        .a_clk         (clk),
        .a_men         (out_a_men),
        .a_wen         (out_a_wen),
        .a_ren         (out_a_ren),
        .a_addr        (out_a_addr),
        .a_din         (out_a_din),
        .a_bm          (out_a_bm),
        .a_dout        (),
        .b_clk         (clk),
        .b_men         (out_b_men),
        .b_wen         (out_b_wen),
        .b_ren         (out_b_ren),
        .b_addr        (out_b_addr),
        .b_din         (out_b_din),
        .b_bm          (out_b_bm),
        .b_dout        (out_b_dout),
        .bist_en       (bist_en),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .bist_swap     (bist_swap),
        .bist_select   (bist_select[13]),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[13])
    );

endmodule
