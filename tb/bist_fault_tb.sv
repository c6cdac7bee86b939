`timescale 1ns/1ps

// Memory BIST with a stuck data bit on one macro read port, then a clean run

module bist_fault_tb;

    `include "tb/bench_chip.sv"

    // Fault site
    string fault_macro = "u_coef_bank_4";
    string fault_port = "A";
    int    fault_bit = 17;
    string fault_scope;
    bit    fault_armed = 1'b0;
    int    fault_probes = 0;

    // Fail bit of each macro in the BIST data register
    function automatic int fail_index(input string name);
        string names [0:13] = '{"u_coef_bank_0", "u_coef_bank_1", "u_coef_bank_2", "u_coef_bank_3",
                                "u_coef_bank_4", "u_coef_bank_5", "u_coef_bank_6", "u_coef_bank_7",
                                "u_hyst_weights", "u_hyst_state_0", "u_hyst_state_1", "u_creep_memory",
                                "u_rx_buffer", "u_out_buffer"};
        for (int m = 0; m < 14; m++)
            if (names[m] == name)
                return m;
        return -1;
    endfunction

    task automatic test_bist_fault();
        logic [16:0] status;
        logic [16:0] expected;
        logic [3:0] captured;
        logic [15:0] value;
        real done_time;
        int first;
        int macro;
        macro = fail_index(fault_macro);
        if (macro < 0) begin
            fail($sformatf("no macro named %s", fault_macro));
            return;
        end
        expected = {14'(1 << macro), 3'b010};

        start_chip(1'b0);
        tap_reset();
        tap_instruction(4'b1000, captured);

        // Run with the fault
        fault_scope = {"bist_fault_tb.dut.u_core.", fault_macro, ".u_macro.u_fault"};
        fault_armed = 1'b1;
        #1.0;
        if (fault_probes != 1)
            fail($sformatf("%0d probes took the fault at %s", fault_probes, fault_scope));
        disrupt_begin();
        bist_command(1'b1, status);
        wait_ready_level(1'b0, 64, "BIST entry with a faulty macro");
        fence();
        bist_wait_done(status, done_time);
        fault_armed = 1'b0;
        $display("faulty run: BIST register %h (fail %h, pass %b, done %b, busy %b)",
                 status, status[16:3], status[2], status[1], status[0]);
        if (status !== expected)
            fail($sformatf("BIST with %s port %s bit %0d stuck at 0: register %h, expected %h",
                           fault_macro, fault_port, fault_bit, status, expected));
        wait_ready_level(1'b1, CLEAR_CYCLES + 200, "clear after a failing BIST");
        disrupt_end();

        // The result holds while the chip is idle
        wait_cycles(1000);
        bist_command(1'b0, status);
        if (status !== expected)
            fail($sformatf("BIST register %h while idle after a failing run, expected %h", status, expected));
        spi_read(STATUS, value);
        if (value[5:3] !== 3'b010 || value[0] !== 1'b1)
            fail($sformatf("STATUS %h after a failing BIST", value));

        // Clean run
        disrupt_begin();
        bist_command(1'b1, status);
        if (status !== expected)
            fail($sformatf("BIST register %h captured with the second start, expected %h", status, expected));
        wait_ready_level(1'b0, 64, "BIST entry after the fault");
        fence();
        bist_command(1'b0, status);
        if (status !== 17'h00001)
            fail($sformatf("BIST register %h while the clean run is busy", status));
        bist_wait_done(status, done_time);
        $display("clean run: BIST register %h (fail %h, pass %b, done %b, busy %b)",
                 status, status[16:3], status[2], status[1], status[0]);
        expect_bist_pass(status, "BIST after the fault was removed");
        wait_ready_level(1'b1, CLEAR_CYCLES + 200, "clear after the clean BIST");
        disrupt_end();
        spi_read(STATUS, value);
        if (value[5:3] !== 3'b110)
            fail($sformatf("STATUS %h after the clean BIST", value));

        // Frames again
        load_light();
        first = frames_sent;
        send_frames(1, 128, 1'b0);
        drain();
        check_delivery(first, first);
    endtask

    // Run selection
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("macro=%s", fault_macro));
        void'($value$plusargs("port=%s", fault_port));
        void'($value$plusargs("bit=%d", fault_bit));
        void'($urandom(seed));
        registers_after_reset();
        clear_states();
        watchdog_ns = 2.0e6;
        $display("run %s, seed %0d, %s port %s bit %0d, clk %0.3f ns, rx_clk %0.3f ns",
                 test_name, seed, fault_macro, fault_port, fault_bit, period_ns, rx_period_ns);
        clocks_set = 1'b1;

        case (test_name)
            "bist_fault": test_bist_fault();
            default:      fail($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule

// Stuck-at-0 probes
// A macro is reached through a nested path in the RTL but through one escaped instance name in
// the flattened netlist that mutant runs use, so the probes are bound by macro type and each one
// compares its own %m, which reads the same in both, with the fault scope.

module bist_fault_probe_1p_512x64;
    bit selected;

    always @(bist_fault_tb.fault_armed) begin
        selected = bist_fault_tb.fault_armed && $sformatf("%m") == bist_fault_tb.fault_scope;
        if (selected)
            bist_fault_tb.fault_probes++;
    end

    for (genvar b = 0; b < 64; b++) begin : g_a
        always @(selected)
            if (selected && bist_fault_tb.fault_port == "A" && bist_fault_tb.fault_bit == b)
                force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[b] = 1'b0;
            else
                release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[b];
    end
endmodule

module bist_fault_probe_2p_512x32;
    bit selected;

    always @(bist_fault_tb.fault_armed) begin
        selected = bist_fault_tb.fault_armed && $sformatf("%m") == bist_fault_tb.fault_scope;
        if (selected)
            bist_fault_tb.fault_probes++;
    end

    for (genvar b = 0; b < 32; b++) begin : g_ab
        always @(selected)
            if (selected && bist_fault_tb.fault_port == "A" && bist_fault_tb.fault_bit == b)
                force RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[b] = 1'b0;
            else
                release RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[b];

        always @(selected)
            if (selected && bist_fault_tb.fault_port == "B" && bist_fault_tb.fault_bit == b)
                force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[b] = 1'b0;
            else
                release RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[b];
    end
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_fault_probe_1p_512x64 u_fault ();
bind RM_IHPSG13_2P_512x32_c2_bm_bist bist_fault_probe_2p_512x32 u_fault ();
