// Corner cases of the TAP and of register writes, one task each

    // BIST with TCK stopped in Run-Test/Idle

    task automatic test_bist_stopped_tck();
        logic [16:0] status;
        logic [3:0] captured;
        real done_time;
        start_chip(1'b0);
        tck_move(1'b0);
        tap_instruction(4'b1000, captured);

        // The start scan leaves TCK low from the edge that leaves Update-DR, and it stays low until
        // the run and its clear are over
        disrupt_begin();
        bist_command(1'b1, status);
        wait_ready_level(1'b0, 64, "BIST entry with TCK stopped");
        fence();
        wait_ready_level(1'b1, BIST_LIMIT + CLEAR_CYCLES + 200, "BIST and clear with TCK stopped");
        disrupt_end();
        expect_register(STATUS, 16'h0031, "STATUS after a BIST run with TCK stopped");

        // Polls with TCK running again. The first capture comes two TCK edges after the restart, as the
        // synchronizers pick up the core's levels, so it may still show the run as busy or not yet done.
        for (int poll = 0; poll < 4; poll++) begin
            bist_command(1'b0, status);
            if (poll == 0 && (status === 17'h00001 || status === 17'h00000))
                continue;
            if (status !== 17'h00006)
                fail($sformatf("poll %0d after a BIST run with TCK stopped: BIST register %h, expected 00006", poll, status));
        end
        for (int n = 0; n < 200; n++)
            tck_move(1'b0);
        bist_command(1'b0, status);
        if (status !== 17'h00006)
            fail($sformatf("200 TCK cycles later: BIST register %h, expected 00006", status));

        // A further start runs
        disrupt_begin();
        bist_command(1'b1, status);
        if (status !== 17'h00006)
            fail($sformatf("capture of the second start: BIST register %h, expected 00006", status));
        wait_ready_level(1'b0, 64, "second BIST start");
        if (sts_ready === 1'b0) begin
            fence();
            bist_command(1'b0, status);
            if (status[0] !== 1'b1)
                fail($sformatf("BIST register %h while the second run is going", status));
            bist_wait_done(status, done_time);
            expect_bist_pass(status, "second BIST run");
            wait_ready_level(1'b1, CLEAR_CYCLES + 200, "clear after the second BIST");
        end
        disrupt_end();
        expect_register(STATUS, 16'h0031, "STATUS after the second BIST run");
    endtask

    // ROW_SHIFT written during frames

    // Commands of at least 1024 in magnitude, so that ROW_SHIFT 14 and 15 give clearly different x
    task automatic draw_commands();
        logic [15:0] magnitude;
        for (int i = 0; i < 128; i++) begin
            magnitude = 16'($urandom_range(1024, 32767));
            directed_command[i] = $urandom_range(0, 1) ? -magnitude : magnitude;
        end
    endtask

    // Frames at the maximum rate while ROW_SHIFT goes between 15 and 14 several times a frame. Each write
    // lands one core cycle later in each frame, and the writes sit 512 + 128 / writes cycles apart, so
    // together they step across a whole 128-cycle pass and some land between the operator groups of
    // one actuator.
    localparam int SHIFT_WRITE_START = 256;

    task automatic test_row_shift_write();
        int writes;
        int spacing;
        int frames;
        int first;
        real origin;
        real edge_time;
        real lead;
        start_chip(1'b0);

        // Spread set-up
        disrupt_begin();
        spi_write(CONTROL, 16'h0003);
        wait_clear("clear_all");
        row_shift = 5'd15;
        hyst_shift = 5'd14;
        out_offset = 16'h7FFF;
        spi_data[0] = 16'(row_shift);
        spi_data[1] = 16'(hyst_shift);
        spi_data[2] = out_offset;
        spi_write_burst(ROW_SHIFT, 3);
        for (int g = 0; g < 4; g++)
            spi_write(THRESHOLD + 16'(4 * g + 1), 16'(SPREAD_THRESHOLD[g]));
        for (int a = 0; a < 128; a++)
            spi_write(16'(a * 129), SPREAD_COEFFICIENT);
        for (int n = 0; n < 2048; n++)
            spi_data[n] = (n % 4 < 2) ? SPREAD_WEIGHT : 16'h0000;
        spi_write_burst(WEIGHT_BASE, 2048);
        spread_loaded = 1'b1;

        // Stepped writes
        writes = sweep_cycles / 512;
        spacing = 512 + 128 / writes;
        frames = 128 / writes + 2;
        row_shift_other = 5'd14;
        row_shift_either = 1'b1;
        directed = 1'b1;
        draw_commands();
        first = frames_sent;
        fork
            send_frames(frames, sweep_cycles / 2, 1'b0);
            for (int k = 0; k < frames; k++) begin
                wait (frames_sent > first + k);
                wait_cycles(4);
                draw_commands();
                origin = first_time[first + k];
                for (int w = 0; w < writes; w++) begin
                    // Edge 40 rises 79 half periods after CSn falls
                    edge_time = origin + real'(SHIFT_WRITE_START + w * spacing + k) * period_ns;
                    lead = edge_time - 79.0 * spi_half_ns - $realtime;
                    if (lead < 0.0)
                        fail($sformatf("ROW_SHIFT write %0d of frame %0d starts %0.1f ns late", w, k, -lead));
                    else
                        #(lead);
                    spi_write(ROW_SHIFT, (w % 2 == 0) ? 16'd14 : 16'd15);
                end
            end
        join
        drain();
        check_delivery(first, frames_sent - 1);

        // Frames after the last write, from the states the stepped frames left
        row_shift_either = 1'b0;
        first = frames_sent;
        for (int k = 0; k < 2; k++) begin
            draw_commands();
            send_frames(1, sweep_cycles / 2, 1'b0);
        end
        drain();
        directed = 1'b0;
        check_delivery(first, frames_sent - 1);
        expect_register(ROW_SHIFT, 16'd15, "ROW_SHIFT after the stepped writes");
        expect_register(OVERRUN_COUNT, 16'h0000, "overruns under the stepped writes");
    endtask
