// SPI target for host access to registers and memories, mode 0, MSB first.
// We shift in a command byte and a 16-bit address, then collect write words or stream read words,
// raising one request per word towards the core through a toggle and a holding register. The
// framing logic is held in reset while CSn is high, and after rst_n until CSn has been high once,
// so a burst cut by rst_n is ignored up to its end.

module spi_target (
    input  logic        spi_sclk,
    input  logic        spi_csn,
    input  logic        spi_mosi,
    input  logic        rst_n,
    input  logic        test_mode,
    output logic        spi_miso,
    output logic        req_toggle,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [15:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [15:0] ack_rdata
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    logic        armed;
    logic        arm_set_n;
    logic        framing_rst_n;
    logic [5:0]  bit_count;
    logic [14:0] shift_in;
    logic [15:0] incoming;
    logic        write_mode;
    logic        read_mode;
    logic [15:0] next_address;
    logic [15:0] request_address;
    logic        command_edge;
    logic        address_edge;
    logic        write_edge;
    logic        read_edge;
    logic        request_edge;
    logic        ack_synced;
    logic        read_data_ready;
    logic [15:0] miso_shift;

    // Armed flag
    // We instantiate the kit cell because our synthesis front end cannot express a flop with both an
    // asynchronous set and reset, and the kit Liberty marks the cell dont_use, so it is never inferred.
    assign arm_set_n = !(spi_csn && rst_n && !test_mode);

    sg13g2_sdfbbp_1 u_armed (
        .CLK     (spi_sclk),
        .D       (armed),
        .SCD     (1'b0),
        .SCE     (1'b0),
        .SET_B   (arm_set_n),
        .RESET_B (rst_n),
        .Q       (armed),
        .Q_N     ()
    );

    assign framing_rst_n = test_mode ? rst_n : (armed && !spi_csn);

    // Bit counter and input shift
    // The count runs 0..40 and then wraps to 25, so the edge that ends a write word, or loads a
    // read word after the dummy word, always finds 39, however long the burst is.
    always_ff @(posedge spi_sclk or negedge framing_rst_n) begin
        if (!framing_rst_n) begin
            bit_count <= '0;
            shift_in  <= '0;
        end else begin
            bit_count <= (bit_count == 6'd40) ? 6'd25 : bit_count + 6'd1;
            shift_in  <= incoming[14:0];
        end
    end

    assign incoming = {shift_in, spi_mosi};

    assign command_edge = bit_count == 6'd7;
    assign address_edge = bit_count == 6'd23;
    assign write_edge   = write_mode && bit_count == 6'd39;
    assign read_edge    = read_mode && bit_count == 6'd39;
    assign request_edge = write_edge || read_edge || (read_mode && address_edge);

    // Command decode
    always_ff @(posedge spi_sclk or negedge framing_rst_n) begin
        if (!framing_rst_n) begin
            write_mode <= 1'b0;
            read_mode  <= 1'b0;
        end else if (command_edge) begin
            write_mode <= incoming[7:0] == COMMAND_WRITE;
            read_mode  <= incoming[7:0] == COMMAND_READ;
        end
    end

    // Address auto-increment
    assign request_address = address_edge ? incoming : next_address;

    always_ff @(posedge spi_sclk or negedge framing_rst_n) begin
        if (!framing_rst_n)
            next_address <= '0;
        else if (address_edge || request_edge)
            next_address <= request_address + {15'd0, request_edge};
    end

    // Request toggle and holding register
    // These sit outside the CSn reset so that a request raised on the last edge survives CSn rising.
    // When rst_n is released in mid-burst the toggle may miss recovery against SCLK, which is
    // harmless because the framing stays in reset and its input equals its reset value.
    always_ff @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n)
            req_toggle <= 1'b0;
        else if (request_edge)
            req_toggle <= !req_toggle;
    end

    // The holding register has no reset. rst_n reaches these flops and the core's reset
    // synchronizer with some skew, and a toggle that the reset flips can still be copied by the
    // core before mem_block rises, so the copy must find the last request unchanged. That copy
    // repeats a finished access or is blocked.
    always_ff @(posedge spi_sclk) begin
        if (request_edge) begin
            req_write <= write_mode;
            req_addr  <= request_address;
        end
        if (write_edge)
            req_wdata <= incoming;
    end

    // Read data out
    // The acknowledge of the word due now must have come back; otherwise the host gets zeros.
    // ack_rdata is held by the core from that acknowledge until after our next request.
    sync_bit u_ack_sync (
        .clk   (spi_sclk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_synced)
    );

    assign read_data_ready = ack_synced == req_toggle;

    always_ff @(posedge spi_sclk or negedge framing_rst_n) begin
        if (!framing_rst_n)
            miso_shift <= '0;
        else if (read_edge)
            miso_shift <= read_data_ready ? ack_rdata : 16'h0000;
        else
            miso_shift <= {miso_shift[14:0], 1'b0};
    end

    assign spi_miso = miso_shift[15];

endmodule
