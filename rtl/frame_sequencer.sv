// Takes finished frames from the link receiver and sweeps each one through the MAC lanes,
// reading one command word a cycle and sending it with the bank read schedule to both lane
// channels, frame after frame without a gap. A frame that cannot start within START_MARGIN
// cycles of arriving is dropped, so every delivered frame meets the latency limit. The block
// also runs the memory clear after reset, on request and after BIST, and halts during BIST.

module frame_sequencer #(
    parameter int LANES = 8
) (
    input  logic        clk_core,
    input  logic        core_rst_n,

    input  logic        frame_toggle,
    input  logic        drop_toggle,
    input  logic        error_toggle,
    output logic [1:0]  release_toggle,
    output logic        rx_hold,
    output logic        core_ready,
    output logic        ready,

    output logic        rx_buf_men,
    output logic        rx_buf_ren,
    output logic [7:0]  rx_buf_addr,
    input  logic [15:0] rx_buf_dout,

    output logic        bank_rd,
    output logic [8:0]  bank_addr,
    output logic        bank_sel,

    output logic        op_valid,
    output logic        op_first,
    output logic        op_last,
    output logic [1:0]  op_sel,
    output logic [4:0]  op_pass,
    output logic        op_half,
    output logic [15:0] op_cmd,

    input  logic        clear_request,
    input  logic        clear_request_all,
    input  logic        bist_active,
    output logic        clear_active,
    output logic [8:0]  clear_addr,
    output logic        clear_all,
    output logic        pipeline_flush,
    output logic        lane_enable,

    output logic        stream_start,
    output logic        stream_half,

    output logic        sweep_active,
    output logic        overrun_event,
    output logic        link_error_event,
    output logic        frame_event,
    output logic        clear_done_event
);

    localparam int STEPS          = 16384 / LANES;
    localparam int PASSES         = 128 / LANES;
    localparam int STEP_BITS      = $clog2(STEPS);
    localparam int LAST_PASS_STEP = (PASSES - 1) * 128;

    // Latency chain in core cycles. Each figure runs from one event to the next, and the ones
    // marked assumed belong to the units behind the lanes. The margin is what the limit leaves
    // once the chain is counted, with the sweep taking one frame period less a cycle.
    localparam int LATENCY_LIMIT = 250;            // allowed beyond one frame period, rx pins to tx pins
    localparam int READY_CYCLES  = 9;              // last word launched at the rx pins to frame ready here, worst phase
    localparam int START_CYCLES  = 2;              // frame ready to its first step, no wait
    localparam int LANE_CYCLES   = 8;              // last step issued to lane result_valid
    localparam int HYST_CYCLES   = 4 * LANES + 10; // assumed: result_valid to the last v_valid
    localparam int CREEP_CYCLES  = 12;             // assumed: last v_valid to the last y_valid
    localparam int WRITE_CYCLES  = 2;              // assumed: y_valid to the first cycle its word may be read
    localparam int STREAM_READS  = 2 * 127;        // assumed: stream_start to the read of word 127, one read per two cycles
    localparam int SEND_CYCLES   = 5;              // assumed: read of word 127 to tx pins, three edges plus one of tx_clk phase

    localparam int FIXED_CYCLES = READY_CYCLES + START_CYCLES - 1 + LANE_CYCLES + HYST_CYCLES
                                + CREEP_CYCLES + WRITE_CYCLES + SEND_CYCLES;
    localparam int START_MARGIN = LATENCY_LIMIT - FIXED_CYCLES;
    localparam int STREAM_STEP  = STEPS - 1 + LANE_CYCLES + HYST_CYCLES + CREEP_CYCLES
                                + WRITE_CYCLES - STREAM_READS;

    // We keep the lane clocks running this long after the last step, which covers the trip
    // through the channel, the multiplier and the fall of result_valid. The registered sweeping
    // keeps them on in the cycle before the count is loaded, for a clear or BIST that stops a
    // sweep in its first cycle with its first bank read still on its way.
    localparam int DRAIN_CYCLES = 8;

    // Status ready follows core_ready by this much, which covers the receiver's reset release
    // and its synchronizer for core_ready, so a host that waits for it loses no frame.
    localparam int READY_DELAY = 12;

    localparam int CLEAR_CYCLES = 512;

    logic                 frame_sync;
    logic                 drop_sync;
    logic                 error_sync;
    logic                 frame_seen;
    logic                 drop_seen;
    logic                 error_seen;
    logic                 frame_ready;
    logic                 drop_event;
    logic                 error_event;

    logic                 bist_q;
    logic                 bist_exit;
    logic                 clear_start;
    logic                 clearing;
    logic                 clearing_next;
    logic [8:0]           clear_count;
    logic                 stop;

    logic [1:0]           queue_count;
    logic                 head_half;
    logic [7:0]           head_age;
    logic [7:0]           second_age;
    logic [7:0]           head_age_next;
    logic [7:0]           second_age_next;
    logic                 push;
    logic                 pop;
    logic                 margin_drop;

    logic                 sweeping;
    logic                 sweeping_next;
    logic [STEP_BITS-1:0] step;
    logic [STEP_BITS-1:0] step_next;
    logic                 last_step;
    logic                 lanes_free;
    logic                 start;
    logic                 sweep_half;
    logic                 sweep_parity;
    logic                 frame_parity;
    logic [3:0]           drain_count;

    logic                 issue_valid;
    logic [6:0]           issue_column;
    logic [4:0]           issue_pass;
    logic                 issue_parity;

    logic                 early_release;
    logic [1:0]           release_done;
    logic                 release_half;
    logic                 release_flip;
    logic [3:0]           ready_count;

    logic [1:0]           overrun_pending;
    logic [2:0]           overrun_sources;

    // Toggles from the receiver
    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_frame_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (frame_toggle),
        .q     (frame_sync)
    );

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_drop_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (drop_toggle),
        .q     (drop_sync)
    );

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_error_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (error_toggle),
        .q     (error_sync)
    );

    // The receiver sits in reset while we are stopped, so its toggles return to 0 and the
    // seen copies are held at 0 to match.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_seen <= 1'b0;
            drop_seen  <= 1'b0;
            error_seen <= 1'b0;
        end else if (stop) begin
            frame_seen <= 1'b0;
            drop_seen  <= 1'b0;
            error_seen <= 1'b0;
        end else begin
            frame_seen <= frame_sync;
            drop_seen  <= drop_sync;
            error_seen <= error_sync;
        end
    end

    assign frame_ready = (frame_sync ^ frame_seen) & ~stop;
    assign drop_event  = (drop_sync ^ drop_seen) & ~stop;
    assign error_event = (error_sync ^ error_seen) & ~stop;

    // Clear and BIST control
    assign bist_exit     = bist_q & ~bist_active;
    assign clear_start   = bist_exit | (clear_request & ~bist_active);
    assign clearing_next = ~bist_active & (clear_start | (clearing & (clear_count != 9'(CLEAR_CYCLES - 1))));
    assign stop          = clearing_next | bist_active;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_q           <= 1'b0;
            clearing         <= 1'b1;
            clear_count      <= '0;
            clear_all        <= 1'b0;
            clear_done_event <= 1'b0;
            rx_hold          <= 1'b1;
            core_ready       <= 1'b0;
            ready            <= 1'b0;
            ready_count      <= '0;
            pipeline_flush   <= 1'b1;
        end else begin
            bist_q           <= bist_active;
            clearing         <= clearing_next;
            clear_done_event <= clearing & ~clearing_next & ~bist_active;
            rx_hold          <= stop;
            core_ready       <= ~stop;
            pipeline_flush   <= stop;
            ready            <= ~stop & (ready_count == 4'(READY_DELAY - 1));

            if (stop) begin
                ready_count <= '0;
            end else if (ready_count != 4'(READY_DELAY - 1)) begin
                ready_count <= ready_count + 4'd1;
            end

            if (clear_start) begin
                clear_count <= '0;
            end else if (clearing) begin
                clear_count <= clear_count + 9'd1;
            end

            // A request during a clear restarts it and keeps clear_all if either asked for it.
            if (clear_start) begin
                clear_all <= (clearing & clear_all) | (clear_request & clear_request_all);
            end else if (!clearing_next) begin
                clear_all <= 1'b0;
            end
        end
    end

    assign clear_active = clearing;
    assign clear_addr   = clear_count;

    // Frame queue
    assign last_step   = sweeping & (step == STEP_BITS'(STEPS - 1));
    assign lanes_free  = ~sweeping | last_step;
    assign start       = (queue_count != 2'd0) & lanes_free & ~stop;
    assign margin_drop = (queue_count != 2'd0) & (head_age >= 8'(START_MARGIN)) & ~start & ~stop;
    assign push        = frame_ready;
    assign pop         = start | margin_drop;

    assign head_age_next   = head_age + {7'd0, head_age != 8'(START_MARGIN)};
    assign second_age_next = second_age + {7'd0, second_age != 8'(START_MARGIN)};

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_count <= '0;
            head_half   <= 1'b0;
            head_age    <= '0;
            second_age  <= '0;
        end else if (stop) begin
            queue_count <= '0;
            head_half   <= 1'b0;
            head_age    <= '0;
            second_age  <= '0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};

            if (pop) begin
                head_half <= ~head_half;
            end

            if (pop && queue_count == 2'd2) begin
                head_age <= second_age_next;
            end else if (pop || queue_count == 2'd0) begin
                head_age <= '0;
            end else begin
                head_age <= head_age_next;
            end

            if (push && (queue_count == 2'd2 || (queue_count == 2'd1 && !pop))) begin
                second_age <= '0;
            end else begin
                second_age <= second_age_next;
            end
        end
    end

    // Sweep
    assign sweeping_next = ~stop & (start | (sweeping & ~last_step));
    assign step_next     = start ? '0 : step + STEP_BITS'(1);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sweeping     <= 1'b0;
            step         <= '0;
            sweep_half   <= 1'b0;
            sweep_parity <= 1'b0;
            frame_parity <= 1'b0;
            drain_count  <= '0;
            lane_enable  <= 1'b0;
            stream_start <= 1'b0;
            stream_half  <= 1'b0;
        end else begin
            sweeping     <= sweeping_next;
            stream_start <= sweeping_next & (step_next == STEP_BITS'(STREAM_STEP));
            lane_enable  <= sweeping_next | sweeping | (drain_count != 4'd0);

            if (sweeping_next) begin
                step <= step_next;
            end

            if (start) begin
                sweep_half   <= head_half;
                sweep_parity <= frame_parity;
                stream_half  <= frame_parity;
            end

            if (stop) begin
                frame_parity <= 1'b0;
            end else if (start) begin
                frame_parity <= ~frame_parity;
            end

            if (sweeping) begin
                drain_count <= 4'(DRAIN_CYCLES);
            end else if (drain_count != 4'd0) begin
                drain_count <= drain_count - 4'd1;
            end
        end
    end

    assign sweep_active = sweeping;
    assign frame_event  = stream_start;

    // Receive buffer read and bank read schedule for the step in flight. The bank word of a
    // step is {pass[3:0], column[6:2]}, which is simply step[10:2] at either lane count.
    assign rx_buf_men  = sweeping;
    assign rx_buf_ren  = sweeping;
    assign rx_buf_addr = {sweep_half, step[6:0]};
    assign bank_rd     = sweeping & (step[1:0] == 2'd0);
    assign bank_addr   = step[10:2];
    assign bank_sel    = (LANES == 4) ? step[STEP_BITS-1] : 1'b0;

    // Command bundle, two cycles behind the read, with the buffer data taken straight
    // into op_cmd
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issue_valid  <= 1'b0;
            issue_column <= '0;
            issue_pass   <= '0;
            issue_parity <= 1'b0;
            op_valid     <= 1'b0;
            op_first     <= 1'b0;
            op_last      <= 1'b0;
            op_sel       <= '0;
            op_pass      <= '0;
            op_half      <= 1'b0;
            op_cmd       <= '0;
        end else begin
            issue_valid  <= sweeping & ~stop;
            issue_column <= step[6:0];
            issue_pass   <= 5'(step[STEP_BITS-1:7]);
            issue_parity <= sweep_parity;
            op_valid     <= issue_valid & ~stop;
            op_first     <= issue_column == 7'd0;
            op_last      <= issue_column == 7'd127;
            op_sel       <= issue_column[1:0];
            op_pass      <= issue_pass;
            op_half      <= issue_parity;
            op_cmd       <= rx_buf_dout;
        end
    end

    // Half release, early at the start of the last pass or on a margin drop. The receiver
    // fills halves in turn, so halves go back in the order they were claimed. A frame dropped
    // behind the sweep keeps its half until the swept frame releases its own. Each half has its
    // own toggle, because the receiver may take no sample between two releases (a slow or
    // stopped rx_clk) and two flips of one toggle would cancel.
    assign early_release = sweeping & ~stop & (step == STEP_BITS'(LAST_PASS_STEP));
    assign release_flip  = release_done[release_half];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            release_toggle <= '0;
            release_done   <= '0;
            release_half   <= 1'b0;
        end else if (stop) begin
            release_toggle <= '0;
            release_done   <= '0;
            release_half   <= 1'b0;
        end else begin
            for (int h = 0; h < 2; h++) begin
                if ((early_release && sweep_half == 1'(h)) || (margin_drop && head_half == 1'(h))) begin
                    release_done[h] <= 1'b1;
                end else if (release_flip && release_half == 1'(h)) begin
                    release_done[h] <= 1'b0;
                end
            end

            if (release_flip) begin
                release_toggle[release_half] <= ~release_toggle[release_half];
                release_half                 <= ~release_half;
            end
        end
    end

    // Events for the register file. Two overruns can meet in one cycle, so the second waits.
    assign overrun_sources = {2'b0, drop_event} + {2'b0, margin_drop} + {1'b0, overrun_pending};

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overrun_event    <= 1'b0;
            overrun_pending  <= '0;
            link_error_event <= 1'b0;
        end else begin
            overrun_event    <= overrun_sources != 3'd0;
            overrun_pending  <= (overrun_sources == 3'd0) ? 2'd0 : 2'(overrun_sources - 3'd1);
            link_error_event <= error_event;
        end
    end

    // Checks
    always @(posedge clk_core) begin
        if (core_rst_n) begin
            assert (!(push && queue_count == 2'd2 && !pop))
                else $error("frame_sequencer: third frame ready with two queued");
            assert (!((early_release && release_done[sweep_half]) || (margin_drop && release_done[head_half])))
                else $error("frame_sequencer: half released twice");
            assert (!(bank_rd && clear_active))
                else $error("frame_sequencer: bank read during a clear");
            assert (overrun_sources <= 3'd3)
                else $error("frame_sequencer: overrun events piling up");
            assert (!(start && head_age > 8'(START_MARGIN)))
                else $error("frame_sequencer: sweep started beyond the start margin");
        end
    end

endmodule
