// Two-port 256x16 SRAM with its BIST collar

module sram_2p_256x16 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        a_block,
    input  logic        b_block,

    input  logic        a_clk,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [15:0] a_din,
    input  logic [15:0] a_bm,
    output logic [15:0] a_dout,

    input  logic        b_clk,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [15:0] b_din,
    input  logic [15:0] b_bm,
    output logic [15:0] b_dout,

    input  logic        bist_en,
    input  logic        bist_op_valid,
    input  logic        bist_op_write,
    input  logic        bist_op_read,
    input  logic        bist_op_data,
    input  logic [8:0]  bist_op_addr,
    input  logic        bist_swap,
    input  logic        bist_select,
    input  logic        bist_clear,
    output logic        bist_fail
);

    localparam int WIDTH = 16;

    logic             macro_a_men;
    logic             macro_b_men;
    logic             macro_bist_en;
    logic             macro_a_bist_men;
    logic             macro_b_bist_men;
    logic             macro_bist_wen;
    logic             macro_bist_ren;
    logic [7:0]       macro_bist_addr;
    logic             macro_bist_data;
    logic [WIDTH-1:0] macro_a_dout;
    logic [WIDTH-1:0] macro_b_dout;

    assign macro_a_men = a_men & ~a_block;
    assign macro_b_men = b_men & ~b_block;
    assign a_dout      = macro_a_dout;
    assign b_dout      = macro_b_dout;

    // Macro
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (macro_a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_a_bist_men),
        .A_BIST_WEN  (macro_bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (macro_bist_addr),
        .A_BIST_DIN  ({WIDTH{macro_bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}}),
        .B_CLK       (b_clk),
        .B_MEN       (macro_b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        (b_bm),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (macro_bist_en),
        .B_BIST_MEN  (macro_b_bist_men),
        .B_BIST_WEN  (macro_bist_wen),
        .B_BIST_REN  (macro_bist_ren),
        .B_BIST_ADDR (macro_bist_addr),
        .B_BIST_DIN  ({WIDTH{macro_bist_data}}),
        .B_BIST_BM   ({WIDTH{1'b1}})
    );

    // BIST enable
    // This flop has no reset on purpose. A core reset in mid-run clears the
    // op registers first and drops BIST_EN one edge later, which keeps the
    // idle cycle that the datasheet asks for before the change.
    always_ff @(posedge clk) begin
        macro_bist_en <= bist_en;
    end

    // Op registers
    // Pass A writes on port A and reads on port B, pass B (bist_swap) the other way round.
    logic op_hit;
    logic op_on_a;
    logic check_issue;
    logic check_access;
    logic check_compare;
    logic expect_issue;
    logic expect_access;
    logic expect_compare;
    logic read_a_issue;
    logic read_a_access;
    logic [WIDTH-1:0] read_data;

    assign op_hit  = bist_op_valid & bist_select & ~bist_op_addr[8];
    assign op_on_a = bist_op_write ^ bist_swap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_a_bist_men <= 1'b0;
            macro_b_bist_men <= 1'b0;
            macro_bist_wen   <= 1'b0;
            macro_bist_ren   <= 1'b0;
            macro_bist_addr  <= '0;
            macro_bist_data  <= 1'b0;
            check_issue      <= 1'b0;
            expect_issue     <= 1'b0;
            read_a_issue     <= 1'b0;
        end else begin
            macro_a_bist_men <= op_hit & op_on_a;
            macro_b_bist_men <= op_hit & ~op_on_a;
            macro_bist_wen   <= op_hit & bist_op_write;
            macro_bist_ren   <= op_hit & bist_op_read;
            macro_bist_addr  <= bist_op_addr[7:0];
            macro_bist_data  <= bist_op_data;
            check_issue      <= op_hit & bist_op_read;
            expect_issue     <= bist_op_data;
            read_a_issue     <= bist_swap;
        end
    end

    // Read capture and compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_access   <= 1'b0;
            check_compare  <= 1'b0;
            expect_access  <= 1'b0;
            expect_compare <= 1'b0;
            read_a_access  <= 1'b0;
            read_data      <= '0;
            bist_fail      <= 1'b0;
        end else begin
            check_access   <= check_issue;
            check_compare  <= check_access;
            expect_access  <= expect_issue;
            expect_compare <= expect_access;
            read_a_access  <= read_a_issue;

            if (check_access) begin
                read_data <= read_a_access ? macro_a_dout : macro_b_dout;
            end

            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (check_compare && read_data != {WIDTH{expect_compare}}) begin
                bist_fail <= 1'b1;
            end
        end
    end

    // Datasheet rule on BIST_EN
    // As the receive buffer, port A runs on clk_rx and only its MEN is seen
    // here on clk_core. That is enough because the receiver is held in reset
    // on both sides of every BIST_EN change.
    logic enable_now;
    logic enable_before;
    logic bist_en_before;

    assign enable_now = macro_a_men | macro_b_men | macro_a_bist_men | macro_b_bist_men;

    always_ff @(posedge clk) begin
        bist_en_before <= macro_bist_en;
        enable_before  <= enable_now;
        if (macro_bist_en != bist_en_before) begin
            assert (!enable_before && !enable_now)
                else $error("%m: memory enabled next to a BIST_EN change");
        end
    end

endmodule
