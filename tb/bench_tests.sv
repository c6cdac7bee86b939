// Runs of the testbench, one task each

    // Minimum reset lengths
    localparam real RST_MIN_NS = 200.0;
    localparam real TRST_MIN_NS = 50.0;

    // The wait of a frame is seen at the pins to within a few core cycles: the toggle synchronizer, the
    // tx_clk phase of the burst and the same two again in the unloaded frame that sets the reference
    localparam real WAIT_TOLERANCE = 6.0;

    // Shared steps

    task automatic start_chip(input bit trst_high);
        logic [15:0] value;
        real release_time;
        test_mode = 1'b0;
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        spi_csn = 1'b1;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        rx_valid = 1'b0;
        rx_sof = 1'b0;
        rx_data = 16'h0000;

        // The resets fall just after time 0, since a flop whose clock is stopped resets only on an edge
        #1.0;
        rst_n = 1'b0;
        trst_n = trst_high;
        #(RST_MIN_NS + 50.0);
        if (sts_ready !== 1'b0)
            fail("sts_ready high during rst_n");
        trst_n = 1'b1;
        #($urandom_range(0, 8000) / 1000.0);
        monitor_on = 1'b1;
        rst_n = 1'b1;
        release_time = $realtime;
        registers_after_reset();
        tags_loaded = 1'b0;
        wait_ready_level(1'b1, CLEAR_CYCLES + 64, "clear after reset");
        if (cycles($realtime - release_time) < real'(CLEAR_CYCLES))
            fail($sformatf("sts_ready rose %0.1f cycles after rst_n, before the clear could end", cycles($realtime - release_time)));
        ready_rise_time = $realtime;

        expect_register(ID_REGISTER, CHIP_ID, "ID");
        spi_read(LANES_REGISTER, value);
        if (value != 16'd4 && value != 16'd8)
            fail($sformatf("LANES reads %0d", value));
        else
            lanes = int'(value);
        sweep_cycles = 16384 / lanes;
        start_margin = 250 - 47 - 4 * lanes;
    endtask

    // Zero every memory, then load the light set-up and centre the codes
    task automatic load_light();
        tags_loaded = 1'b0;
        disrupt_begin();
        spi_write(CONTROL, 16'h0003);
        wait_clear("clear_all");
        out_offset = 16'h7FFF;
        spi_write(OUT_OFFSET, out_offset);
        threshold_1 = LIGHT_THRESHOLD[14:0];
        spi_write(THRESHOLD + 16'd1, LIGHT_THRESHOLD);
        for (int a = 0; a < 128; a++) begin
            if (unit_path(a)) begin
                spi_write(16'(a * 128 + a), 16'h0001);
                spi_data[0] = 16'h0001;
                spi_data[1] = 16'(has_play(a));
                spi_write_burst(16'(WEIGHT_BASE + a * 16), 2);
            end
            if (has_creep(a)) begin
                spi_data[0] = LIGHT_ALPHA[0];
                spi_data[1] = LIGHT_BETA[0];
                spi_data[2] = LIGHT_ALPHA[1];
                spi_data[3] = LIGHT_BETA[1];
                spi_write_burst(16'(CREEP_BASE + a * 4), 4);
            end
        end
        tags_loaded = 1'b1;
        spi_write(IRQ_STATUS, 16'h000F);
    endtask

    // rst_n pulses, from wherever the clocks happen to be
    real rst_release_time = 0.0;

    task automatic assert_rst_n();
        disrupt_begin();
        fence();
        rst_n = 1'b0;
        registers_after_reset();
    endtask

    task automatic release_rst_n();
        rst_n = 1'b1;
        rst_release_time = $realtime;
    endtask

    // Every output that rst_n clears must be 0 six core cycles into the reset
    task automatic expect_outputs_reset();
        if ({tx_clk, tx_valid, tx_sof, tx_data, sts_ready, sts_irq, spi_miso, tdo} !== 23'h0)
            fail($sformatf("six cycles into rst_n: tx_clk %b tx_valid %b tx_sof %b tx_data %h sts_ready %b sts_irq %b spi_miso %b tdo %b",
                           tx_clk, tx_valid, tx_sof, tx_data, sts_ready, sts_irq, spi_miso, tdo));
    endtask

    task automatic pulse_rst_n(input real length_ns);
        assert_rst_n();
        #(6.0 * period_ns + 0.1);
        expect_outputs_reset();
        #(length_ns - 6.0 * period_ns - 0.1);
        release_rst_n();
    endtask

    // Ready again after the clear that follows rst_n
    task automatic recover(input string what);
        real elapsed;
        wait_ready_level(1'b1, CLEAR_CYCLES + 64, what);
        elapsed = cycles($realtime - rst_release_time);
        if (elapsed < real'(CLEAR_CYCLES))
            fail($sformatf("%s: ready %0.1f cycles after rst_n, the clear takes %0d", what, elapsed, CLEAR_CYCLES));
        disrupt_end();
    endtask

    // A clear or BIST started from a port; frames already sent can no longer come out
    real clear_start_time = 0.0;

    task automatic wait_clear(input string what);
        real start;
        wait_ready_level(1'b0, 64, $sformatf("%s start", what));
        fence();
        start = $realtime;
        clear_start_time = start;
        wait_ready_level(1'b1, CLEAR_CYCLES + 64, what);
        if (cycles($realtime - start) < real'(CLEAR_CYCLES) - 2.0)
            fail($sformatf("%s: sts_ready low for %0.1f cycles, the clear takes %0d", what, cycles($realtime - start), CLEAR_CYCLES));
        ready_rise_time = $realtime;
        disrupt_end();
    endtask

    task automatic expect_reset_registers(input string what);
        spi_read_burst(IRQ_ENABLE, 10);
        if (spi_data[0] !== 16'h0000)
            fail($sformatf("%s: IRQ_ENABLE %h", what, spi_data[0]));
        if (spi_data[3] !== 16'h0000)
            fail($sformatf("%s: FRAME_COUNT %h", what, spi_data[3]));
        if (spi_data[4] !== 16'h0000 || spi_data[5] !== 16'h0000 || spi_data[6] !== 16'h0000
                || spi_data[7] !== 16'h0000 || spi_data[8] !== 16'hFFFF)
            fail($sformatf("%s: ROW_SHIFT..CLAMP_HIGH read %h %h %h %h %h", what,
                           spi_data[4], spi_data[5], spi_data[6], spi_data[7], spi_data[8]));
        if (spi_data[9] !== 16'(lanes))
            fail($sformatf("%s: LANES %h", what, spi_data[9]));
        spi_read_burst(THRESHOLD, 16);
        for (int i = 0; i < 16; i++)
            if (spi_data[i] !== 16'h0000)
                fail($sformatf("%s: THRESHOLD_%0d reads %h", what, i, spi_data[i]));
    endtask

    // BIST data register: {fail[13:0], pass, done, busy}
    task automatic bist_command(input bit start, output logic [16:0] status);
        logic [63:0] value;
        tap_data({63'h0, start}, 17, value);
        status = value[16:0];
    endtask

    // Sustained workload

    task automatic test_workload();
        int count;
        int start;
        int span;
        real frame_cycles;
        start_chip(1'b0);
        $display("FIGURE lanes %0d", lanes);

        $readmemh("tests/cases/workload_matrix.hex", workload_matrix);
        $readmemh("tests/cases/workload_weights.hex", workload_weights);
        $readmemh("tests/cases/workload_creep.hex", workload_creep);
        $readmemh("tests/cases/workload_registers.hex", workload_registers);
        $readmemh("tests/cases/workload_commands.hex", workload_commands);
        $readmemh("tests/cases/workload_codes.hex", workload_codes);

        // Registers, in two bursts
        for (int n = 0; n < 5; n++) begin
            if (workload_registers[2 * n] !== ROW_SHIFT + 16'(n))
                fail("workload_registers.hex is not in register order");
            spi_data[n] = workload_registers[2 * n + 1];
        end
        spi_write_burst(ROW_SHIFT, 5);
        for (int n = 0; n < 15; n++)
            spi_data[n] = workload_registers[2 * n + 11];
        spi_write_burst(THRESHOLD + 16'd1, 15);

        spi_read_burst(ROW_SHIFT, 6);
        for (int n = 0; n < 5; n++)
            if (spi_data[n] !== workload_registers[2 * n + 1])
                fail($sformatf("register %h reads %h, written %h", ROW_SHIFT + 16'(n), spi_data[n], workload_registers[2 * n + 1]));
        spi_read_burst(THRESHOLD, 16);
        if (spi_data[0] !== 16'h0000)
            fail("THRESHOLD_0 does not read 0");
        for (int n = 1; n < 16; n++)
            if (spi_data[n] !== workload_registers[2 * n + 9])
                fail($sformatf("THRESHOLD_%0d reads %h, written %h", n, spi_data[n], workload_registers[2 * n + 9]));

        // Memories, one burst each
        for (int n = 0; n < 16384; n++)
            spi_data[n] = workload_matrix[n];
        spi_write_burst(16'h0000, 16384);
        for (int n = 0; n < 2048; n++)
            spi_data[n] = workload_weights[n];
        spi_write_burst(WEIGHT_BASE, 2048);
        for (int n = 0; n < 512; n++)
            spi_data[n] = workload_creep[n];
        spi_write_burst(CREEP_BASE, 512);

        // Read back a few stretches of each
        for (int round = 0; round < 3; round++) begin
            start = $urandom_range(0, 16384 - 8);
            spi_read_burst(16'(start), 8);
            for (int n = 0; n < 8; n++)
                if (spi_data[n] !== workload_matrix[start + n])
                    fail($sformatf("coefficient %h reads %h, written %h", start + n, spi_data[n], workload_matrix[start + n]));
            start = $urandom_range(0, 2048 - 8);
            spi_read_burst(16'(WEIGHT_BASE + start), 8);
            for (int n = 0; n < 8; n++)
                if (spi_data[n] !== workload_weights[start + n])
                    fail($sformatf("weight %h reads %h, written %h", start + n, spi_data[n], workload_weights[start + n]));
            start = $urandom_range(0, 512 - 8);
            spi_read_burst(16'(CREEP_BASE + start), 8);
            for (int n = 0; n < 8; n++)
                if (spi_data[n] !== workload_creep[start + n])
                    fail($sformatf("creep word %h reads %h, written %h", start + n, spi_data[n], workload_creep[start + n]));
        end

        // Frames at the maximum rate
        wait_cycles(16);
        $display("FIGURE workload_start_ns %0.0f", $realtime);
        workload_mode = 1'b1;
        send_frames(WORKLOAD_FRAMES, sweep_cycles / 2, 1'b0);
        drain();
        workload_mode = 1'b0;
        $display("FIGURE workload_end_ns %0.0f", $realtime);

        count = 0;
        for (int s = 0; s < WORKLOAD_FRAMES; s++)
            count += delivered[s];
        if (count != WORKLOAD_FRAMES)
            fail($sformatf("%0d of %0d workload frames came out", count, WORKLOAD_FRAMES));
        else begin
            frame_cycles = cycles(tx_time[WORKLOAD_FRAMES - 1] - tx_time[0]) / real'(WORKLOAD_FRAMES - 1);
            $display("FIGURE frame_cycles %0.2f", frame_cycles);
            $display("FIGURE latency_cycles %0d", int'($ceil(worst_latency)));

            // Bursts launch on core edges, so the span is a whole number of cycles and the bound is exact
            span = int'(cycles(tx_time[WORKLOAD_FRAMES - 1] - tx_time[0]));
            if (span > sweep_cycles * (WORKLOAD_FRAMES - 1))
                fail($sformatf("frame period %0.2f core cycles at %0d lanes, above 16384 / LANES", frame_cycles, lanes));
        end

        expect_register(OVERRUN_COUNT, 16'h0000, "overruns under the workload");
        expect_register(LINK_ERROR_COUNT, 16'h0000, "link errors under the workload");
        expect_register(FRAME_COUNT, 16'(WORKLOAD_FRAMES), "frames sent");
    endtask

    // Host rates against the hand-over rule

    // Each delivered frame must have waited as long as the lanes were busy, and no longer than the start
    // margin. Each lost frame must have faced a wait past the margin.
    task automatic check_handover(input int first, input int count, input logic [31:0] must_deliver,
                                  input logic [31:0] must_drop, input string name, output int drops);
        real base;
        real budget;
        real lanes_free;
        real expected_wait;
        real seen_wait;
        real longest_wait;
        int s;
        string pattern;
        drops = 0;
        pattern = "";
        longest_wait = 0.0;
        if (!delivered[first]) begin
            fail($sformatf("rates %s: the first frame, sent to idle lanes, did not come out", name));
            return;
        end
        base = cycles(tx_time[first] - last_time[first]);
        budget = real'(sweep_cycles + LATENCY_MARGIN) - base;
        lanes_free = -1.0e9;
        for (int n = 0; n < count; n++) begin
            s = first + n;
            expected_wait = lanes_free - cycles(last_time[s]);
            if (expected_wait < 0.0)
                expected_wait = 0.0;
            if (delivered[s]) begin
                pattern = {pattern, "1"};
                seen_wait = cycles(tx_time[s] - last_time[s]) - base;
                if (seen_wait > longest_wait)
                    longest_wait = seen_wait;
                if (seen_wait > expected_wait + WAIT_TOLERANCE || seen_wait < expected_wait - WAIT_TOLERANCE)
                    fail($sformatf("rates %s: frame %0d waited %0.1f cycles for the lanes, expected %0.1f", name, n, seen_wait, expected_wait));
                if (expected_wait > real'(start_margin) + WAIT_TOLERANCE)
                    fail($sformatf("rates %s: frame %0d delivered after a wait of %0.1f cycles, past the start margin of %0d",
                                   name, n, expected_wait, start_margin));
                lanes_free = cycles(tx_time[s]) - base + real'(sweep_cycles);
            end else begin
                pattern = {pattern, "0"};
                drops++;
                if (expected_wait < real'(start_margin) - WAIT_TOLERANCE)
                    fail($sformatf("rates %s: frame %0d dropped, but it would have waited only %0.1f cycles against a margin of %0d",
                                   name, n, expected_wait, start_margin));
            end
            if (must_deliver[n] && !delivered[s])
                fail($sformatf("rates %s: frame %0d dropped, the model delivers it", name, n));
            if (must_drop[n] && delivered[s])
                fail($sformatf("rates %s: frame %0d delivered, the model drops it", name, n));
        end
        $display("rates %-12s frames %s, unloaded latency %0.1f, longest wait %0.1f, wait the latency limit allows %0.1f",
                 name, pattern, base, longest_wait, budget);
    endtask

    task automatic test_rates();
        string names [0:4];
        logic [15:0] value;
        int first;
        int count;
        int drops;
        int scenario;
        names[0] = "slow";
        names[1] = "fast";
        names[2] = "too_fast";
        names[3] = "minimum_gap";
        names[4] = "back_to_back";
        start_chip(1'b0);
        load_light();
        $readmemh("tests/cases/rates.hex", rate_table);
        spi_write(IRQ_ENABLE, 16'h0001);

        for (int row = 0; row < 10; row++) begin
            if (rate_table[row * 7] != 32'(lanes))
                continue;
            scenario = int'(rate_table[row * 7 + 1]);
            count = int'(rate_table[row * 7 + 2]);
            spi_write(OVERRUN_COUNT, 16'h0000);
            spi_write(IRQ_STATUS, 16'h000F);
            wait_cycles(16);
            if (sts_irq !== 1'b0)
                fail("sts_irq high after the overrun flag was cleared");

            first = frames_sent;
            send_frames(count, int'(rate_table[row * 7 + 3]), rate_table[row * 7 + 4][0]);
            drain();
            check_handover(first, count, rate_table[row * 7 + 5], rate_table[row * 7 + 6], names[scenario], drops);

            spi_read(OVERRUN_COUNT, value);
            if (value != 16'(drops))
                fail($sformatf("rates %s: OVERRUN_COUNT %0d, %0d frames lost", names[scenario], value, drops));
            spi_read(IRQ_STATUS, value);
            if (value[0] !== (drops > 0) || sts_irq !== (drops > 0))
                fail($sformatf("rates %s: overrun flag %b and sts_irq %b after %0d lost frames", names[scenario], value[0], sts_irq, drops));
        end

        expect_register(LINK_ERROR_COUNT, 16'h0000, "link errors from the rate runs");
        expect_register(FRAME_COUNT, 16'(frames_delivered), "frames sent");
    endtask

    // Each reset alone in mid-traffic, then resets of minimum length alone and together

    task automatic test_resets();
        logic [15:0] value;
        logic [15:0] written [0:7];
        logic [3:0] captured;
        logic [63:0] bits;
        int first;
        int hit;
        int slot;
        int kind;
        int request;
        start_chip(1'b0);
        load_light();

        // rst_n alone, landing in the reception or the sweep of a frame, and every port used in the first cycle after
        for (int round = 0; round < 3; round++) begin
            slot = -1;
            fork
                send_frames(1, 130, 1'b0);
                begin
                    wait_cycles($urandom_range(0, 256 + sweep_cycles + 200));
                    #($urandom_range(0, int'(period_ns * 1000.0)) / 1000.0);
                    pulse_rst_n(RST_MIN_NS + $urandom_range(0, 200));
                    fork
                        begin
                            #(20.0);
                            expect_register(ID_REGISTER, CHIP_ID, "ID read with CSn falling 20 ns after rst_n");
                        end
                        begin
                            tck_move(1'b0);
                            expect_idcode("IDCODE in the first TCK cycle after rst_n");
                        end
                        begin
                            wait (!rx_busy);
                            slot = frames_sent;
                            send_frames(1, 130, 1'b0);
                        end
                    join
                end
            join
            recover("clear after rst_n in traffic");
            if (!refused[slot])
                fail("the frame sent straight after rst_n found sts_ready high");
            spi_read(IRQ_STATUS, value);
            if (value[3] !== 1'b1)
                fail("IRQ_STATUS.clear_done not set by the clear that follows rst_n");
            expect_reset_registers("after rst_n");
            wait_cycles(16);
            send_frames(1, 130, 1'b0);
            drain();
            check_delivery(frames_sent - 1, frames_sent - 1);
        end

        // trst_n alone in mid-traffic, the TAP left in Shift-DR; the traffic must not notice
        first = frames_sent;
        start_traffic();
        wait_cycles(sweep_cycles);
        tap_reset();
        tap_instruction(4'b1111, captured);
        tck_move(1'b1);
        tck_move(1'b0);
        tck_move(1'b0);
        tap_shift(64'($urandom), 5);
        #($urandom_range(0, 50000) / 1000.0);
        trst_n = 1'b0;
        #(TRST_MIN_NS + $urandom_range(0, 50));
        trst_n = 1'b1;
        tck_move(1'b0);
        expect_idcode("IDCODE in the first TCK cycle after trst_n");

        // CSn alone, cutting a burst in its fourth word, and a read right after the minimum CSn high time
        for (int n = 0; n < 8; n++) begin
            spi_data[n] = 16'($urandom_range(1, 16'hFFFF));
            written[n] = spi_data[n];
        end
        hit = 24 + 3 * 16 + $urandom_range(1, 15);
        spi_transfer(8'h02, 16'(100 * 128), 8, hit);
        spi_read_burst(16'(100 * 128), 8);
        for (int n = 0; n < 8; n++)
            if (spi_data[n] !== (n < 3 ? written[n] : 16'h0000))
                fail($sformatf("burst cut by CSn after edge %0d: C[100][%0d] reads %h", hit, n, spi_data[n]));

        wait_cycles(sweep_cycles);
        stop_traffic();
        drain();
        check_delivery(first, frames_sent - 1);

        // Minimum lengths, alone and together, at a random point of traffic, an SPI burst and a TAP scan
        first = frames_sent;
        start_traffic();
        for (int round = 0; round < 8; round++) begin
            kind = round % 4;
            wait_cycles($urandom_range(0, sweep_cycles));
            tap_reset();
            for (int n = 0; n < 4; n++) begin
                spi_data[n] = 16'($urandom_range(1, 16'hFFFF));
                written[n] = spi_data[n];
            end
            hit = $urandom_range(2, 24 + 64);
            fork
                spi_transfer(8'h02, 16'(101 * 128 + round * 4), 4, (kind >= 2) ? hit : -1);
                begin
                    tap_data(64'h0, 32, bits);
                    if (kind == 2 && bits[31:0] !== IDCODE)
                        fail($sformatf("IDCODE %h read while CSn alone was pulsed", bits[31:0]));
                end
                begin
                    wait (spi_edge == hit);
                    #(spi_half_ns + $urandom_range(0, 1000) / 1000.0);
                    if (kind == 1 || kind == 3)
                        trst_n = 1'b0;
                    if (kind == 0 || kind == 3)
                        assert_rst_n();
                    #(TRST_MIN_NS);
                    trst_n = 1'b1;
                    #(RST_MIN_NS - TRST_MIN_NS);
                    if (kind == 0 || kind == 3)
                        release_rst_n();
                end
            join
            if (kind == 0 || kind == 3)
                recover($sformatf("minimum-length reset, kind %0d", kind));

            spi_read_burst(16'(101 * 128 + round * 4), 4);
            for (int n = 0; n < 4; n++) begin
                request = 40 + 16 * n;
                if (kind == 1 || (kind == 2 && request <= hit) || (request + 16 <= hit)) begin
                    if (spi_data[n] !== written[n])
                        fail($sformatf("reset kind %0d after edge %0d: word %0d of the burst was lost", kind, hit, n));
                end else if (request > hit) begin
                    if (spi_data[n] !== 16'h0000)
                        fail($sformatf("reset kind %0d after edge %0d: word %0d of the burst was written", kind, hit, n));
                end
            end
            tap_reset();
            expect_idcode($sformatf("IDCODE after minimum-length reset, kind %0d", kind));
        end
        wait_cycles(sweep_cycles);
        stop_traffic();
        drain();
        check_delivery(first, frames_sent - 1);
        expect_register(LINK_ERROR_COUNT, 16'h0000, "link errors");
    endtask

    // rst_n in each core cycle of the transfers between clocks

    // Two frames, the second starting on the rx cycle after the first one's last word: both halves must be free
    task automatic expect_both_halves();
        int first;
        first = frames_sent;
        send_frames(1, 128, 1'b0);
        send_frames(1, sweep_cycles / 2, 1'b1);
        drain();
        check_delivery(first, first + 1);
    endtask

    task automatic test_crossings();
        logic [15:0] shadow [0:15];
        real target;
        start_chip(1'b0);
        load_light();
        for (int j = 0; j < 16; j++)
            shadow[j] = 16'h0000;

        // Frame toggle into the core: rst_n from 0 to 11 cycles after the last word
        for (int k = 0; k < 12; k++) begin
            send_frames(1, 128, 1'b0);
            target = last_time[frames_sent - 1] + real'(k) * period_ns + $urandom_range(0, 1000) / 1000.0;
            if (target > $realtime)
                #(target - $realtime);
            pulse_rst_n(RST_MIN_NS);
            recover($sformatf("rst_n %0d cycles after a last word", k));
        end
        expect_both_halves();

        // Release toggle back to the receiver: rst_n around the release of a half at the start of the last
        // pass. Every other cycle is enough here, since the receiver takes the toggle on rx_clk.
        for (int k = -2; k <= 8; k += 2) begin
            send_frames(1, 128, 1'b0);
            target = last_time[frames_sent - 1] + real'(8 + sweep_cycles - 128 + k) * period_ns;
            #(target - $realtime);
            pulse_rst_n(RST_MIN_NS);
            recover($sformatf("rst_n %0d cycles from a half release", k));
            expect_both_halves();
        end

        // SPI write request into the core: the write lands whole or not at all
        for (int k = 0; k < 12; k++) begin
            fork
                spi_write(16'(100 * 128 + k + 1), 16'h1000 + 16'(k));
                begin
                    wait (spi_edge == 40);
                    #(real'(k) * period_ns + $urandom_range(0, 1000) / 1000.0);
                    pulse_rst_n(RST_MIN_NS);
                end
            join
            recover($sformatf("rst_n %0d cycles after an SPI write request", k));
            spi_read_burst(16'(100 * 128), 14);
            for (int j = 0; j < 14; j++) begin
                if (j == k + 1 && spi_data[j] === 16'h1000 + 16'(k))
                    shadow[j] = spi_data[j];
                if (spi_data[j] !== shadow[j])
                    fail($sformatf("rst_n %0d cycles after writing C[100][%0d]: C[100][%0d] reads %h, expected %h",
                                   k, k + 1, j, spi_data[j], shadow[j]));
            end
        end

        // SPI read acknowledge back to the SPI side
        for (int k = 0; k < 12; k++) begin
            fork
                spi_read_burst(16'h0000, 2);
                begin
                    wait (spi_edge == 24);
                    #(real'(k) * period_ns + $urandom_range(0, 1000) / 1000.0);
                    pulse_rst_n(RST_MIN_NS);
                end
            join
            recover($sformatf("rst_n %0d cycles after an SPI read request", k));
            spi_read_burst(16'h0000, 2);
            if (spi_data[0] !== 16'h0001 || spi_data[1] !== 16'h0000)
                fail($sformatf("C[0][0..1] read %h %h after rst_n cut a read", spi_data[0], spi_data[1]));
        end
        expect_register(ID_REGISTER, CHIP_ID, "ID");
        expect_both_halves();
    endtask

    // SPI framing, aborted transfers, and accesses during traffic

    task automatic test_spi();
        logic [15:0] value;
        logic [15:0] kept;
        logic [15:0] replacement;
        logic [15:0] written [0:63];
        logic [7:0] commands [0:6];
        int first;
        int hit;
        int request;
        int base;
        bit seen;
        start_chip(1'b0);
        load_light();
        first = frames_sent;
        start_traffic();

        // An aborted transfer, then a good one
        spi_partial(8'h02, THRESHOLD + 16'd5, 16'h1234, 10);
        expect_register(ID_REGISTER, CHIP_ID, "ID after a transfer aborted at edge 10");

        // CSn high after each edge of a write
        for (int e = 0; e <= 40; e++) begin
            kept = 16'($urandom_range(0, 16'h7FFF));
            replacement = kept ^ 16'($urandom_range(1, 16'h7FFF));
            spi_write(THRESHOLD + 16'd5, kept);
            spi_partial(8'h02, THRESHOLD + 16'd5, replacement, e);
            expect_register(THRESHOLD + 16'd5, (e == 40) ? replacement : kept, $sformatf("write cut after edge %0d", e));
        end

        // CSn high after each edge of a read
        for (int e = 0; e <= 48; e++) begin
            spi_partial(8'h03, ID_REGISTER, 16'h0000, e);
            expect_register(THRESHOLD + 16'd5, replacement, $sformatf("read after a read cut at edge %0d", e));
        end

        // Commands other than read and write are ignored
        commands[0] = 8'h00;
        commands[1] = 8'h01;
        commands[2] = 8'h04;
        commands[3] = 8'h0B;
        commands[4] = 8'h82;
        commands[5] = 8'hFF;
        commands[6] = 8'h42;
        for (int c = 0; c < 7; c++) begin
            spi_partial(commands[c], THRESHOLD + 16'd5, ~replacement, 48);
            expect_register(THRESHOLD + 16'd5, replacement, $sformatf("after command %h", commands[c]));
        end

        // Memory bursts during traffic on entries that do not reach the tagged actuators:
        // coefficient rows 8 to 63, weights of actuators 64 to 119, creep terms of every untagged actuator
        for (int round = 0; round < 6; round++) begin
            case (round % 3)
                0: base = $urandom_range(8, 63) * 128 + $urandom_range(0, 112);
                1: base = WEIGHT_BASE + $urandom_range(64, 119) * 16;
                default: base = CREEP_BASE + $urandom_range(8, 119) * 4;
            endcase
            for (int n = 0; n < 16; n++) begin
                spi_data[n] = 16'($urandom);
                written[n] = spi_data[n];
            end
            spi_write_burst(16'(base), (round % 3 == 2) ? 4 : 16);
            spi_read_burst(16'(base), (round % 3 == 2) ? 4 : 16);
            for (int n = 0; n < ((round % 3 == 2) ? 4 : 16); n++)
                if (spi_data[n] !== written[n])
                    fail($sformatf("address %h reads %h during traffic, written %h", base + n, spi_data[n], written[n]));
        end

        // Lane 3 bank reads between the sweep's own. Row 11 shares the first bank of lane 3 with the
        // tagged rows 3 and 7, and its words get a high field above 1, so a read that reached the
        // products of those rows would change their codes. The 64 reads span more than a frame period.
        for (int n = 0; n < 64; n++) begin
            spi_data[n] = 16'($urandom_range(2, 16'h7FFF));
            written[n] = spi_data[n];
        end
        spi_write_burst(16'(11 * 128), 64);
        spi_read_burst(16'(11 * 128), 64);
        for (int n = 0; n < 64; n++)
            if (spi_data[n] !== written[n])
                fail($sformatf("C[11][%0d] reads %h during traffic, written %h", n, spi_data[n], written[n]));

        // Registers during traffic. THRESHOLD_1 keeps its value, since the light set-up uses it.
        for (int n = 0; n < 15; n++) begin
            spi_data[n] = (n == 0) ? LIGHT_THRESHOLD : 16'($urandom_range(0, 16'h7FFF));
            written[n] = spi_data[n];
        end
        spi_write_burst(THRESHOLD + 16'd1, 15);
        spi_write(IRQ_ENABLE, 16'h000A);
        spi_read_burst(ID_REGISTER, 32);
        if (spi_data[0] !== CHIP_ID || spi_data[1] !== 16'h0000 || spi_data[2][0] !== 1'b1 || spi_data[4] !== 16'h000A
                || spi_data[13] !== 16'(lanes) || spi_data[16] !== 16'h0000)
            fail($sformatf("register burst read ID %h CONTROL %h STATUS %h IRQ_ENABLE %h LANES %h THRESHOLD_0 %h",
                           spi_data[0], spi_data[1], spi_data[2], spi_data[4], spi_data[13], spi_data[16]));
        for (int n = 0; n < 15; n++)
            if (spi_data[17 + n] !== written[n])
                fail($sformatf("THRESHOLD_%0d reads %h during traffic, written %h", n + 1, spi_data[17 + n], written[n]));
        spi_write(IRQ_ENABLE, 16'h0000);

        // A sweep runs through most of each frame period under traffic, and never when the link is idle
        seen = 1'b0;
        for (int n = 0; n < 8 && !seen; n++) begin
            spi_read(STATUS, value);
            seen = value[2];
        end
        if (!seen)
            fail("STATUS.sweep_active never set under traffic");

        wait_cycles(sweep_cycles);
        stop_traffic();
        drain();
        check_delivery(first, frames_sent - 1);
        spi_read(STATUS, value);
        if (value[2:0] !== 3'b001)
            fail($sformatf("STATUS %h with the link idle", value));

        // Read-only and narrow registers, with no frame in flight since the shifts change the codes
        spi_write(ID_REGISTER, 16'h1234);
        spi_write(LANES_REGISTER, 16'h1234);
        spi_write(THRESHOLD, 16'h1234);
        spi_data[0] = 16'hFFFF;
        spi_data[1] = 16'hFFFF;
        spi_write_burst(ROW_SHIFT, 2);
        spi_write(THRESHOLD + 16'd1, 16'hFFFF);
        expect_register(ID_REGISTER, CHIP_ID, "ID after a write");
        expect_register(LANES_REGISTER, 16'(lanes), "LANES after a write");
        expect_register(THRESHOLD, 16'h0000, "THRESHOLD_0 after a write");
        expect_register(ROW_SHIFT, 16'h001F, "ROW_SHIFT width");
        expect_register(HYST_SHIFT, 16'h001F, "HYST_SHIFT width");
        expect_register(THRESHOLD + 16'd1, 16'h7FFF, "THRESHOLD_1 width");
        spi_data[0] = 16'h0000;
        spi_data[1] = 16'h0000;
        spi_write_burst(ROW_SHIFT, 2);
        spi_write(THRESHOLD + 16'd1, LIGHT_THRESHOLD);

        // Sum scaling just below saturation. With HYST_SHIFT 1 and THRESHOLD_1 63, a command of 0 and
        // then one of 0x7FFF leave actuators 1 and 121 with the sum 65471, so v must round up to
        // 0x7FE0 rather than saturate.
        hyst_shift = 5'd1;
        threshold_1 = 15'd63;
        spi_write(HYST_SHIFT, 16'(hyst_shift));
        spi_write(THRESHOLD + 16'd1, 16'(threshold_1));
        first = frames_sent;
        for (int n = 0; n < 2; n++) begin
            for (int i = 0; i < 128; i++)
                directed_command[i] = 16'($urandom);
            directed_command[1] = (n == 0) ? 16'h0000 : 16'h7FFF;
            directed_command[121] = directed_command[1];
            directed = 1'b1;
            send_frames(1, 128, 1'b0);
            directed = 1'b0;
            drain();
        end
        check_delivery(first, first + 1);
        hyst_shift = 5'd0;
        threshold_1 = LIGHT_THRESHOLD[14:0];
        spi_write(HYST_SHIFT, 16'h0000);
        spi_write(THRESHOLD + 16'd1, LIGHT_THRESHOLD);

        // Addresses outside the map: writes go nowhere, reads give 0
        spi_write(16'h4A00, 16'h5555);
        spi_write(16'hC000, 16'h5555);
        spi_write(16'h5000, 16'h5555);
        spi_write(16'h800E, 16'h5555);
        spi_write(16'h8021, 16'h5555);
        expect_register(16'h4A00, 16'h0000, "unmapped 4A00");
        expect_register(16'hC000, 16'h0000, "unmapped C000");
        expect_register(16'h5000, 16'h0000, "unmapped 5000");
        expect_register(16'h800E, 16'h0000, "unmapped 800E");
        expect_register(16'h8021, 16'h0000, "unmapped 8021");
        expect_register(CREEP_BASE, 16'h0000, "creep word 0 after writes outside the map");
        expect_register(16'h0000, 16'h0001, "C[0][0] after writes outside the map");
        expect_register(WEIGHT_BASE, 16'h0001, "W[0][0] after writes outside the map");
        expect_register(THRESHOLD + 16'd1, LIGHT_THRESHOLD, "THRESHOLD_1 after writes outside the map");

        // rst_n released in the middle of a long burst: the rest of the burst is ignored
        for (int n = 0; n < 48; n++) begin
            spi_data[n] = 16'($urandom_range(1, 16'hFFFF));
            written[n] = spi_data[n];
        end
        hit = 24 + 16 * 8 + $urandom_range(1, 16);
        fork
            spi_write_burst(16'(60 * 128), 48);
            begin
                wait (spi_edge == hit);
                #(spi_half_ns);
                pulse_rst_n(RST_MIN_NS);
            end
        join
        recover("rst_n during a burst");
        spi_read_burst(16'(60 * 128), 48);
        for (int n = 0; n < 48; n++) begin
            request = 40 + 16 * n;
            if (request + 16 <= hit && spi_data[n] !== written[n])
                fail($sformatf("word %0d of a burst, before rst_n at edge %0d, was lost", n, hit));
            if (request > hit && spi_data[n] !== 16'h0000)
                fail($sformatf("word %0d of a burst, after rst_n at edge %0d, was written", n, hit));
        end

        // Frames still right afterwards
        first = frames_sent;
        send_frames(2, sweep_cycles / 2, 1'b0);
        drain();
        check_delivery(first, frames_sent - 1);
    endtask

    // TAP with trst_n held high for the whole run

    task automatic test_jtag();
        logic [3:0] captured;
        logic [3:0] codes [0:12];
        logic [63:0] bits;
        logic [15:0] pattern;
        logic [15:0] value;
        int first;
        start_chip(1'b1);

        // rst_n alone has left the TAP in Test-Logic-Reset with IDCODE selected
        tck_move(1'b0);
        expect_idcode("IDCODE after rst_n with trst_n high");
        spi_read(STATUS, value);
        if (value[5:3] !== 3'b000)
            fail($sformatf("STATUS %h: BIST bits set without a start", value));

        // Instruction capture, IDCODE and BYPASS
        codes = '{4'b1111, 4'b0000, 4'b0010, 4'b0011, 4'b0101, 4'b0110, 4'b0111,
                  4'b1001, 4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
        for (int c = 0; c < 13; c++) begin
            tap_instruction(codes[c], captured);
            if (captured !== 4'b0001)
                fail($sformatf("Capture-IR gave %b", captured));
            pattern = 16'($urandom);
            tap_data({48'h0, pattern}, 17, bits);
            if (bits[16:0] !== {pattern, 1'b0})
                fail($sformatf("instruction %b: shifted %h through, read %h", codes[c], pattern, bits[16:0]));
        end
        tap_instruction(4'b0001, captured);
        expect_idcode("IDCODE instruction");
        tap_instruction(4'b1111, captured);
        tap_reset();
        expect_idcode("IDCODE after a TMS reset");

        // BIST register before any run
        tap_instruction(4'b1000, captured);
        tap_data(64'h0, 17, bits);
        if (bits[1:0] !== 2'b00)
            fail($sformatf("BIST register %h before any run", bits[16:0]));

        // Clock-gate override through the SCAN register, with traffic
        load_light();
        first = frames_sent;
        start_traffic();
        tap_instruction(4'b0100, captured);
        tap_data(64'h1, 1, bits);
        if (bits[0] !== 1'b0)
            fail("SCAN register not 0 after reset");
        tap_data(64'h1, 1, bits);
        if (bits[0] !== 1'b1)
            fail("SCAN register did not take 1");
        wait_cycles(2 * sweep_cycles);
        tap_data(64'h0, 1, bits);
        tap_data(64'h0, 1, bits);
        if (bits[0] !== 1'b0)
            fail("SCAN register did not take 0");

        // rst_n ends a JTAG session in Shift-DR
        tap_instruction(4'b1111, captured);
        tck_move(1'b1);
        tck_move(1'b0);
        tck_move(1'b0);
        tap_shift(64'h7, 3);
        pulse_rst_n(RST_MIN_NS);
        recover("rst_n in a JTAG session");
        tck_move(1'b0);
        expect_idcode("IDCODE after rst_n ended a session");

        wait_cycles(sweep_cycles);
        stop_traffic();
        drain();
        check_delivery(first, frames_sent - 1);

        // Test mode holds TDO at 0 whatever the TAP does, and the chip works again once it is left
        // and reset. The link-out low byte carries scan data there, so it is not looked at.
        disrupt_begin();
        fence();
        monitor_on = 1'b0;
        test_mode = 1'b1;
        trst_n = 1'b0;
        rst_n = 1'b0;
        #(RST_MIN_NS);
        rst_n = 1'b1;
        for (int n = 0; n < 40; n++) begin
            tck = 1'b1;
            #(TCK_HALF_NS);
            tck = 1'b0;
            #(TCK_HALF_NS);
            if (tdo !== 1'b0)
                fail("TDO not 0 in test mode");
        end
        test_mode = 1'b0;
        trst_n = 1'b1;
        pulse_rst_n(RST_MIN_NS);
        monitor_on = 1'b1;
        recover("reset after test mode");
        expect_register(ID_REGISTER, CHIP_ID, "ID after test mode");
        tck_move(1'b0);
        expect_idcode("IDCODE after test mode");
        load_light();
        first = frames_sent;
        send_frames(1, 128, 1'b0);
        drain();
        check_delivery(first, first);
    endtask

    // Clear, link errors, counters and interrupts

    // The first words of a frame, which the next first word must discard
    task automatic send_partial(input int words);
        int slot;
        slot = new_frame(0);
        refused[slot] = 1'b1;
        for (int i = 0; i < words; i++)
            rx_cycle(1'b1, i == 0, frame_command[slot][i]);
        rx_cycle(1'b0, 1'b0, 16'h0000);
    endtask

    task automatic test_clear();
        logic [15:0] value;
        int first;
        int slot;
        int least;
        int most;
        real start;
        start_chip(1'b0);
        load_light();
        spi_write(IRQ_ENABLE, 16'h000F);
        wait_cycles(16);
        if (sts_irq !== 1'b0)
            fail("sts_irq high with every flag clear");

        // Plain clear from idle, with SPI accesses and a whole frame inside it. The receiver is held in
        // reset, so the frame leaves no count at all.
        disrupt_begin();
        spi_write(CONTROL, 16'h0001);
        fork
            wait_clear("plain clear");
            begin
                wait_ready_level(1'b0, 64, "plain clear start");
                fork
                    begin
                        wait_cycles(40);
                        slot = frames_sent;
                        send_frames(1, 128, 1'b0);
                    end
                    begin
                        spi_read(STATUS, value);
                        if (value[1:0] !== 2'b10)
                            fail($sformatf("STATUS %h during the clear", value));
                        spi_write(16'(100 * 128), 16'h1234);
                    end
                join
            end
        join
        if (!refused[slot])
            fail("frame inside the clear found sts_ready high");
        wait_cycles(16);
        spi_read(IRQ_STATUS, value);
        if (value !== 16'h0008 || sts_irq !== 1'b1)
            fail($sformatf("IRQ_STATUS %h sts_irq %b after a clear with a frame inside", value, sts_irq));
        expect_register(OVERRUN_COUNT, 16'h0000, "overruns after a frame inside the clear");
        expect_register(LINK_ERROR_COUNT, 16'h0000, "link errors after a frame inside the clear");
        spi_write(IRQ_STATUS, 16'h000F);
        wait_cycles(16);
        if (sts_irq !== 1'b0)
            fail("sts_irq still high after every flag was cleared");
        expect_register(16'(100 * 128), 16'h0000, "C[100][0] written during the clear");
        expect_register(16'h0000, 16'h0001, "C[0][0] after a plain clear");
        expect_register(WEIGHT_BASE, 16'h0001, "W[0][0] after a plain clear");

        // A memory read during a clear gives 0, and a frame that runs past the end of the clear leaves a
        // link error for each word the released receiver takes. The receiver may leave reset when the
        // 512 cycles end, a little before sts_ready rises, and surely takes words from the fourth rx_clk
        // edge after it.
        disrupt_begin();
        spi_write(CONTROL, 16'h0001);
        fork
            wait_clear("plain clear");
            begin
                wait_ready_level(1'b0, 64, "plain clear start");
                fork
                    expect_register(16'h0000, 16'h0000, "C[0][0] read during the clear");
                    begin
                        wait_cycles(CLEAR_CYCLES - 120);
                        slot = frames_sent;
                        send_frames(1, 128, 1'b0);
                    end
                join
            end
        join
        least = 0;
        most = 0;
        for (int i = 0; i < 128; i++) begin
            if (first_time[slot] + real'(i) * rx_period_ns >= ready_rise_time + 4.0 * rx_period_ns)
                least++;
            if (first_time[slot] + real'(i) * rx_period_ns >= clear_start_time + real'(CLEAR_CYCLES - 2) * period_ns)
                most++;
        end
        spi_read(LINK_ERROR_COUNT, value);
        if (value < 16'(least) || value > 16'(most))
            fail($sformatf("LINK_ERROR_COUNT %0d after a frame ran out of a clear, expected %0d to %0d", value, least, most));
        expect_register(OVERRUN_COUNT, 16'h0000, "overruns after a frame ran out of a clear");
        spi_write(LINK_ERROR_COUNT, 16'h0000);

        // A second clear request restarts the clear
        disrupt_begin();
        spi_write(CONTROL, 16'h0001);
        wait_ready_level(1'b0, 64, "first clear");
        fence();
        start = $realtime;
        spi_write(CONTROL, 16'h0001);
        wait_ready_level(1'b1, 2 * CLEAR_CYCLES, "restarted clear");
        if (cycles($realtime - start) < real'(CLEAR_CYCLES) + 150.0)
            fail($sformatf("sts_ready low for %0.1f cycles over two clear requests", cycles($realtime - start)));
        disrupt_end();

        first = frames_sent;
        send_frames(1, 128, 1'b0);
        drain();
        check_delivery(first, first);

        // Clear in mid-traffic
        first = frames_sent;
        start_traffic();
        wait_cycles($urandom_range(sweep_cycles, 2 * sweep_cycles));
        disrupt_begin();
        spi_write(CONTROL, 16'h0001);
        wait_clear("clear in traffic");
        wait_cycles(2 * sweep_cycles);
        stop_traffic();
        drain();
        check_delivery(first, frames_sent - 1);

        // Link errors: a word with no frame, then a frame restarted by a new first word
        spi_write(LINK_ERROR_COUNT, 16'h0000);
        spi_write(OVERRUN_COUNT, 16'h0000);
        spi_write(IRQ_STATUS, 16'h000F);
        rx_cycle(1'b1, 1'b0, 16'($urandom));
        rx_cycle(1'b0, 1'b0, 16'h0000);
        wait_cycles(32);
        expect_register(LINK_ERROR_COUNT, 16'h0001, "link errors after a stray word");
        spi_read(IRQ_STATUS, value);
        if (value[1] !== 1'b1 || sts_irq !== 1'b1)
            fail($sformatf("IRQ_STATUS %h sts_irq %b after a link error", value, sts_irq));
        first = frames_sent;
        send_partial(60);
        send_frames(1, 128, 1'b0);
        drain();
        check_delivery(first + 1, first + 1);
        expect_register(LINK_ERROR_COUNT, 16'h0002, "link errors after a restarted frame");
        expect_register(OVERRUN_COUNT, 16'h0000, "overruns after a restarted frame");
        spi_read(IRQ_STATUS, value);
        if (value[2] !== 1'b1)
            fail($sformatf("IRQ_STATUS %h: frame-sent flag not set", value));
        spi_write(LINK_ERROR_COUNT, 16'h5A5A);
        expect_register(LINK_ERROR_COUNT, 16'h0000, "link errors after a clearing write");
        spi_write(IRQ_ENABLE, 16'h0004);
        spi_write(IRQ_STATUS, 16'h0002);
        wait_cycles(16);
        spi_read(IRQ_STATUS, value);
        if (value[1] !== 1'b0 || value[2] !== 1'b1 || sts_irq !== 1'b1)
            fail($sformatf("IRQ_STATUS %h sts_irq %b after clearing the link flag alone", value, sts_irq));
        spi_write(IRQ_ENABLE, 16'h0001);
        wait_cycles(16);
        if (sts_irq !== 1'b0)
            fail("sts_irq high with only a masked flag set");
        expect_register(IRQ_ENABLE, 16'h0001, "IRQ_ENABLE");

        // Clear with clear_all: every code falls to the offset
        disrupt_begin();
        tags_loaded = 1'b0;
        spi_write(CONTROL, 16'h0003);
        wait_clear("clear_all");
        expect_register(16'h0000, 16'h0000, "C[0][0] after clear_all");
        expect_register(WEIGHT_BASE, 16'h0000, "W[0][0] after clear_all");
        expect_register(OUT_OFFSET, 16'h7FFF, "OUT_OFFSET kept through clear_all");
        first = frames_sent;
        send_frames(1, 128, 1'b0);
        drain();
        check_delivery(first, first);
        expect_register(FRAME_COUNT, 16'(frames_delivered), "frames sent");
    endtask

    // Memory BIST over the TAP

    task automatic bist_wait_done(output logic [16:0] status, output real done_time);
        done_time = 0.0;
        for (int poll = 0; poll < 400; poll++) begin
            bist_command(1'b0, status);
            if (status[1] === 1'b1) begin
                done_time = tap_capture_time;
                return;
            end
        end
        fail("BIST not done after 400 polls");
    endtask

    task automatic expect_bist_pass(input logic [16:0] status, input string what);
        if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[2] !== 1'b1 || status[16:3] !== 14'h0)
            fail($sformatf("%s: BIST register %h (fail %h, pass %b, done %b, busy %b)", what,
                           status, status[16:3], status[2], status[1], status[0]));
    endtask

    task automatic test_bist();
        logic [16:0] status;
        logic [3:0] captured;
        logic [15:0] value;
        real start_time;
        real done_time;
        int first;
        start_chip(1'b0);
        load_light();
        tap_reset();
        tap_instruction(4'b1000, captured);
        bist_command(1'b0, status);
        if (status[1:0] !== 2'b00)
            fail($sformatf("BIST register %h before any run", status));

        // One frame first, so that the hand-over toggles stand at 1 when BIST starts
        first = frames_sent;
        send_frames(1, 128, 1'b0);
        drain();
        check_delivery(first, first);

        // BIST from idle, timed from the update of the start bit to the capture that shows done
        disrupt_begin();
        tags_loaded = 1'b0;
        bist_command(1'b1, status);
        start_time = tap_update_time;
        wait_ready_level(1'b0, 64, "BIST entry");
        fence();
        @(negedge clk);
        value[0] = tx_clk;
        @(negedge clk);
        if (tx_clk === value[0])
            fail("tx_clk stopped during BIST");
        spi_read(STATUS, value);
        if (value[3] !== 1'b1 || value[0] !== 1'b0)
            fail($sformatf("STATUS %h during BIST", value));
        expect_register(16'(5 * 128 + 5), 16'h0000, "coefficient read during BIST");
        spi_write(CONTROL, 16'h0001);
        bist_command(1'b1, status);
        if (status[0] !== 1'b1)
            fail($sformatf("BIST register %h while running", status));
        bist_wait_done(status, done_time);
        $display("FIGURE bist_cycles %0d", int'($ceil(cycles(done_time - start_time))));
        if (cycles(done_time - start_time) > real'(BIST_LIMIT))
            fail($sformatf("BIST took %0.0f core cycles", cycles(done_time - start_time)));
        expect_bist_pass(status, "BIST from idle");
        wait_ready_level(1'b1, CLEAR_CYCLES + 200, "clear after BIST");
        disrupt_end();

        // No frame may come out of the exit, and the second start must have been ignored
        for (int n = 0; n < sweep_cycles + 500; n++) begin
            @(posedge clk);
            if (sts_ready !== 1'b1) begin
                fail("sts_ready fell again after BIST; the start written while busy was kept");
                break;
            end
        end
        spi_read(STATUS, value);
        if (value[5:3] !== 3'b110 || value[0] !== 1'b1)
            fail($sformatf("STATUS %h after BIST", value));
        expect_register(16'h0000, 16'h0000, "C[0][0] after BIST");
        expect_register(WEIGHT_BASE, 16'h0000, "W[0][0] after BIST");
        expect_register(OUT_OFFSET, 16'h7FFF, "OUT_OFFSET kept through BIST");
        first = frames_sent;
        send_frames(1, 128, 1'b0);
        drain();
        check_delivery(first, first);

        // BIST started in mid-traffic
        load_light();
        first = frames_sent;
        start_traffic();
        wait_cycles($urandom_range(sweep_cycles, 2 * sweep_cycles));
        disrupt_begin();
        tags_loaded = 1'b0;
        bist_command(1'b1, status);
        wait_ready_level(1'b0, 64, "BIST entry in traffic");
        fence();
        bist_wait_done(status, done_time);
        expect_bist_pass(status, "BIST in traffic");
        wait_ready_level(1'b1, CLEAR_CYCLES + 200, "clear after BIST in traffic");
        disrupt_end();
        wait_cycles(2 * sweep_cycles);
        stop_traffic();
        drain();
        check_delivery(first, frames_sent - 1);

        // trst_n just after the start bit is updated: BIST runs once or not at all
        for (int k = 0; k < 2; k++) begin
            tap_instruction(4'b1000, captured);
            bist_command(1'b1, status);
            #(real'(k * 3) * period_ns);
            trst_n = 1'b0;
            #(TCK_HALF_NS);
            trst_n = 1'b1;
            disrupt_begin();
            wait_cycles(64);
            tck_move(1'b0);
            expect_idcode("IDCODE after trst_n");
            if (sts_ready === 1'b0) begin
                fence();
                wait_ready_level(1'b1, BIST_LIMIT + CLEAR_CYCLES + 200, "BIST after trst_n");
                spi_read(STATUS, value);
                if (value[5:3] !== 3'b110)
                    fail($sformatf("STATUS %h after a BIST run with trst_n at its start", value));
                tap_instruction(4'b1000, captured);
                bist_command(1'b0, status);
                expect_bist_pass(status, "BIST result read after trst_n");
            end
            disrupt_end();
        end

        // BIST started during a clear runs at once or after it, and a clear follows either way
        disrupt_begin();
        spi_write(CONTROL, 16'h0001);
        wait_ready_level(1'b0, 64, "clear before BIST");
        fence();
        tap_instruction(4'b1000, captured);
        bist_command(1'b1, status);
        wait_cycles(CLEAR_CYCLES);
        bist_wait_done(status, done_time);
        expect_bist_pass(status, "BIST started during a clear");
        wait_ready_level(1'b1, CLEAR_CYCLES + 200, "clear after BIST");
        disrupt_end();

        // rst_n during BIST
        tap_instruction(4'b1000, captured);
        disrupt_begin();
        bist_command(1'b1, status);
        wait_cycles(2000);
        pulse_rst_n(RST_MIN_NS);
        recover("rst_n during BIST");
        spi_read(STATUS, value);
        if (value[5:3] !== 3'b000)
            fail($sformatf("STATUS %h after rst_n during BIST", value));
        tck_move(1'b0);
        tap_instruction(4'b1000, captured);
        bist_command(1'b0, status);
        if (status[1:0] !== 2'b00)
            fail($sformatf("BIST register %h after rst_n", status));

        // A full run after the cut one finds every macro good
        disrupt_begin();
        tags_loaded = 1'b0;
        bist_command(1'b1, status);
        wait_ready_level(1'b0, 64, "BIST entry after rst_n");
        fence();
        bist_wait_done(status, done_time);
        expect_bist_pass(status, "BIST after a run cut by rst_n");
        wait_ready_level(1'b1, CLEAR_CYCLES + 200, "clear after BIST");
        disrupt_end();
        load_light();
        first = frames_sent;
        send_frames(2, sweep_cycles / 2, 1'b0);
        drain();
        check_delivery(first, frames_sent - 1);
    endtask
