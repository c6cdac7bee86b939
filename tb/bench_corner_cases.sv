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
