// Host side of the chip's ports: SPI master, JTAG tester, link-in source

    // Each port is run by one engine process that takes requests from the tests. Verilator inlines every
    // task call, so we keep the bit-level code in one place to hold the generated C++ small.

    // SPI, mode 0 at 25 MHz
    localparam real SPI_CSN_HIGH_NS = 40.0;
    localparam real SPI_MOSI_DELAY_NS = 4.0;
    real         spi_half_ns = 20.0;
    logic [15:0] spi_data [0:16383];
    int          spi_edge = 0;
    bit          spi_request = 1'b0;
    logic [7:0]  spi_command;
    logic [15:0] spi_address;
    int          spi_words;
    int          spi_edges;

    // MOSI changes a few ns after each rising edge. Read data is sampled just before the rising edge
    // that takes it, and everything else on MISO must be 0.
    function automatic logic spi_mosi_bit(input int e);
        if (e < 8)
            return spi_command[7 - e];
        if (e < 24)
            return spi_address[23 - e];
        if (spi_command != 8'h03)
            return spi_data[(e - 24) / 16][15 - (e - 24) % 16];
        return 1'b0;
    endfunction

    initial begin : spi_engine
        int total;
        int bit_number;
        logic miso;
        forever begin
            wait (spi_request);
            total = (spi_command == 8'h03 ? 40 : 24) + 16 * spi_words;
            if (spi_edges >= 0 && spi_edges < total)
                total = spi_edges;
            spi_edge = 0;
            spi_mosi = spi_mosi_bit(0);
            spi_csn = 1'b0;
            for (int e = 0; e < total; e++) begin
                #(spi_half_ns);
                miso = spi_miso;
                if (spi_command == 8'h03 && e >= 40) begin
                    bit_number = e - 40;
                    spi_data[bit_number / 16][15 - bit_number % 16] = miso;
                end else if (miso !== 1'b0) begin
                    fail($sformatf("MISO is %b outside read data, before edge %0d", miso, e + 1));
                end
                spi_sclk = 1'b1;
                spi_edge = e + 1;
                #(SPI_MOSI_DELAY_NS);
                spi_mosi = (e + 1 < total) ? spi_mosi_bit(e + 1) : 1'b0;
                #(spi_half_ns - SPI_MOSI_DELAY_NS);
                spi_sclk = 1'b0;
            end
            spi_csn = 1'b1;
            #(SPI_CSN_HIGH_NS);
            spi_request = 1'b0;
        end
    end

    // A transfer of words data words, cut by CSn after edges rising edges (-1 runs it to the end)
    task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input int words, input int edges);
        spi_command = command;
        spi_address = address;
        spi_words = words;
        spi_edges = edges;
        spi_request = 1'b1;
        wait (!spi_request);
    endtask

    task automatic spi_write_burst(input logic [15:0] address, input int count);
        spi_transfer(8'h02, address, count, -1);
    endtask

    task automatic spi_read_burst(input logic [15:0] address, input int count);
        spi_transfer(8'h03, address, count, -1);
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [15:0] value);
        spi_data[0] = value;
        spi_transfer(8'h02, address, 1, -1);
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [15:0] value);
        spi_transfer(8'h03, address, 1, -1);
        value = spi_data[0];
    endtask

    // The first edges of a transfer, then CSn high. Bits past the address are data, or the read's dummy word.
    task automatic spi_partial(input logic [7:0] command, input logic [15:0] address, input logic [15:0] data, input int edges);
        spi_data[0] = data;
        spi_data[1] = 16'h0000;
        spi_transfer(command, address, 2, edges);
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [15:0] expected, input string what);
        spi_transfer(8'h03, address, 1, -1);
        if (spi_data[0] !== expected)
            fail($sformatf("%s: read %h from %h, expected %h", what, spi_data[0], address, expected));
    endtask

    // JTAG at 20 MHz. TDO is strobed at the falling edge a full period after it was launched, as the tester does.
    localparam real TCK_HALF_NS = 25.0;
    localparam real JTAG_INPUT_DELAY_NS = 5.0;
    localparam int  JTAG_MOVE = 0;
    localparam int  JTAG_RESET = 1;
    localparam int  JTAG_IR = 2;
    localparam int  JTAG_DR = 3;
    localparam int  JTAG_SHIFT = 4;
    bit          jtag_request = 1'b0;
    int          jtag_operation;
    logic        jtag_tms;
    int          jtag_bits;
    logic [63:0] jtag_in;
    logic [63:0] jtag_out;
    real         tap_capture_time = 0.0;
    real         tap_update_time = 0.0;

    // Each step of an operation: TMS, whether TDO carries data, and the bit shifted in
    initial begin : jtag_engine
        logic [7:0] moves [0:71];
        int steps;
        int shifted;
        int fed;
        logic value;
        forever begin
            wait (jtag_request);
            steps = 0;
            case (jtag_operation)
                JTAG_MOVE: begin
                    moves[0] = {7'h0, jtag_tms};
                    steps = 1;
                end
                JTAG_RESET: begin
                    for (int n = 0; n < 5; n++)
                        moves[n] = 8'h01;
                    moves[5] = 8'h00;
                    steps = 6;
                end
                JTAG_IR, JTAG_DR: begin
                    moves[0] = 8'h01;
                    steps = 1;
                    if (jtag_operation == JTAG_IR) begin
                        moves[1] = 8'h01;
                        steps = 2;
                    end
                    moves[steps] = 8'h00;
                    moves[steps + 1] = 8'h10;
                    steps += 2;
                    for (int b = 0; b < jtag_bits; b++) begin
                        moves[steps] = {6'h0, 1'b1, b == jtag_bits - 1};
                        steps++;
                    end
                    moves[steps] = 8'h21;
                    moves[steps + 1] = 8'h00;
                    steps += 2;
                end
                default: begin
                    for (int b = 0; b < jtag_bits; b++)
                        moves[b] = 8'h02;
                    steps = jtag_bits;
                end
            endcase

            // Bit 1 marks a shifting step, bit 4 the capture edge, bit 5 the update. TMS and TDI for
            // the next step change 5 ns after each rising edge.
            jtag_out = '0;
            shifted = 0;
            fed = 0;
            tms = moves[0][0];
            tdi = moves[0][1] ? jtag_in[0] : 1'b0;
            fed = moves[0][1];
            for (int n = 0; n < steps; n++) begin
                #(TCK_HALF_NS);
                tck = 1'b1;
                if (moves[n][4])
                    tap_capture_time = $realtime;
                #(JTAG_INPUT_DELAY_NS);
                if (n + 1 < steps) begin
                    tms = moves[n + 1][0];
                    tdi = moves[n + 1][1] ? jtag_in[fed] : 1'b0;
                    fed += moves[n + 1][1];
                end
                #(TCK_HALF_NS - JTAG_INPUT_DELAY_NS);
                value = tdo;
                if (moves[n][1]) begin
                    jtag_out[shifted] = value;
                    shifted++;
                end else if (value !== 1'b0) begin
                    fail($sformatf("TDO is %b outside Shift-IR and Shift-DR", value));
                end
                tck = 1'b0;
                if (moves[n][5])
                    tap_update_time = $realtime;
            end
            jtag_request = 1'b0;
        end
    end

    task automatic jtag_run(input int operation, input logic tms_value, input logic [63:0] data_in, input int bits);
        jtag_operation = operation;
        jtag_tms = tms_value;
        jtag_in = data_in;
        jtag_bits = bits;
        jtag_request = 1'b1;
        wait (!jtag_request);
    endtask

    task automatic tck_move(input logic tms_value);
        jtag_run(JTAG_MOVE, tms_value, 64'h0, 0);
    endtask

    task automatic tap_reset();
        jtag_run(JTAG_RESET, 1'b1, 64'h0, 0);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
        jtag_run(JTAG_IR, 1'b0, {60'h0, instruction}, 4);
        captured = jtag_out[3:0];
    endtask

    task automatic tap_data(input logic [63:0] data_in, input int bits, output logic [63:0] data_out);
        jtag_run(JTAG_DR, 1'b0, data_in, bits);
        data_out = jtag_out;
    endtask

    // Shift with TMS low, staying in Shift-DR or Shift-IR
    task automatic tap_shift(input logic [63:0] data_in, input int bits);
        jtag_run(JTAG_SHIFT, 1'b0, data_in, bits);
    endtask

    task automatic expect_idcode(input string what);
        jtag_run(JTAG_DR, 1'b0, 64'h0, 32);
        if (jtag_out[31:0] !== IDCODE)
            fail($sformatf("%s: IDCODE %h, expected %h", what, jtag_out[31:0], IDCODE));
    endtask

    // Link in. Words are driven a little after the rising rx_clk edge and taken by the chip at the next one.
    localparam real RX_DRIVE_NS = 2.0;
    bit rx_request = 1'b0;
    bit rx_busy = 1'b0;
    int rx_frames;
    int rx_period;
    bit rx_trickle;
    int rx_gaps = 0;

    task automatic rx_cycle(input logic valid, input logic sof, input logic [15:0] data);
        @(posedge rx_clk);
        #(RX_DRIVE_NS);
        rx_valid = valid;
        rx_sof = sof;
        rx_data = data;
    endtask

    // Frames every rx_period rx cycles. A trickled frame spreads its words over the whole period, so the
    // next first word follows its last word on the very next rx cycle. A plain frame takes 128 + rx_gaps
    // cycles, with the idle ones spread evenly between its words. Between words, the data and sof pins
    // carry noise that rx_valid low must hide.
    initial begin : link_engine
        int slot;
        int spacing;
        int word;
        int next_word;
        forever begin
            wait (rx_request);
            rx_busy = 1'b1;
            spacing = rx_period / 128;
            for (int k = 0; k < rx_frames; k++) begin
                slot = new_frame(k);
                next_word = 0;
                for (int c = 0; c < rx_period; c++) begin
                    word = -1;
                    if (!rx_trickle && next_word < 128 && c == next_word + next_word * rx_gaps / 127) begin
                        word = next_word;
                        next_word++;
                    end
                    if (rx_trickle && c == rx_period - 1)
                        word = 127;
                    else if (rx_trickle && c % spacing == 0 && c / spacing < 127)
                        word = c / spacing;
                    @(posedge rx_clk);
                    #(RX_DRIVE_NS);
                    if (word >= 0) begin
                        rx_valid = 1'b1;
                        rx_sof = (word == 0);
                        rx_data = frame_command[slot][word];
                        if (word == 0) begin
                            first_time[slot] = rx_edge_time + rx_period_ns;
                            if (sts_ready !== 1'b1)
                                refused[slot] = 1'b1;
                        end
                        if (word == 127)
                            last_time[slot] = rx_edge_time + rx_period_ns;
                    end else begin
                        rx_valid = 1'b0;
                        rx_sof = 1'($urandom);
                        rx_data = 16'($urandom);
                    end
                end
            end
            rx_cycle(1'b0, 1'b0, 16'h0000);
            rx_busy = 1'b0;
            rx_request = 1'b0;
        end
    end

    task automatic send_frames(input int count, input int period, input bit trickle);
        rx_frames = count;
        rx_period = period;
        rx_trickle = trickle;
        rx_request = 1'b1;
        wait (!rx_request);
    endtask

    // Delays the next rising edge of rx_clk by length_ns with rx_clk low, and returns as it rises
    task automatic stop_rx_clk(input real length_ns);
        rx_pause_ns = length_ns;
        wait (rx_pause_ns == 0.0);
    endtask

    // Background traffic, slightly slower than the maximum rate so that no frame is lost to the overrun rule
    bit traffic_stop = 1'b0;
    bit traffic_running = 1'b0;

    initial begin : traffic_engine
        forever begin
            wait (traffic_running);
            while (!traffic_stop)
                send_frames(1, sweep_cycles / 2 + 80, 1'b0);
            traffic_running = 1'b0;
        end
    end

    task automatic start_traffic();
        traffic_stop = 1'b0;
        traffic_running = 1'b1;
    endtask

    task automatic stop_traffic();
        traffic_stop = 1'b1;
        wait (!traffic_running);
    endtask

    // Waits, in core cycles
    task automatic wait_cycles(input int count);
        repeat (count)
            @(posedge clk);
    endtask

    task automatic wait_ready_level(input logic level, input int limit, input string what);
        for (int n = 0; n < limit; n++) begin
            if (sts_ready === level)
                return;
            @(posedge clk);
        end
        fail($sformatf("%s: sts_ready not %b within %0d core cycles", what, level, limit));
    endtask

    // Until every frame sent so far has had its time to come out
    task automatic drain();
        wait_cycles(sweep_cycles + LATENCY_MARGIN + 150);
    endtask
