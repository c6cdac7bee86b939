// One MAC lane: multiplies the broadcast command word by its row's coefficient and sums the
// row in a 40-bit accumulator. A bank word holds four coefficients, so the sweep reads the bank
// every fourth cycle, and the lane fills the free cycles with clear writes and coefficient
// accesses in that order. The multiply is split into two 16x8 partial products so that each
// stage, and the accumulator loop, fits in one cycle.

module mac_lane #(
    parameter int LANES = 8
) (
    input  logic                      clk_core,
    input  logic                      core_rst_n,
    input  logic                      cg_override,
    input  logic                      scan_enable,
    input  logic                      lane_enable,
    input  logic                      pipeline_flush,

    input  logic                      bank_rd,
    input  logic [8:0]                bank_addr,
    input  logic                      bank_sel,

    input  logic                      op_valid,
    input  logic                      op_first,
    input  logic                      op_last,
    input  logic [1:0]                op_sel,
    input  logic [4:0]                op_pass,
    input  logic                      op_half,
    input  logic [15:0]               op_cmd,

    input  logic                      clear_active,
    input  logic [8:0]                clear_addr,
    input  logic                      clear_all,

    input  logic                      coef_acc_valid,
    input  logic                      coef_acc_write,
    input  logic [13:0]               coef_acc_addr,
    input  logic [15:0]               coef_acc_wdata,
    output logic                      coef_acc_done,
    output logic [15:0]               coef_acc_rdata,

    output logic [8/LANES-1:0]        mem_men,
    output logic                      mem_wen,
    output logic                      mem_ren,
    output logic [8:0]                mem_addr,
    output logic [63:0]               mem_din,
    output logic [63:0]               mem_bm,
    input  logic [64*(8/LANES)-1:0]   mem_dout,
    output logic [8/LANES-1:0]        mem_capture,
    input  logic [64*(8/LANES)-1:0]   mem_captured,

    output logic [39:0]               result,
    output logic                      result_valid,
    output logic [4:0]                result_pass,
    output logic                      result_half
);

    localparam int BANKS     = 8 / LANES;
    localparam int LANE_BITS = $clog2(LANES);

    logic               mac_clk;

    logic               read_bank;
    logic               blocked;
    logic               clear_write;
    logic               access_issue;
    logic               access_skip;
    logic               accept;
    logic [4:0]         access_row_pass;
    logic [3:0]         field_enable;

    logic               access_busy;
    logic               access_pending;
    logic               access_write;
    logic [8:0]         access_addr;
    logic [1:0]         access_field;
    logic               access_bank;
    logic [15:0]        access_wdata;
    logic               access_sent;
    logic               access_sent_read;
    logic               access_back;
    logic               access_back_read;

    logic               capture;
    logic               capture_bank;
    logic               captured;
    logic [63:0]        coef_word;

    logic signed [15:0] mul_a;
    logic        [15:0] mul_b;
    logic               operand_valid;
    logic               operand_first;
    logic               operand_last;
    logic [4:0]         row_pass;
    logic               row_half;

    logic signed [23:0] low_product;
    logic signed [23:0] high_product;
    logic               partial_valid;
    logic               partial_first;
    logic               partial_last;

    logic [31:0]        product;
    logic               product_valid;
    logic               product_restart;
    logic               product_last;

    logic [39:0]        acc_base;
    logic [39:0]        acc;
    logic               row_done;

    // Clock gate for the MAC pipeline
    clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (lane_enable | cg_override),
        .test_enable (scan_enable),
        .gated_clk   (mac_clk)
    );

    // Bank port: sweep read, then clear, then coefficient access
    assign read_bank    = (BANKS == 1) ? 1'b0 : bank_sel;
    assign blocked      = clear_active | pipeline_flush;
    assign clear_write  = clear_active & clear_all & ~bank_rd;
    assign access_issue = access_pending & ~bank_rd & ~blocked;
    assign access_skip  = access_pending & blocked;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_enable
        assign mem_men[b] = (bank_rd & (read_bank == 1'(b))) | clear_write | (access_issue & (access_bank == 1'(b)));
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_capture
        assign mem_capture[b] = access_sent_read & (access_bank == 1'(b));
    end

    assign mem_wen      = clear_write | (access_issue & access_write);
    assign mem_ren      = bank_rd | (access_issue & ~access_write);
    assign mem_addr     = bank_rd ? bank_addr : (clear_active ? clear_addr : access_addr);
    assign mem_din      = clear_write ? 64'd0 : {4{access_wdata}};
    assign field_enable = clear_write ? 4'b1111 : (4'b0001 << access_field);
    assign mem_bm       = {{16{field_enable[3]}}, {16{field_enable[2]}}, {16{field_enable[1]}}, {16{field_enable[0]}}};

    // Coefficient access. C[r][j] sits in pass r / LANES at word {pass[3:0], j[6:2]}, field
    // j[1:0], and at four lanes pass[4] picks the second bank.
    assign accept          = coef_acc_valid & ~access_busy;
    assign access_row_pass = 5'(coef_acc_addr[13:7] >> LANE_BITS);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_busy    <= 1'b0;
            access_pending <= 1'b0;
            access_write   <= 1'b0;
            access_addr    <= '0;
            access_field   <= '0;
            access_bank    <= 1'b0;
            access_wdata   <= '0;
        end else begin
            if (accept) begin
                access_busy    <= 1'b1;
                access_pending <= 1'b1;
                access_write   <= coef_acc_write;
                access_addr    <= {access_row_pass[3:0], coef_acc_addr[6:2]};
                access_field   <= coef_acc_addr[1:0];
                access_bank    <= (BANKS == 1) ? 1'b0 : access_row_pass[4];
                access_wdata   <= coef_acc_wdata;
            end else begin
                if (access_issue || access_skip) begin
                    access_pending <= 1'b0;
                end
                if (coef_acc_done) begin
                    access_busy <= 1'b0;
                end
            end
        end
    end

    // Access completion. A request caught by a clear or BIST is finished without touching the
    // bank, a write is lost and a read returns 0. The read word lands in the bank's own read
    // register beside its pins, and we pick the field from there the cycle after. A mux on the
    // macro data would span up to 400 um of pin edge, which the SRAM read leaves no time for.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_sent      <= 1'b0;
            access_sent_read <= 1'b0;
            access_back      <= 1'b0;
            access_back_read <= 1'b0;
            coef_acc_done    <= 1'b0;
            coef_acc_rdata   <= '0;
        end else begin
            access_sent      <= access_issue | access_skip;
            access_sent_read <= access_issue & ~access_write;
            access_back      <= access_sent;
            access_back_read <= access_sent_read;
            coef_acc_done    <= access_back;

            if (access_back) begin
                coef_acc_rdata <= access_back_read ? mem_captured[64 * access_bank + 16 * access_field +: 16] : 16'd0;
            end
        end
    end

    // Coefficient word, taken straight from the bank on the read the sweep asked for
    always_ff @(posedge mac_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture      <= 1'b0;
            capture_bank <= 1'b0;
            captured     <= 1'b0;
            coef_word    <= '0;
        end else begin
            capture      <= bank_rd;
            capture_bank <= read_bank;
            captured     <= capture;

            if (capture) begin
                coef_word <= mem_dout[64 * capture_bank +: 64];
            end
        end
    end

    // Operands
    always_ff @(posedge mac_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mul_a         <= '0;
            mul_b         <= '0;
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last  <= 1'b0;
            row_pass      <= '0;
            row_half      <= 1'b0;
        end else begin
            mul_a         <= op_cmd;
            mul_b         <= coef_word[16 * op_sel +: 16];
            operand_valid <= op_valid & ~pipeline_flush;
            operand_first <= op_first;
            operand_last  <= op_last;

            if (op_valid && op_last) begin
                row_pass <= op_pass;
                row_half <= op_half;
            end
        end
    end

    // Partial products, command times the low byte (unsigned) and the high byte (signed)
    always_ff @(posedge mac_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            low_product   <= '0;
            high_product  <= '0;
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last  <= 1'b0;
        end else begin
            low_product   <= mul_a * $signed({1'b0, mul_b[7:0]});
            high_product  <= mul_a * $signed(mul_b[15:8]);
            partial_valid <= operand_valid & ~pipeline_flush;
            partial_first <= operand_first;
            partial_last  <= operand_last;
        end
    end

    // Product. An empty slot carries zero, so the accumulator needs no hold mux, and the
    // restart flag for the first column is ready in its own flop.
    always_ff @(posedge mac_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            product         <= '0;
            product_valid   <= 1'b0;
            product_restart <= 1'b0;
            product_last    <= 1'b0;
        end else begin
            product         <= partial_valid ? {high_product, 8'd0} + {{8{low_product[23]}}, low_product} : 32'd0;
            product_valid   <= partial_valid & ~pipeline_flush;
            product_restart <= partial_valid & partial_first;
            product_last    <= partial_last;
        end
    end

    // Accumulator, one cycle around the loop
    assign acc_base = product_restart ? 40'd0 : acc;

    always_ff @(posedge mac_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acc      <= '0;
            row_done <= 1'b0;
        end else begin
            acc      <= acc_base + {{8{product[31]}}, product};
            row_done <= product_valid & product_last & ~pipeline_flush;
        end
    end

    // Row result, held until the same row of the next pass
    always_ff @(posedge mac_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            result       <= '0;
            result_valid <= 1'b0;
            result_pass  <= '0;
            result_half  <= 1'b0;
        end else begin
            result_valid <= row_done & ~pipeline_flush;

            if (row_done) begin
                result      <= acc;
                result_pass <= row_pass;
                result_half <= row_half;
            end
        end
    end

    // Checks
    always @(posedge clk_core) begin
        if (core_rst_n) begin
            assert (!(bank_rd && clear_active))
                else $error("mac_lane: bank read during a clear");
            assert (!((bank_rd && (clear_write || access_issue)) || (clear_write && access_issue)))
                else $error("mac_lane: two bank accesses in one cycle");
            assert (!((bank_rd || op_valid || capture || operand_valid || partial_valid || product_valid || row_done || result_valid) && !(lane_enable || cg_override)))
                else $error("mac_lane: pipeline busy with its clock gated off");
            assert (!(op_valid && ((op_sel == 2'd0) != captured)))
                else $error("mac_lane: coefficient word out of step with the command");
            assert (!(op_valid && op_first && op_sel != 2'd0))
                else $error("mac_lane: row starts off a bank word boundary");
        end
    end

endmodule
