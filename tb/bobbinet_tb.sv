`timescale 1ns/1ps

// Self-checking testbench of the Bobbinet-DMC chip, driven and observed at its pins

module bobbinet_tb;

    `include "tb/bench_chip.sv"

    // Run selection
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($urandom(seed));
        registers_after_reset();
        clear_states();
        case (test_name)
            "workload":         watchdog_ns = 16.0e6;
            "rates":            watchdog_ns = 3.0e6;
            "bist":             watchdog_ns = 3.0e6;
            "releases":         watchdog_ns = 3.0e6;
            "sweep_cut":        watchdog_ns = 4.0e6;
            "row_shift_write":  watchdog_ns = 4.0e6;
            default:            watchdog_ns = 2.0e6;
        endcase
        $display("run %s, seed %0d, clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, period_ns, rx_period_ns);
        clocks_set = 1'b1;

        case (test_name)
            "workload":         test_workload();
            "rates":            test_rates();
            "resets":           test_resets();
            "crossings":        test_crossings();
            "spi":              test_spi();
            "jtag":             test_jtag();
            "clear":            test_clear();
            "bist":             test_bist();
            "releases":         test_releases();
            "sweep_cut":        test_sweep_cut();
            "bist_stopped_tck": test_bist_stopped_tck();
            "row_shift_write":  test_row_shift_write();
            default:            fail($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
