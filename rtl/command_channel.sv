// Register stage at the mouth of a lane channel for the sweep, command and clear bundles

module command_channel (
    input  logic        clk_core,
    input  logic        core_rst_n,

    input  logic        seq_bank_rd,
    input  logic [8:0]  seq_bank_addr,
    input  logic        seq_bank_sel,

    input  logic        seq_op_valid,
    input  logic        seq_op_first,
    input  logic        seq_op_last,
    input  logic [1:0]  seq_op_sel,
    input  logic [4:0]  seq_op_pass,
    input  logic        seq_op_half,
    input  logic [15:0] seq_op_cmd,

    input  logic        seq_clear_active,
    input  logic [8:0]  seq_clear_addr,
    input  logic        seq_clear_all,
    input  logic        seq_pipeline_flush,
    input  logic        seq_lane_enable,

    output logic        bank_rd,
    output logic [8:0]  bank_addr,
    output logic        bank_sel,

    output logic        op_valid,
    output logic        op_first,
    output logic        op_last,
    output logic [1:0]  op_sel,
    output logic [4:0]  op_pass,
    output logic        op_half,
    output logic [15:0] op_cmd,

    output logic        clear_active,
    output logic [8:0]  clear_addr,
    output logic        clear_all,
    output logic        pipeline_flush,
    output logic        lane_enable
);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_rd        <= 1'b0;
            bank_addr      <= '0;
            bank_sel       <= 1'b0;
            op_valid       <= 1'b0;
            op_first       <= 1'b0;
            op_last        <= 1'b0;
            op_sel         <= '0;
            op_pass        <= '0;
            op_half        <= 1'b0;
            op_cmd         <= '0;
            clear_active   <= 1'b0;
            clear_addr     <= '0;
            clear_all      <= 1'b0;
            pipeline_flush <= 1'b1;
            lane_enable    <= 1'b0;
        end else begin
            bank_rd        <= seq_bank_rd;
            bank_addr      <= seq_bank_addr;
            bank_sel       <= seq_bank_sel;
            op_valid       <= seq_op_valid;
            op_first       <= seq_op_first;
            op_last        <= seq_op_last;
            op_sel         <= seq_op_sel;
            op_pass        <= seq_op_pass;
            op_half        <= seq_op_half;
            op_cmd         <= seq_op_cmd;
            clear_active   <= seq_clear_active;
            clear_addr     <= seq_clear_addr;
            clear_all      <= seq_clear_all;
            pipeline_flush <= seq_pipeline_flush;
            lane_enable    <= seq_lane_enable;
        end
    end

endmodule
