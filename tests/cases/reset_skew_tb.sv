`timescale 1ns/1ps

// Kept coefficients across an rst_n fall whose branches reach the SPI holding flops and the core apart

module reset_skew_tb;

    localparam real CLK_HALF_NS    = 8.333 / 2.0;
    localparam real RX_CLK_HALF_NS = 16.667 / 2.0;
    localparam real RESET_NS       = 200.0;
    localparam real SCLK_DELAY_NS  = 2.0;
    localparam real MOSI_DELAY_NS  = 4.0;
    localparam real EARLY_NS       = 0.4;
    localparam real LATE_NS        = 0.3;
    localparam int  READY_LIMIT    = 2000;

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    localparam logic [15:0] FIRST_ADDRESS  = 16'h0000;
    localparam logic [15:0] SECOND_ADDRESS = 16'h0123;
    localparam logic [15:0] FIRST_VALUE    = 16'h1111;
    localparam logic [15:0] SECOND_VALUE   = 16'h2222;
    localparam logic [15:0] NEW_VALUE      = 16'hBEEF;

    // Where the holding flops see rst_n fall
    localparam int WITH_CORE     = 0;
    localparam int ADDRESS_EARLY = 1;
    localparam int ALL_EARLY     = 2;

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
    always #(CLK_HALF_NS) clk = !clk;
    always #(RX_CLK_HALF_NS) rx_clk = !rx_clk;

    // Early branch of rst_n
    // A second SPI target on the same inputs gets an rst_n that falls early. From that moment until
    // the dut's own rst_n has fallen, the dut's holding flops are forced to its outputs, so they take
    // whatever the RTL's reset gives them, and a holding flop without a reset keeps its value.
    logic        early_reset = 1'b0;
    logic        early_rst_n;
    logic        early_write;
    logic [15:0] early_addr;
    logic [15:0] early_wdata;
    logic        early_toggle;

    assign early_rst_n = dut.u_core.rst_n && !early_reset;

    spi_target u_early_target (
        .spi_sclk   (dut.u_core.spi_sclk),
        .spi_csn    (dut.u_core.spi_csn),
        .spi_mosi   (dut.u_core.spi_mosi),
        .rst_n      (early_rst_n),
        .test_mode  (dut.u_core.test_mode),
        .spi_miso   (),
        .req_toggle (early_toggle),
        .req_write  (early_write),
        .req_addr   (early_addr),
        .req_wdata  (early_wdata),
        .ack_toggle (dut.u_core.ack_toggle),
        .ack_rdata  (dut.u_core.ack_rdata)
    );

    task automatic force_holding(input int mode);
        force dut.u_core.u_spi_target.req_addr = early_addr;
        if (mode == ALL_EARLY) begin
            force dut.u_core.u_spi_target.req_write = early_write;
            force dut.u_core.u_spi_target.req_wdata = early_wdata;
        end
    endtask

    task automatic release_holding();
        release dut.u_core.u_spi_target.req_addr;
        release dut.u_core.u_spi_target.req_write;
        release dut.u_core.u_spi_target.req_wdata;
    endtask

    function automatic bit targets_agree();
        return dut.u_core.req_toggle === early_toggle && dut.u_core.req_write === early_write
            && dut.u_core.req_addr === early_addr && dut.u_core.req_wdata === early_wdata;
    endfunction

    // Copy edges
    // The register file copies the holding register on the first clk edge that sees its
    // synchronized toggle differ from the last one taken. This block runs before the edge updates.
    realtime copy_time = 0.0;

    always @(posedge clk) begin
        if (copy_time == 0.0
                && dut.u_core.u_register_file.request_synced !== dut.u_core.u_register_file.request_seen)
            copy_time = $realtime;
    end

    // SPI host
    // SCLK runs at five clk periods with its rising edges 2 ns after a clk edge, so the copy edge
    // lies a fixed number of clk periods after the clk edge that launches SCLK edge 40.
    realtime edge_40_time;
    event    edge_40;

    function automatic logic mosi_bit(input logic [7:0] command, input logic [15:0] address,
                                      input logic [15:0] data, input int index);
        if (index < 8)
            return command[7 - index];
        if (index < 24)
            return address[23 - index];
        if (command == COMMAND_WRITE && index < 40)
            return data[39 - index];
        return 1'b0;
    endfunction

    task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                                input logic [15:0] wdata, output logic [15:0] rdata);
        int total;

        total = command == COMMAND_READ ? 56 : 40;
        rdata = 16'h0000;

        @(posedge clk);
        #(SCLK_DELAY_NS);
        spi_mosi = mosi_bit(command, address, wdata, 0);
        spi_csn  = 1'b0;

        for (int e = 0; e < total; e++) begin
            repeat (3) @(posedge clk);
            if (e == 39) begin
                edge_40_time = $realtime;
                -> edge_40;
            end
            #(SCLK_DELAY_NS);
            if (e >= 40)
                rdata[55 - e] = spi_miso;
            spi_sclk = 1'b1;
            #(MOSI_DELAY_NS);
            spi_mosi = mosi_bit(command, address, wdata, e + 1);
            repeat (2) @(posedge clk);
            #(SCLK_DELAY_NS);
            spi_sclk = 1'b0;
        end

        @(posedge clk);
        #(SCLK_DELAY_NS);
        spi_csn = 1'b1;
        repeat (5) @(posedge clk);
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [15:0] value);
        logic [15:0] unused;
        spi_transfer(COMMAND_WRITE, address, value, unused);
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [15:0] value);
        spi_transfer(COMMAND_READ, address, 16'h0000, value);
    endtask

    // Ready after the clear
    task automatic wait_ready(output bit ready);
        ready = 1'b0;
        for (int n = 0; n < READY_LIMIT && !ready; n++) begin
            @(posedge clk);
            ready = sts_ready === 1'b1;
        end
    endtask

    // Cases
    // Each case moves the rst_n fall by whole clk periods around the copy edge of the last write.
    // With every branch together, rst_n falls either just before or just after that edge.
    int      case_count = 0;
    int      failed = 0;
    realtime copy_delay;
    realtime clk_period;

    function automatic string mode_name(input int mode, input real offset_ns);
        if (mode == WITH_CORE)
            return $sformatf("every branch %+0.1f ns", offset_ns);
        if (mode == ADDRESS_EARLY)
            return $sformatf("req_addr %+0.1f ns, the rest %+0.1f ns", -EARLY_NS, LATE_NS);
        return $sformatf("holding flops %+0.1f ns, the rest %+0.1f ns", -EARLY_NS, LATE_NS);
    endfunction

    task automatic run_case(input int mode, input int shift, input real offset_ns);
        logic [15:0] first;
        logic [15:0] second;
        realtime     copy_edge;
        realtime     aimed_edge;
        realtime     fall_time;
        string       name;
        string       problem;
        bit          ready;

        case_count++;
        name = $sformatf("case %0d, copy edge %+0d cycles, %s", case_count, shift, mode_name(mode, offset_ns));
        problem = "";

        // Kept words
        spi_write(FIRST_ADDRESS, FIRST_VALUE);
        copy_time = 0.0;
        spi_write(SECOND_ADDRESS, SECOND_VALUE);
        copy_delay = copy_time - edge_40_time;
        spi_read(FIRST_ADDRESS, first);
        spi_read(SECOND_ADDRESS, second);
        if (first !== FIRST_VALUE || second !== SECOND_VALUE)
            problem = $sformatf("loaded words read %h and %h", first, second);
        if (!targets_agree())
            problem = "the early SPI target does not follow the dut's";

        // Write cut by rst_n
        fork
            spi_write(SECOND_ADDRESS, NEW_VALUE);
            begin
                @(edge_40);
                copy_time = 0.0;
                copy_edge = edge_40_time + copy_delay + shift * clk_period;
                fall_time = copy_edge + (mode == WITH_CORE ? offset_ns : LATE_NS);
                if (mode != WITH_CORE) begin
                    #(copy_edge - EARLY_NS - $realtime);
                    early_reset = 1'b1;
                    force_holding(mode);
                end
                #(fall_time - $realtime);
                rst_n = 1'b0;
                #1.0;
                release_holding();
                early_reset = 1'b0;
            end
        join

        // The copy edge must be the one aimed at whenever the core's reset comes after it.
        aimed_edge = edge_40_time + copy_delay;
        if (fall_time > aimed_edge && (copy_time < aimed_edge - 0.001 || copy_time > aimed_edge + 0.001))
            problem = $sformatf("the copy edge came at %0.3f ns, not at %0.3f ns", copy_time, aimed_edge);

        #(fall_time + RESET_NS - $realtime);
        rst_n = 1'b1;
        wait_ready(ready);
        if (!ready)
            problem = $sformatf("sts_ready not high within %0d clk cycles of rst_n", READY_LIMIT);
        if (!targets_agree())
            problem = "the early SPI target does not follow the dut's after the reset";

        // Words after the reset and clear
        spi_read(FIRST_ADDRESS, first);
        spi_read(SECOND_ADDRESS, second);

        if (problem != "") begin
            failed++;
            $display("%s: FAIL, %s", name, problem);
        end else if (first !== FIRST_VALUE || (second !== SECOND_VALUE && second !== NEW_VALUE)) begin
            failed++;
            $display("%s: FAIL, %h reads %h (expected %h), %h reads %h (expected %h or %h)", name,
                     FIRST_ADDRESS, first, FIRST_VALUE, SECOND_ADDRESS, second, SECOND_VALUE, NEW_VALUE);
        end else begin
            $display("%s: ok, %h reads %h, %h reads %h", name, FIRST_ADDRESS, first, SECOND_ADDRESS, second);
        end
    endtask

    // Power-up reset and run
    initial begin
        realtime start;
        bit      ready;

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

        @(posedge clk);
        start = $realtime;
        @(posedge clk);
        clk_period = $realtime - start;

        #(RESET_NS);
        rst_n = 1'b1;
        wait_ready(ready);
        if (!ready) begin
            $display("reset_skew_tb: sts_ready not high after the power-up reset");
            $finish;
        end

        for (int shift = -2; shift <= 2; shift++) begin
            run_case(WITH_CORE, shift, -EARLY_NS);
            run_case(WITH_CORE, shift, LATE_NS);
            run_case(ADDRESS_EARLY, shift, 0.0);
            run_case(ALL_EARLY, shift, 0.0);
        end

        $display("reset_skew_tb: %0d of %0d cases failed", failed, case_count);
        $finish;
    end

endmodule
