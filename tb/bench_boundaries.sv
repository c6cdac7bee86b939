// Runs at the edges of the half hand-over and of the sweep

    // Half releases while the receiver takes no sample

    // A plain clear between parts, so that a half lost in one part does not carry into the next
    task automatic fresh_link(input string what);
        disrupt_begin();
        spi_write(CONTROL, 16'h0001);
        wait_clear(what);
        spi_write(OVERRUN_COUNT, 16'h0000);

        // Wait out the receiver's reset release, since near 10 MHz its fifth rx_clk edge comes well after sts_ready
        repeat (8)
            @(posedge rx_clk);
    endtask

    task automatic expect_frames(input int first, input int count, input logic [31:0] must_deliver,
                                 input logic [31:0] must_drop, input string name);
        logic [15:0] value;
        int drops;
        drain();
        check_handover(first, count, must_deliver, must_drop, name, drops);
        spi_read(OVERRUN_COUNT, value);
        if (value != 16'($countones(must_drop)))
            fail($sformatf("%s: OVERRUN_COUNT %0d, expected %0d", name, value, $countones(must_drop)));
    endtask

    task automatic test_releases();
        real release_edges;
        int first;
        int spacing;
        start_chip(1'b0);
        load_light();
        spi_write(OVERRUN_COUNT, 16'h0000);

        // Frame A stretched by 75 idle rx_clk cycles, and B one frame period after it, so that B waits about
        // 150 core cycles behind A. The engine's closing idle cycle completes A's period.
        first = frames_sent;
        rx_gaps = 75;
        send_frames(1, sweep_cycles / 2 - 1, 1'b0);
        rx_gaps = 0;
        send_frames(1, 128, 1'b0);

        // rx_clk stops 12 edges after the one that takes B's word 127, before A releases its half, and stays
        // stopped over B's release a frame period later
        repeat (12)
            @(posedge rx_clk);
        stop_rx_clk(3.0 * real'(sweep_cycles) * period_ns);
        repeat (10)
            @(posedge rx_clk);
        send_frames(3, sweep_cycles / 2, 1'b0);
        expect_frames(first, 5, 32'b11111, 32'b00000, "gapped_stop");

        // Back-to-back pair, the second dropped on the start margin, so the two releases come close together
        fresh_link("clear before the pair");
        first = frames_sent;
        send_frames(2, 128, 1'b0);
        repeat (12)
            @(posedge rx_clk);
        stop_rx_clk(3.0 * real'(sweep_cycles) * period_ns);

        // The interface allows a start of frame on the third edge after a restart
        repeat (2)
            @(posedge rx_clk);
        send_frames(3, sweep_cycles / 2, 1'b0);
        expect_frames(first, 5, 32'b11101, 32'b00010, "pair_stop");

        // The same pair near 10 MHz, where both releases can fall between two rx_clk edges with rx_clk
        // running. Each round lengthens the period a little, so that the edges around the releases move
        // by 12.5 ns a round and through one whole rx_clk cycle over the eight rounds.
        release_edges = real'(sweep_cycles - 128) * period_ns / 100.0;
        for (int round = 0; round < 8; round++) begin
            rx_period_ns = 100.0 + 100.0 * real'(round) / (8.0 * release_edges);
            fresh_link($sformatf("clear before slow pair %0d", round));
            spacing = int'($ceil(real'(sweep_cycles) * period_ns / rx_period_ns)) + 16;
            first = frames_sent;
            send_frames(2, 128, 1'b0);
            repeat (spacing - 128)
                @(posedge rx_clk);
            send_frames(1, 128, 1'b0);
            expect_frames(first, 3, 32'b101, 32'b010, $sformatf("slow_pair_%0d", round));
        end

        expect_register(LINK_ERROR_COUNT, 16'h0000, "link errors");
    endtask

    // Clear and BIST start around the first cycle of a sweep

    // One frame to idle lanes, with a clear or BIST start timed from the rx_clk edge that takes its word
    // 127, then a frame that must come out whole. The clear is timed by SCLK edge 40 of its write, the
    // BIST start by the update of its scan.
    task automatic cut_sweep(input bit bist, input int offset);
        logic [16:0] status;
        real last_edge;
        real planned;
        real done_time;
        string what;
        int slot;
        what = $sformatf("%s %0d core cycles after word 127", bist ? "BIST start" : "clear", offset);
        $display("sweep_cut: %s", what);

        disrupt_begin();
        if (bist)
            tags_loaded = 1'b0;
        @(posedge rx_clk);
        last_edge = $realtime + 129.0 * rx_period_ns;
        planned = last_edge + real'(offset) * period_ns;
        slot = frames_sent;
        fork
            send_frames(1, 128, 1'b0);
            begin
                // SCLK edge 40 comes 79 half periods after CSn falls, the Update-DR falling TCK edge 42 after the scan starts
                #(planned - (bist ? 42.0 * TCK_HALF_NS : 79.0 * spi_half_ns) - $realtime);
                if (bist)
                    bist_command(1'b1, status);
                else
                    spi_write(CONTROL, 16'h0001);
            end
        join
        if (last_time[slot] > last_edge + 0.01 || last_time[slot] < last_edge - 0.01)
            fail($sformatf("%s: word 127 taken at %0.3f ns, planned for %0.3f ns", what, last_time[slot], last_edge));
        if (bist && (tap_update_time > planned + 0.01 || tap_update_time < planned - 0.01))
            fail($sformatf("%s: scan updated at %0.3f ns, planned for %0.3f ns", what, tap_update_time, planned));

        if (bist) begin
            wait_ready_level(1'b0, 64, what);
            fence();
            bist_wait_done(status, done_time);
            expect_bist_pass(status, what);
            wait_ready_level(1'b1, CLEAR_CYCLES + 200, $sformatf("clear after %s", what));
            disrupt_end();
        end else begin
            wait_clear(what);
        end

        slot = frames_sent;
        send_frames(1, 128, 1'b0);
        drain();
        if (!delivered[slot])
            fail($sformatf("%s: the next frame never came out", what));
    endtask

    task automatic test_sweep_cut();
        logic [3:0] captured;
        start_chip(1'b0);
        if (int'(rx_period_ns * 1000.0) != 2 * int'(period_ns * 1000.0))
            fail("sweep_cut needs rx_clk at exactly twice the core period");
        load_light();
        tap_reset();
        tap_instruction(4'b1000, captured);

        // With the two clocks locked, each step moves the request by exactly one core cycle against the
        // sweep start, so exactly one step lands in its first cycle. The clear reaches it from about offset
        // 4 and the BIST start from about offset 2, and the steps run a few cycles either side.
        for (int offset = -1; offset <= 9; offset++)
            cut_sweep(1'b0, offset);
        for (int offset = -1; offset <= 5; offset++)
            cut_sweep(1'b1, offset);

        expect_register(OVERRUN_COUNT, 16'h0000, "overruns");
        expect_register(LINK_ERROR_COUNT, 16'h0000, "link errors");
    endtask
