`timescale 1ns/1ps

// Four-state check of the chip pins after a reset from unknown flop state

module reset_xcheck_tb;

    localparam real CLK_HALF_NS    = 8.333 / 2.0;
    localparam real RX_CLK_HALF_NS = 16.667 / 2.0;
    localparam real TCK_HALF_NS    = 50.0 / 2.0;
    localparam real RESET_NS       = 200.0;
    localparam real SETTLE_NS      = 100.0;
    localparam int  RUN_CYCLES     = 800;
    localparam int  REPORT_LIMIT   = 20;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        test_mode;
    logic        rx_clk = 1'b0;
    logic        rx_valid;
    logic        rx_sof;
    logic [15:0] rx_data;
    logic        tx_clk;
    logic        tx_valid;
    logic        tx_sof;
    logic [15:0] tx_data;
    logic        spi_sclk;
    logic        spi_csn;
    logic        spi_mosi;
    logic        spi_miso;
    logic        sts_irq;
    logic        sts_ready;
    logic        trst_n;
    logic        tck = 1'b0;
    logic        tms;
    logic        tdi;
    logic        tdo;

    bobbinet dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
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
        .sts_ready (sts_ready),
        .trst_n    (trst_n),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo)
    );

    // Clocks
    bit    tck_idle;
    string tck_mode;

    initial begin
        tck_idle = $test$plusargs("tck_idle");
        tck_mode = tck_idle ? "idle" : "running";
    end

    always #(CLK_HALF_NS) clk = !clk;
    always #(RX_CLK_HALF_NS) rx_clk = !rx_clk;
    always #(TCK_HALF_NS) if (!tck_idle) tck = !tck;

    // Pin sampling
    int  unknown_samples = 0;
    bit  checking = 1'b0;

    task automatic sample(input string name, input logic value);
        if (value !== 1'b0 && value !== 1'b1) begin
            unknown_samples++;
            if (unknown_samples <= REPORT_LIMIT)
                $display("%0.3f ns: %s is %b", $realtime, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            sample("tx_clk", tx_clk);
            sample("tx_valid", tx_valid);
            sample("tx_sof", tx_sof);
            sample("tdo", tdo);
            sample("spi_miso", spi_miso);
            sample("sts_irq", sts_irq);
            sample("sts_ready", sts_ready);
            for (int i = 0; i < 16; i++)
                sample($sformatf("tx_data[%0d]", i), tx_data[i]);
        end
    end

    // Reset and run
    // The pins come up unknown and settle 1 ns later. A level held from time zero makes no
    // event, so a flop whose clock is idle would never see its asynchronous reset.
    initial begin
        #1;
        rst_n     = 1'b0;
        trst_n    = 1'b1;
        test_mode = 1'b0;
        rx_valid  = 1'b0;
        rx_sof    = 1'b0;
        rx_data   = '0;
        spi_sclk  = 1'b0;
        spi_csn   = 1'b1;
        spi_mosi  = 1'b0;
        tms       = 1'b0;
        tdi       = 1'b0;

        #(RESET_NS);
        rst_n = 1'b1;

        #(SETTLE_NS);
        checking = 1'b1;

        repeat (RUN_CYCLES) @(posedge clk);
        checking = 1'b0;

        $display("tck %s, sts_ready %b at the end", tck_mode, sts_ready);
        $display("reset_xcheck_tb: %0d unknown samples", unknown_samples);
        $finish;
    end

endmodule
