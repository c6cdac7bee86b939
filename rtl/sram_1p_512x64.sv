// Single-port 512x64 SRAM with its BIST collar

module sram_1p_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        block,

    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout,
    input  logic        capture,
    output logic [63:0] captured,

    input  logic        bist_en,
    input  logic        bist_op_valid,
    input  logic        bist_op_write,
    input  logic        bist_op_read,
    input  logic        bist_op_data,
    input  logic [8:0]  bist_op_addr,
    input  logic        bist_select,
    input  logic        bist_clear,
    output logic        bist_fail
);

    localparam int WIDTH = 64;

    logic             macro_men;
    logic             macro_bist_en;
    logic             macro_bist_men;
    logic             macro_bist_wen;
    logic             macro_bist_ren;
    logic [8:0]       macro_bist_addr;
    logic             macro_bist_data;
    logic [WIDTH-1:0] macro_dout;
    logic [WIDTH-1:0] read_data;

    assign macro_men = men & ~block;
    assign dout      = macro_dout;
    assign captured  = read_data;

    // Macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (macro_bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (macro_bist_addr),
        .A_BIST_DIN  ({WIDTH{macro_bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
    );

    // BIST enable
    // This flop has no reset on purpose. A core reset in mid-run clears the
    // op registers first and drops BIST_EN one edge later, which keeps the
    // idle cycle that the datasheet asks for before the change.
    always_ff @(posedge clk) begin
        macro_bist_en <= bist_en;
    end

    // Op registers
    logic op_hit;
    logic check_issue;
    logic check_access;
    logic check_compare;
    logic expect_issue;
    logic expect_access;
    logic expect_compare;

    assign op_hit = bist_op_valid & bist_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_bist_men  <= 1'b0;
            macro_bist_wen  <= 1'b0;
            macro_bist_ren  <= 1'b0;
            macro_bist_addr <= '0;
            macro_bist_data <= 1'b0;
            check_issue     <= 1'b0;
            expect_issue    <= 1'b0;
        end else begin
            macro_bist_men  <= op_hit;
            macro_bist_wen  <= op_hit & bist_op_write;
            macro_bist_ren  <= op_hit & bist_op_read;
            macro_bist_addr <= bist_op_addr;
            macro_bist_data <= bist_op_data;
            check_issue     <= op_hit & bist_op_read;
            expect_issue    <= bist_op_data;
        end
    end

    // Read capture and compare
    // The read register also takes the owner's functional reads (capture), so
    // that the macro data meets no mux on its way to a flop beside the pins. A
    // capture cannot upset a BIST compare, which reads the register in the
    // cycle after the BIST read has loaded it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_access   <= 1'b0;
            check_compare  <= 1'b0;
            expect_access  <= 1'b0;
            expect_compare <= 1'b0;
            read_data      <= '0;
            bist_fail      <= 1'b0;
        end else begin
            check_access   <= check_issue;
            check_compare  <= check_access;
            expect_access  <= expect_issue;
            expect_compare <= expect_access;

            if (check_access || capture) begin
                read_data <= macro_dout;
            end

            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (check_compare && read_data != {WIDTH{expect_compare}}) begin
                bist_fail <= 1'b1;
            end
        end
    end

    // Datasheet rule on BIST_EN
    logic enable_before;
    logic bist_en_before;

    always_ff @(posedge clk) begin
        bist_en_before <= macro_bist_en;
        enable_before  <= macro_men | macro_bist_men;
        if (macro_bist_en != bist_en_before) begin
            assert (!enable_before && !macro_men && !macro_bist_men)
                else $error("%m: memory enabled next to a BIST_EN change");
        end
    end

endmodule
