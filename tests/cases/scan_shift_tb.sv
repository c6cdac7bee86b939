`timescale 1ns/10ps

// Scan shift through every chain of the gate-level chip top

module scan_shift_tb;

    localparam real PERIOD_NS    = 40.0;
    localparam real SETUP_NS     = 10.0;
    localparam real HIGH_NS      = 20.0;
    localparam real RESET_NS     = 100.0;
    localparam int  EXTRA        = 64;
    localparam int  SHORT_RUN    = 4;
    localparam int  LONG_RUN     = 40;
    localparam int  REPORT_LIMIT = 5;

    wire         clk;
    logic        rst_n;
    logic        test_mode;
    wire         rx_clk;
    logic        rx_valid;
    logic        rx_sof;
    logic [15:0] rx_data;
    wire         tx_clk;
    wire         tx_valid;
    wire         tx_sof;
    wire  [15:0] tx_data;
    wire         spi_sclk;
    logic        spi_csn;
    logic        spi_mosi;
    wire         spi_miso;
    wire         sts_irq;
    wire         sts_ready;
    logic        trst_n;
    logic        tck;
    logic        tms;
    logic        tdi;
    wire         tdo;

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

    // Scan clocks, in phase
    logic scan_clock = 1'b0;

    assign clk      = scan_clock;
    assign rx_clk   = scan_clock;
    assign spi_sclk = scan_clock;

    `include "scan_chains.svh"

    localparam int TOTAL = LONGEST + EXTRA;

    // Patterns
    // Runs alternate between 0 and 1, and a quarter of them are long. The longest run is
    // shorter than EXTRA, so every peek window sees an edge and two swapped cells differ.
    logic [TOTAL-1:0] pattern [CHAINS];

    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    task automatic make_patterns(input int unsigned seed);
        int   run;
        logic value;

        for (int chain = 0; chain < CHAINS; chain++) begin
            random_state = seed + 32'h9e37_79b9 * (chain + 1);
            value = next_random() & 1;
            for (int bit_index = 0; bit_index < TOTAL; ) begin
                if (next_random() % 4 == 0)
                    run = LONG_RUN / 2 + next_random() % (LONG_RUN / 2 + 1);
                else
                    run = 1 + next_random() % SHORT_RUN;
                for (int step = 0; step < run && bit_index < TOTAL; step++) begin
                    pattern[chain][bit_index] = value;
                    bit_index++;
                end
                value = !value;
            end
        end
    endtask

    // Cell and output checks
    bit cell_wrong [CELLS];
    int cell_reports [CHAINS];
    int out_wrong [CHAINS];
    int out_checked [CHAINS];

    task automatic peek(input int number, input int chain, input int depth, input string name,
                        input logic value, input int shifts);
        logic expected;

        expected = pattern[chain][shifts - 1 - depth];
        if (value !== expected && !cell_wrong[number]) begin
            cell_wrong[number] = 1'b1;
            if (cell_reports[chain] < REPORT_LIMIT)
                $display("chain %0d after %0d shifts: %s holds %b, expected %b",
                         chain, shifts, name, value, expected);
            cell_reports[chain] += 1;
        end
    endtask

    task automatic check_outputs(input int shifts);
        logic value;
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (shifts >= chain_length[chain]) begin
                value = tx_data[scan_out_pin[chain]];
                expected = pattern[chain][shifts - chain_length[chain]];
                out_checked[chain] += 1;
                if (value !== expected) begin
                    if (out_wrong[chain] < REPORT_LIMIT)
                        $display("chain %0d after %0d shifts: tx_data[%0d] is %b, expected %b",
                                 chain, shifts, scan_out_pin[chain], value, expected);
                    out_wrong[chain] += 1;
                end
            end
        end
    endtask

    // Test mode and shift
    int unsigned seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        load_chains();
        make_patterns(seed);

        // The pins settle 1 ns after time zero, so every reset sees an edge
        #1;
        test_mode = 1'b1;
        rx_valid  = 1'b1;
        rx_sof    = 1'b0;
        rx_data   = '0;
        rst_n     = 1'b0;
        trst_n    = 1'b0;
        tck       = 1'b0;
        tms       = 1'b0;
        tdi       = 1'b0;
        spi_csn   = 1'b1;
        spi_mosi  = 1'b0;

        #(RESET_NS);
        rst_n = 1'b1;
        #(RESET_NS);

        // Outputs and cells are sampled at the end of each cycle, just before new scan-in bits
        for (int shifts = 0; shifts <= TOTAL; shifts++) begin
            if (shifts >= LONGEST)
                peek_cells(shifts);
            check_outputs(shifts);
            if (shifts == TOTAL)
                break;

            for (int chain = 0; chain < CHAINS; chain++)
                rx_data[scan_in_pin[chain]] = pattern[chain][shifts];
            #(SETUP_NS) scan_clock = 1'b1;
            #(HIGH_NS) scan_clock = 1'b0;
            #(PERIOD_NS - SETUP_NS - HIGH_NS);
        end

        report();
        $finish;
    end

    // Report
    task automatic report;
        int    failing = 0;
        int    cells_wrong;
        int    number = 0;
        string verdict;

        for (int chain = 0; chain < CHAINS; chain++) begin
            cells_wrong = 0;
            for (int index = 0; index < chain_cells[chain]; index++) begin
                cells_wrong += cell_wrong[number];
                number++;
            end
            verdict = "ok";
            if (cells_wrong > 0 || out_wrong[chain] > 0 || out_checked[chain] == 0) begin
                verdict = "MISS";
                failing++;
            end
            $display("chain %0d rx_data[%0d] tx_data[%0d] length %0d lockups %0d: cells wrong %0d of %0d, out bits wrong %0d of %0d %s",
                     chain, scan_in_pin[chain], scan_out_pin[chain], chain_length[chain],
                     chain_lockups[chain], cells_wrong, chain_cells[chain], out_wrong[chain],
                     out_checked[chain], verdict);
        end
        verdict = failing == 0 ? "ok" : "MISS";
        $display("scan_shift_sim chains %0d failing %0d %s", CHAINS, failing, verdict);
    endtask

endmodule

// The bond pads are metal only and the kit has no model for them
module bondpad_70x70 (pad);
    inout pad;
endmodule
