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

        // Back-to-back pair, the second dropped on the start margin, so the two releases come 8 core cycles apart
        fresh_link("clear before the pair");
        first = frames_sent;
        send_frames(2, 128, 1'b0);
        repeat (12)
            @(posedge rx_clk);
        stop_rx_clk(3.0 * real'(sweep_cycles) * period_ns);
        repeat (10)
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
