// Pins, clocks, scoreboard and reporting shared by the bench tops

    // Register map
    localparam logic [15:0] ID_REGISTER         = 16'h8000;
    localparam logic [15:0] CONTROL             = 16'h8001;
    localparam logic [15:0] STATUS              = 16'h8002;
    localparam logic [15:0] IRQ_STATUS          = 16'h8003;
    localparam logic [15:0] IRQ_ENABLE          = 16'h8004;
    localparam logic [15:0] OVERRUN_COUNT       = 16'h8005;
    localparam logic [15:0] LINK_ERROR_COUNT    = 16'h8006;
    localparam logic [15:0] FRAME_COUNT         = 16'h8007;
    localparam logic [15:0] ROW_SHIFT           = 16'h8008;
    localparam logic [15:0] HYST_SHIFT          = 16'h8009;
    localparam logic [15:0] OUT_OFFSET          = 16'h800A;
    localparam logic [15:0] LANES_REGISTER      = 16'h800D;
    localparam logic [15:0] THRESHOLD           = 16'h8010;
    localparam logic [15:0] WEIGHT_BASE         = 16'h4000;
    localparam logic [15:0] CREEP_BASE          = 16'h4800;

    localparam logic [15:0] CHIP_ID             = 16'hB0B1;
    localparam logic [31:0] IDCODE              = 32'h1B0B1001;
    localparam int          CLEAR_CYCLES        = 512;
    localparam int          LATENCY_MARGIN      = 250;
    localparam int          BIST_LIMIT          = 20000;
    localparam int          SLOTS               = 512;

    // Pins
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        trst_n = 1'b1;
    logic        tck = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    wire         tdo;
    logic        rx_clk = 1'b0;
    logic        rx_valid = 1'b0;
    logic        rx_sof = 1'b0;
    logic [15:0] rx_data = 16'h0000;
    wire         tx_clk;
    wire         tx_valid;
    wire         tx_sof;
    wire  [15:0] tx_data;
    logic        spi_sclk = 1'b0;
    logic        spi_csn = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire         sts_irq;
    wire         sts_ready;

    bobbinet dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .trst_n    (trst_n),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .rx_clk    (rx_clk),
        .rx_valid  (rx_valid),
        .rx_sof    (rx_sof),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_sof    (tx_sof),
        .tx_data   (tx_data),
        .spi_sclk  (spi_sclk),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .sts_irq   (sts_irq),
        .sts_ready (sts_ready)
    );

    // Run settings. The workload runs rx_clk at exactly twice the core period, as 60 and 120 MHz are
    // meant, so that a host at the maximum rate sends one frame per P core cycles. The other runs keep
    // 16.667 ns and let the phase of the two clocks drift.
    string test_name = "workload";
    int    seed = 1;
    real   period_ns = 8.333;
    real   rx_period_ns = 16.667;
    real   watchdog_ns = 4.0e6;
    bit    clocks_set = 1'b0;
    int    errors = 0;

    // What the chip was told, as far as the expected codes depend on it
    int          lanes = 8;
    int          sweep_cycles = 2048;
    int          start_margin = 187;
    logic [4:0]  row_shift;
    logic [4:0]  hyst_shift;
    logic [15:0] out_offset;
    logic [15:0] clamp_low;
    logic [15:0] clamp_high;
    logic [14:0] threshold_1;
    bit          tags_loaded = 1'b0;
    bit          workload_mode = 1'b0;

    // Workload vectors
    logic [15:0] workload_matrix   [0:16383];
    logic [15:0] workload_weights  [0:2047];
    logic [15:0] workload_creep    [0:511];
    logic [15:0] workload_registers[0:39];
    logic [15:0] workload_commands [0:767];
    logic [15:0] workload_codes    [0:767];
    logic [31:0] rate_table        [0:69];
    localparam int WORKLOAD_FRAMES = 6;

    // Commands of the next frames, in place of random words, while directed is set
    bit          directed = 1'b0;
    logic [15:0] directed_command [0:127];

    // Frames sent, and what became of them
    logic [15:0] frame_command [0:SLOTS-1][0:127];
    int          workload_frame[0:SLOTS-1];
    real         first_time    [0:SLOTS-1];
    real         last_time     [0:SLOTS-1];
    real         tx_time       [0:SLOTS-1];
    bit          delivered     [0:SLOTS-1];
    bit          refused       [0:SLOTS-1];
    int          frames_sent = 0;
    int          frames_delivered = 0;
    int          next_candidate = 0;
    real         worst_latency = 0.0;

    // Windows in which a reset, clear or BIST may cost frames
    real disruption_begin [0:63];
    real disruption_end   [0:63];
    int  disruptions = 0;
    bit  disrupted = 1'b0;
    real ready_rise_time = 0.0;

    `include "tb/bench_host.sv"
    `include "tb/bench_tests.sv"
    `include "tb/bench_boundaries.sv"
    `include "tb/bench_corner_cases.sv"

    // Reporting
    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.1f ns: %s", $realtime, message);
        if (errors >= 20)
            finish_run();
    endtask

    task automatic finish_run();
        int count;
        count = 0;
        for (int s = 0; s < frames_sent; s++)
            count += refused[s];
        $display("%0d frames sent, %0d came out, %0d sent while the chip was not ready", frames_sent, frames_delivered, count);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    function automatic real cycles(input real nanoseconds);
        return nanoseconds / period_ns;
    endfunction

    // Clocks
    initial begin
        int core_ps;
        wait (clocks_set);
        core_ps = int'(period_ns * 1000.0);
        #($urandom_range(0, core_ps) / 1000.0);
        forever begin
            clk = 1'b1;
            #((core_ps / 2) / 1000.0);
            clk = 1'b0;
            #((core_ps - core_ps / 2) / 1000.0);
        end
    end

    // A run may change the rx_clk period between frames, and may hold rx_clk low for rx_pause_ns
    // before its next rising edge
    real rx_pause_ns = 0.0;

    initial begin
        int rx_ps;
        wait (clocks_set);
        rx_ps = int'(rx_period_ns * 1000.0);
        #($urandom_range(0, rx_ps) / 1000.0);
        forever begin
            rx_ps = int'(rx_period_ns * 1000.0);
            rx_clk = 1'b1;
            #((rx_ps / 2) / 1000.0);
            rx_clk = 1'b0;
            #((rx_ps - rx_ps / 2) / 1000.0);
            if (rx_pause_ns > 0.0) begin
                #(rx_pause_ns);
                rx_pause_ns = 0.0;
            end
        end
    end

    real rx_edge_time = 0.0;
    always @(posedge rx_clk)
        rx_edge_time = $realtime;

    // The light set-up. Tagged actuators get C[a][a] = 1 and W[a][0] = 1. A few of them also carry a play
    // operator (W[a][1] = 1 with THRESHOLD_1) or creep terms, so that states left over from a clear,
    // reset or BIST change their codes. Every other coefficient, weight and creep term is zero.
    localparam logic [15:0] LIGHT_THRESHOLD = 16'd1000;
    localparam logic [15:0] LIGHT_ALPHA [0:1] = '{16'h4000, 16'h1000};
    localparam logic [15:0] LIGHT_BETA  [0:1] = '{16'h2000, 16'hF000};

    function automatic bit unit_path(input int actuator);
        return actuator < 8 || actuator >= 120;
    endfunction

    function automatic bit has_play(input int actuator);
        return actuator == 1 || actuator == 2 || actuator == 121 || actuator == 122;
    endfunction

    function automatic bit has_creep(input int actuator);
        return actuator == 2 || actuator == 3 || actuator == 122 || actuator == 123;
    endfunction

    // The spread set-up reaches every operator group. Each actuator gets C[a][a] = SPREAD_COEFFICIENT,
    // and in group g the weight SPREAD_WEIGHT on operator 4g (threshold 0) and on operator 4g + 1
    // (threshold SPREAD_THRESHOLD[g]). The creep coefficients stay zero.
    localparam logic [15:0] SPREAD_COEFFICIENT = 16'h4000;
    localparam logic [15:0] SPREAD_WEIGHT = 16'h0800;
    localparam logic [14:0] SPREAD_THRESHOLD [0:3] = '{15'd2000, 15'd4000, 15'd8000, 15'd12000};
    bit spread_loaded = 1'b0;

    function automatic longint saturate(input longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return value;
    endfunction

    function automatic longint round_shift(input longint value, input int shift);
        if (shift == 0)
            return value;
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint play(input longint state, input longint x, input longint radius);
        if (state < x - radius)
            return x - radius;
        if (state > x + radius)
            return x + radius;
        return state;
    endfunction

    // Operator and creep states, as the chip should hold them
    longint play_state [0:127];
    longint creep_state [0:127][0:1];
    longint spread_state [0:127][0:3];

    task automatic clear_states();
        for (int a = 0; a < 128; a++) begin
            play_state[a] = 0;
            creep_state[a][0] = 0;
            creep_state[a][1] = 0;
            for (int g = 0; g < 4; g++)
                spread_state[a][g] = 0;
        end
    endtask

    // Code of one actuator for one command. With commit the states move on, as for a delivered frame.
    function automatic logic [15:0] light_code(input int actuator, input logic [15:0] command, input logic [4:0] shift,
                                               input bit commit);
        longint x;
        longint state;
        longint sum;
        longint v;
        longint y;
        longint errors [0:1];
        longint t;
        x = 0;
        if (spread_loaded)
            x = saturate(round_shift(longint'($signed(SPREAD_COEFFICIENT)) * longint'($signed(command)), int'(shift)));
        else if (tags_loaded && unit_path(actuator))
            x = saturate(round_shift(longint'($signed(command)), int'(shift)));
        sum = x;
        if (tags_loaded && has_play(actuator)) begin
            state = play(play_state[actuator], x, longint'(threshold_1));
            sum += state;
            if (commit)
                play_state[actuator] = state;
        end
        if (spread_loaded) begin
            sum = 0;
            for (int g = 0; g < 4; g++) begin
                state = play(spread_state[actuator][g], x, longint'(SPREAD_THRESHOLD[g]));
                sum += longint'($signed(SPREAD_WEIGHT)) * (x + state);
                if (commit)
                    spread_state[actuator][g] = state;
            end
        end
        v = saturate(round_shift(sum, int'(hyst_shift)));
        y = v;
        if (tags_loaded && has_creep(actuator)) begin
            for (int k = 0; k < 2; k++)
                errors[k] = v - creep_state[actuator][k];
            y = saturate(v + round_shift(longint'($signed(LIGHT_BETA[0])) * errors[0]
                                         + longint'($signed(LIGHT_BETA[1])) * errors[1], 15));
            if (commit)
                for (int k = 0; k < 2; k++)
                    creep_state[actuator][k] += round_shift(longint'(LIGHT_ALPHA[k]) * errors[k], 16);
        end
        t = y + longint'($signed(out_offset));
        if (t < longint'(clamp_low))
            t = longint'(clamp_low);
        if (t > longint'(clamp_high))
            t = longint'(clamp_high);
        return t[15:0];
    endfunction

    function automatic logic [15:0] expected_code(input int slot, input int actuator, input bit commit);
        if (workload_frame[slot] >= 0)
            return workload_codes[workload_frame[slot] * 128 + actuator];
        return light_code(actuator, frame_command[slot][actuator], row_shift, commit);
    endfunction

    // While a ROW_SHIFT write is in flight, each actuator may use the old or the new value, and its
    // states move on with the value that gave its code
    bit         row_shift_either = 1'b0;
    logic [4:0] row_shift_other;

    function automatic bit other_shift_code(input int slot, input int actuator, input logic [15:0] code);
        return row_shift_either && workload_frame[slot] < 0 && code !== expected_code(slot, actuator, 1'b0)
            && code === light_code(actuator, frame_command[slot][actuator], row_shift_other, 1'b0);
    endfunction

    function automatic bit code_allowed(input int slot, input int actuator, input logic [15:0] code);
        return code === expected_code(slot, actuator, 1'b0) || other_shift_code(slot, actuator, code);
    endfunction

    function automatic void commit_code(input int slot, input int actuator, input logic [15:0] code);
        if (other_shift_code(slot, actuator, code))
            void'(light_code(actuator, frame_command[slot][actuator], row_shift_other, 1'b1));
        else
            void'(expected_code(slot, actuator, 1'b1));
    endfunction

    function automatic string expected_text(input int slot, input int actuator);
        if (!row_shift_either || workload_frame[slot] >= 0)
            return $sformatf("%h", expected_code(slot, actuator, 1'b0));
        return $sformatf("%h or %h", expected_code(slot, actuator, 1'b0),
                         light_code(actuator, frame_command[slot][actuator], row_shift_other, 1'b0));
    endfunction

    task automatic registers_after_reset();
        row_shift   = 5'd0;
        hyst_shift  = 5'd0;
        out_offset  = 16'h0000;
        clamp_low   = 16'h0000;
        clamp_high  = 16'hFFFF;
        threshold_1 = 15'd0;
    endtask

    // Scoreboard
    function automatic int new_frame(input int workload_index);
        int slot;
        slot = frames_sent;
        if (slot >= SLOTS) begin
            $display("ERROR: more than %0d frames in one run", SLOTS);
            return SLOTS - 1;
        end
        workload_frame[slot] = workload_mode ? workload_index : -1;
        for (int i = 0; i < 128; i++)
            frame_command[slot][i] = workload_mode ? workload_commands[workload_index * 128 + i]
                                   : directed ? directed_command[i] : 16'($urandom);
        delivered[slot] = 1'b0;
        refused[slot] = 1'b0;
        frames_sent = slot + 1;
        return slot;
    endfunction

    // A reset, clear or BIST ends every frame already sent, so later drive codes must come from later
    // frames, computed from zero states
    task automatic fence();
        next_candidate = frames_sent;
        clear_states();
    endtask

    task automatic disrupt_begin();
        if (!disrupted && disruptions < 64)
            disruption_begin[disruptions] = $realtime;
        disrupted = 1'b1;
    endtask

    task automatic disrupt_end();
        if (disruptions < 64) begin
            disruption_end[disruptions] = $realtime + 10.0 * rx_period_ns;
            disruptions++;
        end
        burst_length = 0;
        disrupted = 1'b0;
    endtask

    // Drive codes at the link-out pins, sampled in the middle of each tx_clk period
    logic [15:0] burst [0:127];
    int          burst_length = 0;
    real         burst_start_time = -1.0e9;
    real         tx_rise_time = 0.0;
    real         tx_last_rise = -1.0;
    bit          monitor_on = 1'b0;

    always @(posedge tx_clk) begin
        if (monitor_on && !disrupted && tx_last_rise > 0.0 && $realtime - tx_last_rise < 3.0 * period_ns
                && ($realtime - tx_last_rise > 2.0 * period_ns + 0.01 || $realtime - tx_last_rise < 2.0 * period_ns - 0.01))
            fail($sformatf("tx_clk period %0.3f ns, expected two core periods", $realtime - tx_last_rise));
        tx_last_rise = $realtime;
        tx_rise_time = $realtime;
    end

    always @(negedge tx_clk) begin
        if (monitor_on) begin
            if (tx_valid === 1'b1) begin
                if (tx_sof === 1'b1) begin
                    if (burst_length != 0 && !disrupted)
                        fail($sformatf("tx_sof after %0d words of a burst", burst_length));
                    if (cycles(tx_rise_time - burst_start_time) < real'(sweep_cycles) - 0.5)
                        fail($sformatf("burst started %0.1f core cycles after the one before", cycles(tx_rise_time - burst_start_time)));
                    burst_start_time = tx_rise_time;
                    burst_length = 0;
                end else if (burst_length == 0 && !disrupted) begin
                    fail("tx_valid without tx_sof on the first word of a burst");
                end
                if (tx_sof === 1'b1 || burst_length != 0) begin
                    burst[burst_length] = tx_data;
                    burst_length++;
                    if (burst_length == 128) begin
                        burst_received(tx_rise_time);
                        burst_length = 0;
                    end
                end
            end else begin
                if (tx_valid !== 1'b0 || tx_sof !== 1'b0 || tx_data !== 16'h0000)
                    fail($sformatf("link-out idle with tx_valid %b tx_sof %b tx_data %h", tx_valid, tx_sof, tx_data));
                if (burst_length != 0 && !disrupted)
                    fail($sformatf("burst ended after %0d words", burst_length));
                burst_length = 0;
            end
        end
    end

    // Outputs may change only at the core edge that raises tx_clk
    logic [17:0] tx_pins_before;
    always @(negedge clk) begin
        if (monitor_on && !disrupted && rst_n && {tx_valid, tx_sof, tx_data} !== tx_pins_before && tx_clk !== 1'b1)
            fail("link-out outputs changed on a core edge that did not raise tx_clk");
        tx_pins_before = {tx_valid, tx_sof, tx_data};
    end

    task automatic burst_received(input real launch_time);
        int match;
        int closest;
        int fewest;
        int mismatch;
        int first_wrong;
        real latency;
        match = -1;
        closest = -1;
        fewest = 129;
        for (int s = next_candidate; s < frames_sent && match < 0; s++) begin
            if (refused[s])
                continue;
            mismatch = 0;
            for (int i = 0; i < 128; i++)
                if (!code_allowed(s, i, burst[i]))
                    mismatch++;
            if (mismatch == 0)
                match = s;
            if (mismatch < fewest) begin
                fewest = mismatch;
                closest = s;
            end
        end

        // A burst that a reset or clear overtook may belong to a fenced frame
        if (match < 0 && disrupted)
            return;

        // Report a wrong burst against the sent frame it resembles most, and take it as that frame
        if (match < 0 && closest < 0) begin
            fail("a burst of drive codes came out with no frame to answer");
            return;
        end
        if (match < 0) begin
            first_wrong = 0;
            while (code_allowed(closest, first_wrong, burst[first_wrong]))
                first_wrong++;
            fail($sformatf("frame %0d came out with %0d wrong drive codes, first code %0d is %h, expected %s",
                           closest, fewest, first_wrong, burst[first_wrong], expected_text(closest, first_wrong)));
            match = closest;
        end
        for (int i = 0; i < 128; i++)
            commit_code(match, i, burst[i]);
        delivered[match] = 1'b1;
        tx_time[match] = launch_time;
        frames_delivered++;
        next_candidate = match + 1;
        latency = cycles(launch_time - last_time[match]);
        if (latency > worst_latency)
            worst_latency = latency;
        if (latency > real'(sweep_cycles + LATENCY_MARGIN))
            fail($sformatf("frame %0d latency %0.1f core cycles, limit %0d", match, latency, sweep_cycles + LATENCY_MARGIN));
    endtask

    // Every frame that no disruption touched must have come out
    task automatic check_delivery(input int first, input int last);
        real start;
        real finish;
        bit exempt;
        for (int s = first; s <= last; s++) begin
            start = first_time[s];
            finish = last_time[s] + real'(sweep_cycles + LATENCY_MARGIN + 100) * period_ns;
            exempt = refused[s];
            for (int d = 0; d < disruptions; d++)
                if (start <= disruption_end[d] && finish >= disruption_begin[d])
                    exempt = 1'b1;
            if (!exempt && !delivered[s])
                fail($sformatf("frame %0d (sent at %0.1f ns) never came out", s, start));
        end
    endtask

    // Watchdog
    initial begin
        wait (clocks_set);
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
    end
