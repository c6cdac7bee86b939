// Turns each pass of row results into inverted-hysteresis values, one actuator every four cycles.
// When lane 0 reports a pass we walk the lanes in order and issue one group of four play operators
// a cycle. Each group scales the lane's row result to x, reads its two state words and its weight
// word, clamps the old states to x -/+ R_i, writes them back and adds the four weighted states into
// the actuator sum, which is then rounded, shifted and saturated to v.

module hysteresis_inverter #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   cg_override,
    input  logic                   scan_enable,

    input  logic [4:0]             row_shift,
    input  logic [4:0]             hyst_shift,
    input  logic [15*15-1:0]       thresholds,

    input  logic                   result_valid,
    input  logic [4:0]             result_pass,
    input  logic                   result_half,
    input  logic [LANES*40-1:0]    results,

    input  logic                   clear_active,
    input  logic [8:0]             clear_addr,
    input  logic                   clear_all,
    input  logic                   pipeline_flush,

    input  logic                   weight_acc_valid,
    input  logic                   weight_acc_write,
    input  logic [10:0]            weight_acc_addr,
    input  logic [15:0]            weight_acc_wdata,
    output logic                   weight_acc_done,
    output logic [15:0]            weight_acc_rdata,

    output logic                   weight_men,
    output logic                   weight_wen,
    output logic                   weight_ren,
    output logic [8:0]             weight_addr,
    output logic [63:0]            weight_din,
    output logic [63:0]            weight_bm,
    input  logic [63:0]            weight_dout,

    output logic                   state_0_a_men,
    output logic                   state_0_a_wen,
    output logic                   state_0_a_ren,
    output logic [8:0]             state_0_a_addr,
    output logic [31:0]            state_0_a_din,
    output logic [31:0]            state_0_a_bm,
    output logic                   state_0_b_men,
    output logic                   state_0_b_wen,
    output logic                   state_0_b_ren,
    output logic [8:0]             state_0_b_addr,
    output logic [31:0]            state_0_b_din,
    output logic [31:0]            state_0_b_bm,
    input  logic [31:0]            state_0_b_dout,

    output logic                   state_1_a_men,
    output logic                   state_1_a_wen,
    output logic                   state_1_a_ren,
    output logic [8:0]             state_1_a_addr,
    output logic [31:0]            state_1_a_din,
    output logic [31:0]            state_1_a_bm,
    output logic                   state_1_b_men,
    output logic                   state_1_b_wen,
    output logic                   state_1_b_ren,
    output logic [8:0]             state_1_b_addr,
    output logic [31:0]            state_1_b_din,
    output logic [31:0]            state_1_b_bm,
    input  logic [31:0]            state_1_b_dout,

    output logic                   v_valid,
    output logic [15:0]            v,
    output logic [6:0]             v_index,
    output logic                   v_half
);

    localparam int LANE_BITS = $clog2(LANES);

    // Pipeline stages, numbered by the edge after issue at which they load
    localparam int SELECT  = 1;
    localparam int SHIFT   = 2;
    localparam int SCALE   = 3;
    localparam int PLAY    = 4;
    localparam int PARTIAL = 5;
    localparam int PRODUCT = 6;
    localparam int GROUP   = 7;
    localparam int SUM     = 8;

    logic gated_clk;
    logic clock_enable;
    logic flush;

    logic                 issue_valid;
    logic [LANE_BITS-1:0] issue_lane;
    logic [1:0]           issue_group;
    logic [4:0]           issue_pass;
    logic                 issue_half;
    logic [4:0]           pass_row_shift;
    logic [6:0]           issue_index;

    logic       tag_valid [SELECT:SUM];
    logic [6:0] tag_index [SELECT:SUM];
    logic [1:0] tag_group [SELECT:SUM];
    logic       tag_half  [SELECT:SUM];

    logic signed [39:0] select_result;
    logic signed [40:0] x_shift;
    logic signed [39:0] x_shifted;
    logic               x_round;
    logic               x_inside;
    logic               x_top;
    logic signed [15:0] scaled_x;

    logic        [14:0] threshold [16];
    logic        [14:0] group_threshold [4];
    logic        [31:0] state_word_0;
    logic        [31:0] state_word_1;
    logic signed [15:0] state_old  [4];
    logic signed [16:0] bound_low  [4];
    logic signed [16:0] bound_high [4];
    logic signed [15:0] play_state [4];

    logic        [63:0] weight_data;
    logic signed [15:0] weight_field [4];
    logic signed [23:0] partial_low  [4];
    logic signed [23:0] partial_high [4];
    logic signed [31:0] product      [4];
    logic signed [33:0] group_sum;
    logic signed [35:0] weighted_sum;

    logic               finish_valid;
    logic [6:0]         finish_index;
    logic               finish_half;
    logic signed [36:0] v_shift;
    logic signed [35:0] v_shifted;
    logic               v_round;
    logic               v_inside;
    logic               v_top;

    logic        weight_clear_write;
    logic        weight_pipeline_read;
    logic        weight_acc_blocked;
    logic        weight_acc_accept;
    logic [15:0] weight_write_data;
    logic [3:0]  weight_write_fields;
    logic [2:0]  weight_read_stage;
    logic [1:0]  weight_acc_field;

    logic       state_write_men;
    logic       state_write_zero;
    logic [8:0] state_write_addr;
    logic       state_read_men;
    logic [8:0] state_read_addr;

    // Clock gate
    assign clock_enable = cg_override
                        | result_valid
                        | clear_active
                        | weight_acc_valid
                        | issue_valid
                        | tag_valid[SELECT]
                        | tag_valid[SHIFT]
                        | tag_valid[SCALE]
                        | tag_valid[PLAY]
                        | tag_valid[PARTIAL]
                        | tag_valid[PRODUCT]
                        | tag_valid[GROUP]
                        | tag_valid[SUM]
                        | finish_valid
                        | v_valid
                        | weight_men
                        | state_write_men
                        | state_read_men
                        | (|weight_read_stage)
                        | weight_acc_done;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    // BIST entry flushes us as well as a clear
    assign flush = clear_active | pipeline_flush;

    // Issue one operator group a cycle
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_lane  <= '0;
            issue_group <= '0;
        end else if (flush) begin
            issue_valid <= 1'b0;
        end else if (result_valid) begin
            issue_valid <= 1'b1;
            issue_lane  <= '0;
            issue_group <= '0;
        end else if (issue_valid) begin
            issue_group <= issue_group + 2'd1;
            if (issue_group == 2'd3) begin
                issue_lane <= issue_lane + 1'b1;
                if (issue_lane == LANE_BITS'(LANES - 1)) begin
                    issue_valid <= 1'b0;
                end
            end
        end
    end

    // ROW_SHIFT is taken once a pass, since every group of an actuator scales the same row
    // result and a register write between two groups would give the actuator two x.
    always_ff @(posedge gated_clk) begin
        if (result_valid) begin
            issue_pass     <= result_pass;
            issue_half     <= result_half;
            pass_row_shift <= row_shift;
        end
    end

    // Tags follow each group down the pipeline
    assign issue_index = {issue_pass[6-LANE_BITS:0], issue_lane};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = SELECT; k <= SUM; k++) begin
                tag_valid[k] <= 1'b0;
            end
        end else begin
            tag_valid[SELECT] <= issue_valid & ~flush;
            for (int k = SHIFT; k <= SUM; k++) begin
                tag_valid[k] <= tag_valid[k-1] & ~flush;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        tag_index[SELECT] <= issue_index;
        tag_group[SELECT] <= issue_group;
        tag_half[SELECT]  <= issue_half;
        for (int k = SHIFT; k <= SUM; k++) begin
            tag_index[k] <= tag_index[k-1];
            tag_group[k] <= tag_group[k-1];
            tag_half[k]  <= tag_half[k-1];
        end
    end

    // Row result scaling. We shift with one extra bit below the result, so rs(acc, n) is the
    // shifted value plus that bit and no wide rounding adder is needed.
    assign x_shifted = x_shift[40:1];
    assign x_round   = x_shift[0];
    assign x_inside  = x_shifted[39:15] == {25{x_shifted[39]}};
    assign x_top     = x_shifted[15:0] == 16'h7fff;

    always_ff @(posedge gated_clk) begin
        select_result <= results[issue_lane*40 +: 40];
        x_shift       <= $signed({select_result, 1'b0}) >>> pass_row_shift;
        if (!x_inside) begin
            scaled_x <= {x_shifted[39], {15{~x_shifted[39]}}};
        end else if (x_top && x_round) begin
            scaled_x <= 16'sh7fff;
        end else begin
            scaled_x <= x_shifted[15:0] + 16'(x_round);
        end
    end

    // Play operators
    assign threshold[0] = '0;

    for (genvar i = 1; i < 16; i++) begin : g_threshold
        assign threshold[i] = thresholds[15*(i-1) +: 15];
    end

    always_ff @(posedge gated_clk) begin
        for (int m = 0; m < 4; m++) begin
            group_threshold[m] <= threshold[{tag_group[SHIFT], 2'(m)}];
        end
        state_word_0 <= state_0_b_dout;
        state_word_1 <= state_1_b_dout;
    end

    assign state_old[0] = state_word_0[15:0];
    assign state_old[1] = state_word_0[31:16];
    assign state_old[2] = state_word_1[15:0];
    assign state_old[3] = state_word_1[31:16];

    // Both bounds come from the same x and R, so low <= high and the clamp order does not matter
    for (genvar m = 0; m < 4; m++) begin : g_bound
        assign bound_low[m]  = {scaled_x[15], scaled_x} - {2'b00, group_threshold[m]};
        assign bound_high[m] = {scaled_x[15], scaled_x} + {2'b00, group_threshold[m]};
    end

    always_ff @(posedge gated_clk) begin
        for (int m = 0; m < 4; m++) begin
            if (17'(state_old[m]) < bound_low[m]) begin
                play_state[m] <= bound_low[m][15:0];
            end else if (17'(state_old[m]) > bound_high[m]) begin
                play_state[m] <= bound_high[m][15:0];
            end else begin
                play_state[m] <= state_old[m];
            end
        end
    end

    // Weighted states, 16x16 in two stages
    always_ff @(posedge gated_clk) begin
        weight_data <= weight_dout;
    end

    for (genvar m = 0; m < 4; m++) begin : g_weight_field
        assign weight_field[m] = weight_data[16*m +: 16];
    end

    always_ff @(posedge gated_clk) begin
        for (int m = 0; m < 4; m++) begin
            partial_low[m]  <= weight_field[m] * $signed({1'b0, play_state[m][7:0]});
            partial_high[m] <= weight_field[m] * $signed(play_state[m][15:8]);
            product[m]      <= (32'(partial_high[m]) <<< 8) + 32'(partial_low[m]);
        end
        group_sum <= 34'(product[0]) + 34'(product[1]) + 34'(product[2]) + 34'(product[3]);
    end

    // Actuator sum
    always_ff @(posedge gated_clk) begin
        weighted_sum <= (tag_group[GROUP] == 2'd0 ? 36'sd0 : weighted_sum) + 36'(group_sum);
    end

    // Sum scaling, rounded the same way as x
    assign v_shifted = v_shift[36:1];
    assign v_round   = v_shift[0];
    assign v_inside  = v_shifted[35:15] == {21{v_shifted[35]}};
    assign v_top     = v_shifted[15:0] == 16'h7fff;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_valid <= 1'b0;
            v_valid      <= 1'b0;
        end else begin
            finish_valid <= tag_valid[SUM] & (tag_group[SUM] == 2'd3) & ~flush;
            v_valid      <= finish_valid & ~flush;
        end
    end

    always_ff @(posedge gated_clk) begin
        v_shift      <= $signed({weighted_sum, 1'b0}) >>> hyst_shift;
        finish_index <= tag_index[SUM];
        finish_half  <= tag_half[SUM];
        v_index      <= finish_index;
        v_half       <= finish_half;
        if (!v_inside) begin
            v <= {v_shifted[35], {15{~v_shifted[35]}}};
        end else if (v_top && v_round) begin
            v <= 16'h7fff;
        end else begin
            v <= v_shifted[15:0] + 16'(v_round);
        end
    end

    // Weight memory port: clear, then pipeline, then SPI
    assign weight_clear_write   = clear_active & clear_all;
    assign weight_pipeline_read = tag_valid[SELECT];
    assign weight_acc_blocked   = (|weight_read_stage) | weight_acc_done;
    assign weight_acc_accept    = weight_acc_valid & ~weight_acc_blocked & ~flush & ~weight_pipeline_read;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_men <= 1'b0;
            weight_wen <= 1'b0;
        end else if (weight_clear_write) begin
            weight_men <= 1'b1;
            weight_wen <= 1'b1;
        end else if (weight_pipeline_read) begin
            weight_men <= 1'b1;
            weight_wen <= 1'b0;
        end else begin
            weight_men <= weight_acc_accept;
            weight_wen <= weight_acc_write;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (weight_clear_write) begin
            weight_addr         <= clear_addr;
            weight_write_data   <= '0;
            weight_write_fields <= 4'b1111;
        end else if (weight_pipeline_read) begin
            weight_addr <= {tag_index[SELECT], tag_group[SELECT]};
        end else if (weight_acc_accept) begin
            weight_addr         <= weight_acc_addr[10:2];
            weight_write_data   <= weight_acc_wdata;
            weight_write_fields <= 4'b0001 << weight_acc_addr[1:0];
        end
    end

    assign weight_ren = ~weight_wen;
    assign weight_din = {4{weight_write_data}};

    for (genvar m = 0; m < 4; m++) begin : g_weight_mask
        assign weight_bm[16*m +: 16] = {16{weight_write_fields[m]}};
    end

    // SPI completion
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_read_stage <= '0;
            weight_acc_done   <= 1'b0;
        end else begin
            weight_read_stage <= {weight_read_stage[1:0], weight_acc_accept & ~weight_acc_write};
            weight_acc_done   <= (weight_acc_accept & weight_acc_write) | weight_read_stage[2];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (weight_acc_accept) begin
            weight_acc_field <= weight_acc_addr[1:0];
        end
        if (weight_read_stage[2]) begin
            weight_acc_rdata <= weight_data[16*weight_acc_field +: 16];
        end
    end

    // State memories: read on B, write back on A
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_read_men  <= 1'b0;
            state_write_men <= 1'b0;
        end else begin
            state_read_men  <= issue_valid & ~flush;
            state_write_men <= tag_valid[SCALE] | clear_active;
        end
    end

    always_ff @(posedge gated_clk) begin
        state_read_addr <= {issue_index, issue_group};
        if (clear_active) begin
            state_write_addr <= clear_addr;
            state_write_zero <= 1'b1;
        end else begin
            state_write_addr <= {tag_index[SCALE], tag_group[SCALE]};
            state_write_zero <= 1'b0;
        end
    end

    assign state_0_a_men  = state_write_men;
    assign state_0_a_wen  = 1'b1;
    assign state_0_a_ren  = 1'b0;
    assign state_0_a_addr = state_write_addr;
    assign state_0_a_din  = state_write_zero ? 32'd0 : {play_state[1], play_state[0]};
    assign state_0_a_bm   = '1;
    assign state_0_b_men  = state_read_men;
    assign state_0_b_wen  = 1'b0;
    assign state_0_b_ren  = 1'b1;
    assign state_0_b_addr = state_read_addr;
    assign state_0_b_din  = '0;
    assign state_0_b_bm   = '0;

    assign state_1_a_men  = state_write_men;
    assign state_1_a_wen  = 1'b1;
    assign state_1_a_ren  = 1'b0;
    assign state_1_a_addr = state_write_addr;
    assign state_1_a_din  = state_write_zero ? 32'd0 : {play_state[3], play_state[2]};
    assign state_1_a_bm   = '1;
    assign state_1_b_men  = state_read_men;
    assign state_1_b_wen  = 1'b0;
    assign state_1_b_ren  = 1'b1;
    assign state_1_b_addr = state_read_addr;
    assign state_1_b_din  = '0;
    assign state_1_b_bm   = '0;

    // Checks
    always @(posedge clk) begin
        if (rst_n && result_valid && !flush) begin
            assert (!issue_valid)
                else $error("hysteresis_inverter: result_valid while the previous pass is still issuing");
        end
    end

endmodule
