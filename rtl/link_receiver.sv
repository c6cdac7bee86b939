// Writes each 128-word command frame from the link into a free half of the receive buffer.
// A frame claims a half with its first word, and if no half is free or the core is not ready
// the whole frame is dropped. Finished, dropped and broken frames are reported to the core by
// toggles, and the core hands halves back with one release toggle per half, so that two releases
// between two of our edges are both counted.

module link_receiver (
    input  logic        clk_rx,
    input  logic        rx_rst_n,
    input  logic        test_mode,

    input  logic        rx_valid,
    input  logic        rx_sof,
    input  logic [15:0] rx_data,

    input  logic        core_ready,
    input  logic [1:0]  release_toggle,
    output logic        frame_toggle,
    output logic        drop_toggle,
    output logic        error_toggle,

    output logic        buf_men,
    output logic        buf_wen,
    output logic [7:0]  buf_addr,
    output logic [15:0] buf_din
);

    logic        reset_sync_n;
    logic        rst_n;

    logic        ready_sync;
    logic [1:0]  release_sync;
    logic [1:0]  release_seen;
    logic [1:0]  release_event;
    logic [1:0]  released;

    logic        valid_q;
    logic        sof_q;
    logic [15:0] data_q;

    logic        in_frame;
    logic        accepted;
    logic [6:0]  word_index;
    logic        write_half;
    logic [1:0]  free_halves;

    logic        first_word;
    logic        next_word;
    logic        stray_word;
    logic        restart;
    logic        keep_half;
    logic        claim;
    logic        refuse;
    logic        write_word;
    logic        last_word;
    logic        frame_done;
    logic        frame_done_q;

    // Reset release
    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_reset_sync (
        .clk   (clk_rx),
        .rst_n (rx_rst_n),
        .d     (1'b1),
        .q     (reset_sync_n)
    );

    // The tester owns the reset in test mode, so the synchronizer is bypassed there.
    assign rst_n = test_mode ? rx_rst_n : reset_sync_n;

    // Core side
    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk   (clk_rx),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (ready_sync)
    );

    for (genvar h = 0; h < 2; h++) begin : g_release
        sync_bit #(
            .RESET_VALUE (1'b0)
        ) u_release_sync (
            .clk   (clk_rx),
            .rst_n (rst_n),
            .d     (release_toggle[h]),
            .q     (release_sync[h])
        );
    end

    assign release_event = release_sync ^ release_seen;
    assign released      = {1'b0, release_event[0]} + {1'b0, release_event[1]};

    // Input registers
    always_ff @(posedge clk_rx or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            sof_q   <= 1'b0;
            data_q  <= '0;
        end else begin
            valid_q <= rx_valid;
            sof_q   <= rx_sof;
            data_q  <= rx_data;
        end
    end

    // Word decode
    assign first_word = valid_q & sof_q;
    assign next_word  = valid_q & ~sof_q & in_frame;
    assign stray_word = valid_q & ~sof_q & ~in_frame;
    assign restart    = first_word & in_frame;
    assign keep_half  = restart & accepted;
    assign claim      = first_word & ~keep_half & ready_sync & (free_halves != 2'd0);
    assign refuse     = first_word & ~keep_half & ~claim;
    assign write_word = (first_word & (keep_half | claim)) | (next_word & accepted);
    assign last_word  = next_word & (word_index == 7'd127);
    assign frame_done = last_word & accepted;

    // Frame state
    always_ff @(posedge clk_rx or negedge rst_n) begin
        if (!rst_n) begin
            in_frame     <= 1'b0;
            accepted     <= 1'b0;
            word_index   <= '0;
            write_half   <= 1'b0;
            free_halves  <= 2'd2;
            release_seen <= '0;
        end else begin
            release_seen <= release_sync;

            if (first_word) begin
                in_frame   <= 1'b1;
                accepted   <= keep_half | claim;
                word_index <= 7'd1;
            end else if (next_word) begin
                in_frame   <= ~last_word;
                word_index <= word_index + 7'd1;
            end

            if (frame_done) begin
                write_half <= ~write_half;
            end

            free_halves <= free_halves - {1'b0, claim} + released;
        end
    end

    // Buffer write, port A
    always_ff @(posedge clk_rx or negedge rst_n) begin
        if (!rst_n) begin
            buf_men  <= 1'b0;
            buf_addr <= '0;
            buf_din  <= '0;
        end else begin
            buf_men  <= write_word;
            buf_addr <= {write_half, first_word ? 7'd0 : word_index};
            buf_din  <= data_q;
        end
    end

    assign buf_wen = buf_men;

    // Toggles to the core. The frame toggle moves one edge after the last write is presented,
    // on the edge that stores the word, so the core never sees a frame before its last word.
    always_ff @(posedge clk_rx or negedge rst_n) begin
        if (!rst_n) begin
            frame_done_q <= 1'b0;
            frame_toggle <= 1'b0;
            drop_toggle  <= 1'b0;
            error_toggle <= 1'b0;
        end else begin
            frame_done_q <= frame_done;
            frame_toggle <= frame_toggle ^ frame_done_q;
            drop_toggle  <= drop_toggle ^ refuse;
            error_toggle <= error_toggle ^ (restart | stray_word);
        end
    end

    // Checks
    always @(posedge clk_rx) begin
        if (rst_n) begin
            assert (free_halves + released <= 3'd2 + {2'b0, claim})
                else $error("link_receiver: half released while both are free");
            assert (!(claim && free_halves == 2'd0))
                else $error("link_receiver: half claimed while none is free");
        end
    end

endmodule
