// Offsets and clamps each y into a drive code, keeps a frame per half of the output buffer and
// streams a half to the amplifier DACs on request. tx_clk is a flop toggling every core cycle.
// A stream reads one word on each edge that lowers tx_clk, and every word leaves on the edge
// that raises it, three edges after its read was issued.

module output_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cg_override,
    input  logic        scan_enable,

    input  logic [15:0] out_offset,
    input  logic [15:0] clamp_low,
    input  logic [15:0] clamp_high,

    input  logic        y_valid,
    input  logic [15:0] y,
    input  logic [6:0]  y_index,
    input  logic        y_half,

    input  logic        stream_start,
    input  logic        stream_half,

    input  logic        clear_active,
    input  logic [8:0]  clear_addr,
    input  logic        pipeline_flush,

    output logic        buffer_a_men,
    output logic        buffer_a_wen,
    output logic        buffer_a_ren,
    output logic [7:0]  buffer_a_addr,
    output logic [15:0] buffer_a_din,
    output logic [15:0] buffer_a_bm,
    output logic        buffer_b_men,
    output logic        buffer_b_wen,
    output logic        buffer_b_ren,
    output logic [7:0]  buffer_b_addr,
    output logic [15:0] buffer_b_din,
    output logic [15:0] buffer_b_bm,
    input  logic [15:0] buffer_b_dout,

    output logic        tx_clk,
    output logic        tx_valid,
    output logic        tx_sof,
    output logic [15:0] tx_data
);

    logic gated_clk;
    logic clock_enable;
    logic flush;

    logic               offset_valid;
    logic signed [17:0] offset_sum;
    logic        [6:0]  offset_index;
    logic               offset_half;
    logic               clamp_inverted;
    logic               below_low;
    logic               above_high;
    logic        [15:0] code;

    logic       stream_active;
    logic [6:0] stream_word;
    logic       stream_half_hold;
    logic       read_now;
    logic [6:0] read_word;
    logic       read_half;
    logic       read_first;
    logic       fetch_valid;
    logic       fetch_first;
    logic       data_valid;
    logic       data_first;
    logic [15:0] read_data;

    logic [7:0] written_count [2];

    // Clock gate
    assign clock_enable = cg_override
                        | y_valid
                        | clear_active
                        | offset_valid
                        | buffer_a_men
                        | stream_start
                        | stream_active
                        | buffer_b_men
                        | fetch_valid
                        | data_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    // A clear or BIST entry drops the codes in flight and ends a stream
    assign flush = clear_active | pipeline_flush;

    // Offset
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= y_valid & ~flush;
        end
    end

    always_ff @(posedge gated_clk) begin
        offset_sum   <= {{2{y[15]}}, y} + {{2{out_offset[15]}}, out_offset};
        offset_index <= y_index;
        offset_half  <= y_half;
    end

    // Clamp, with an inverted range giving clamp_high
    assign clamp_inverted = clamp_low > clamp_high;
    assign below_low      = offset_sum < $signed({2'b00, clamp_low});
    assign above_high     = offset_sum > $signed({2'b00, clamp_high});

    assign code = clamp_inverted ? clamp_high
                : below_low      ? clamp_low
                : above_high     ? clamp_high
                : offset_sum[15:0];

    // Buffer write on A, clear first
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_a_men <= 1'b0;
        end else if (clear_active) begin
            buffer_a_men <= ~clear_addr[8];
        end else begin
            buffer_a_men <= offset_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (clear_active) begin
            buffer_a_addr <= clear_addr[7:0];
            buffer_a_din  <= '0;
        end else begin
            buffer_a_addr <= {offset_half, offset_index};
            buffer_a_din  <= code;
        end
    end

    assign buffer_a_wen = 1'b1;
    assign buffer_a_ren = 1'b0;
    assign buffer_a_bm  = '1;

    // Stream reads on the edges that lower tx_clk
    assign read_word = stream_start ? 7'd0 : stream_word;
    assign read_half = stream_start ? stream_half : stream_half_hold;
    assign read_now  = tx_clk & (stream_start | stream_active) & ~flush;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
        end else if (flush) begin
            stream_active <= 1'b0;
        end else if (read_now) begin
            stream_active <= read_word != 7'd127;
        end else if (stream_start) begin
            stream_active <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_now) begin
            stream_word <= read_word + 7'd1;
        end else if (stream_start) begin
            stream_word <= '0;
        end
        if (stream_start) begin
            stream_half_hold <= stream_half;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_b_men <= 1'b0;
            fetch_valid  <= 1'b0;
            data_valid   <= 1'b0;
        end else begin
            buffer_b_men <= read_now;
            fetch_valid  <= buffer_b_men & ~flush;
            data_valid   <= fetch_valid & ~flush;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_now) begin
            buffer_b_addr <= {read_half, read_word};
            read_first    <= read_word == 7'd0;
        end
        fetch_first <= read_first;
        data_first  <= fetch_first;
        read_data   <= buffer_b_dout;
    end

    assign buffer_b_wen = 1'b0;
    assign buffer_b_ren = 1'b1;
    assign buffer_b_din = '0;
    assign buffer_b_bm  = '0;

    // Link out, on the free clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_clk   <= 1'b0;
            tx_valid <= 1'b0;
            tx_sof   <= 1'b0;
            tx_data  <= '0;
        end else begin
            tx_clk <= ~tx_clk;
            if (!tx_clk) begin
                tx_valid <= data_valid;
                tx_sof   <= data_valid & data_first;
                tx_data  <= data_valid ? read_data : 16'd0;
            end
        end
    end

    // Words written per half in the current frame, for the check below. Codes arrive in index
    // order, and a finished stream hands its half back, so a count is enough.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_count[0] <= '0;
            written_count[1] <= '0;
        end else if (flush) begin
            written_count[0] <= '0;
            written_count[1] <= '0;
        end else begin
            if (offset_valid) begin
                written_count[offset_half] <= {1'b0, offset_index} + 8'd1;
            end
            if (read_now && read_word == 7'd127) begin
                written_count[read_half] <= '0;
            end
        end
    end

    // Link-out word as sent one cycle earlier, for the check below
    logic [17:0] tx_word_previous;

    always_ff @(posedge clk) begin
        tx_word_previous <= {tx_valid, tx_sof, tx_data};
    end

    // Checks
    // The link-out multicycle path to clk_tx rests on the second check: the word may change
    // only on the edge that raises tx_clk.
    always @(posedge clk) begin
        if (rst_n && !tx_clk) begin
            assert ({tx_valid, tx_sof, tx_data} == tx_word_previous)
                else $error("output_stage: link-out word changed on an edge that lowered tx_clk");
        end
        if (rst_n && !flush && offset_valid) begin
            assert ({1'b0, offset_index} == written_count[offset_half])
                else $error("output_stage: code %0d of half %0d written out of order or over an unsent frame", offset_index, offset_half);
        end
        if (rst_n && read_now) begin
            assert ({1'b0, read_word} < written_count[read_half])
                else $error("output_stage: word %0d of half %0d read before it was written in this frame", read_word, read_half);
        end
        if (rst_n && stream_start) begin
            assert (!stream_active)
                else $error("output_stage: stream_start during a stream");
        end
    end

endmodule
