// Two first-order creep states per actuator, sharing one single-port memory with SPI.
// Each input reads both state words (S, ALPHA, BETA) in two cycles, runs the four products
// ALPHA_1*e_1, ALPHA_2*e_2, BETA_1*e_1, BETA_2*e_2 through one multiplier, writes both new
// states back under the state-field mask and saturates v plus the BETA correction to y.
// The port schedule is fixed relative to v_valid (reads on offsets 0 and 1, writes on 6 and 7),
// so inputs must come exactly 4 or at least 8 cycles apart, as the hysteresis inverter sends them.

module creep_compensator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cg_override,
    input  logic        scan_enable,

    input  logic        v_valid,
    input  logic [15:0] v,
    input  logic [6:0]  v_index,
    input  logic        v_half,

    input  logic        clear_active,
    input  logic [8:0]  clear_addr,
    input  logic        clear_all,
    input  logic        pipeline_flush,

    input  logic        creep_acc_valid,
    input  logic        creep_acc_write,
    input  logic [8:0]  creep_acc_addr,
    input  logic [15:0] creep_acc_wdata,
    output logic        creep_acc_done,
    output logic [15:0] creep_acc_rdata,

    output logic        creep_men,
    output logic        creep_wen,
    output logic        creep_ren,
    output logic [7:0]  creep_addr,
    output logic [47:0] creep_din,
    output logic [47:0] creep_bm,
    input  logic [47:0] creep_dout,

    output logic        y_valid,
    output logic [15:0] y,
    output logic [6:0]  y_index,
    output logic        y_half
);

    // step[k] is set in the cycle after edge k, counting the edge that takes v as edge 0
    localparam int READ_SECOND   = 0;
    localparam int TAKE_FIRST    = 2;
    localparam int TAKE_SECOND   = 3;
    localparam int BETA_FIRST    = 4;
    localparam int BETA_SECOND   = 5;
    localparam int WRITE_FIRST   = 5;
    localparam int WRITE_SECOND  = 6;
    localparam int HOLD_LATE     = 7;
    localparam int BETA_SUM      = 8;
    localparam int OUTPUT_SUM    = 9;
    localparam int OUTPUT_SAT    = 10;

    localparam logic [33:0] BETA_ROUND = 34'd1 << 14;

    logic gated_clk;
    logic clock_enable;
    logic flush;

    logic        input_take;
    logic [10:0] step;

    logic signed [15:0] input_v;
    logic        [6:0]  input_index;
    logic               input_half;
    logic signed [15:0] hold_v;
    logic        [6:0]  hold_index;
    logic               hold_half;
    logic signed [15:0] late_v;
    logic        [6:0]  late_index;
    logic               late_half;

    logic        [47:0] memory_data;
    logic signed [15:0] memory_state;
    logic        [15:0] memory_alpha;
    logic signed [15:0] memory_beta;
    logic signed [16:0] memory_error;

    logic signed [16:0] error_1;
    logic signed [16:0] error_2;
    logic signed [15:0] beta_1;
    logic signed [15:0] beta_2;
    logic        [15:0] state_1;
    logic        [15:0] state_2;

    logic signed [16:0] multiply_coef;
    logic signed [16:0] multiply_error;
    logic signed [24:0] partial_low;
    logic signed [24:0] partial_high;
    logic signed [33:0] product;
    logic signed [33:0] product_previous;
    logic        [15:0] state_new;

    logic signed [33:0] beta_sum;
    logic signed [20:0] output_sum;
    logic               y_overflow;

    logic        pipeline_read_first;
    logic        pipeline_read_second;
    logic        pipeline_write_first;
    logic        pipeline_write_second;
    logic        pipeline_request;
    logic        acc_blocked;
    logic        acc_accept;
    logic [15:0] port_field_data;
    logic [15:0] port_state_data;
    logic [2:0]  port_fields;
    logic [2:0]  acc_read_stage;
    logic        acc_field;

    // Clock gate
    assign clock_enable = cg_override
                        | v_valid
                        | clear_active
                        | creep_acc_valid
                        | (|step)
                        | y_valid
                        | creep_men
                        | (|acc_read_stage)
                        | creep_acc_done;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    // Step sequence, flushed by a clear or BIST entry
    assign flush      = clear_active | pipeline_flush;
    assign input_take = v_valid & ~flush;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (flush) begin
            step <= '0;
        end else begin
            step <= {step[9:0], input_take};
        end
    end

    // Input, hold and late copies of v and its tags
    always_ff @(posedge gated_clk) begin
        if (input_take) begin
            input_v     <= v;
            input_index <= v_index;
            input_half  <= v_half;
        end
        if (step[TAKE_SECOND]) begin
            hold_v     <= input_v;
            hold_index <= input_index;
            hold_half  <= input_half;
        end
        if (step[HOLD_LATE]) begin
            late_v     <= hold_v;
            late_index <= hold_index;
            late_half  <= hold_half;
        end
    end

    // Memory words and errors
    always_ff @(posedge gated_clk) begin
        memory_data <= creep_dout;
    end

    assign memory_state = memory_data[15:0];
    assign memory_alpha = memory_data[31:16];
    assign memory_beta  = memory_data[47:32];
    assign memory_error = {input_v[15], input_v} - {memory_state[15], memory_state};

    always_ff @(posedge gated_clk) begin
        if (step[TAKE_FIRST]) begin
            error_1 <= memory_error;
            beta_1  <= memory_beta;
            state_1 <= memory_state;
        end
        if (step[TAKE_SECOND]) begin
            error_2 <= memory_error;
            beta_2  <= memory_beta;
            state_2 <= memory_state;
        end
    end

    // Multiplier operands: ALPHA_1, ALPHA_2, BETA_1, BETA_2 on consecutive cycles.
    // ALPHA is unsigned, so we widen every coefficient to 17 bits and multiply signed.
    always_ff @(posedge gated_clk) begin
        if (step[TAKE_FIRST] || step[TAKE_SECOND]) begin
            multiply_coef  <= {1'b0, memory_alpha};
            multiply_error <= memory_error;
        end else if (step[BETA_FIRST]) begin
            multiply_coef  <= {beta_1[15], beta_1};
            multiply_error <= error_1;
        end else if (step[BETA_SECOND]) begin
            multiply_coef  <= {beta_2[15], beta_2};
            multiply_error <= error_2;
        end
    end

    // 17x17 in two stages
    always_ff @(posedge gated_clk) begin
        partial_low      <= multiply_error * $signed({1'b0, multiply_coef[7:0]});
        partial_high     <= multiply_error * $signed(multiply_coef[16:8]);
        product          <= (34'(partial_high) <<< 8) + 34'(partial_low);
        product_previous <= product;
    end

    // New state S + rs(ALPHA*e, 16). It always lies between S and v, so 16 bits are enough.
    assign state_new = (step[WRITE_FIRST] ? state_1 : state_2) + product[31:16] + {15'd0, product[15]};

    // Output y = sat16(v + rs(BETA_1*e_1 + BETA_2*e_2, 15))
    assign y_overflow = output_sum[20:15] != {6{output_sum[20]}};

    always_ff @(posedge gated_clk) begin
        if (step[BETA_SUM]) begin
            beta_sum <= product_previous + product + BETA_ROUND;
        end
        if (step[OUTPUT_SUM]) begin
            output_sum <= 21'(late_v) + 21'(beta_sum >>> 15);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= step[OUTPUT_SAT] & ~flush;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (step[OUTPUT_SAT]) begin
            y       <= y_overflow ? {output_sum[20], {15{~output_sum[20]}}} : output_sum[15:0];
            y_index <= late_index;
            y_half  <= late_half;
        end
    end

    // Memory port: clear, then pipeline, then SPI
    assign pipeline_read_first   = input_take;
    assign pipeline_read_second  = step[READ_SECOND];
    assign pipeline_write_first  = step[WRITE_FIRST];
    assign pipeline_write_second = step[WRITE_SECOND];
    assign pipeline_request      = pipeline_read_first | pipeline_read_second | pipeline_write_first | pipeline_write_second;
    assign acc_blocked           = (|acc_read_stage) | creep_acc_done;
    assign acc_accept            = creep_acc_valid & ~acc_blocked & ~flush & ~pipeline_request;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            creep_men <= 1'b0;
            creep_wen <= 1'b0;
        end else if (clear_active) begin
            creep_men <= ~clear_addr[8];
            creep_wen <= 1'b1;
        end else if (pipeline_request) begin
            creep_men <= 1'b1;
            creep_wen <= pipeline_write_first | pipeline_write_second;
        end else begin
            creep_men <= acc_accept;
            creep_wen <= creep_acc_write;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (clear_active) begin
            creep_addr      <= clear_addr[7:0];
            port_field_data <= '0;
            port_state_data <= '0;
            port_fields     <= clear_all ? 3'b111 : 3'b001;
        end else if (pipeline_read_first) begin
            creep_addr <= {v_index, 1'b0};
        end else if (pipeline_read_second) begin
            creep_addr <= {input_index, 1'b1};
        end else if (pipeline_write_first || pipeline_write_second) begin
            creep_addr      <= {hold_index, pipeline_write_second};
            port_state_data <= state_new;
            port_fields     <= 3'b001;
        end else if (acc_accept) begin
            creep_addr      <= creep_acc_addr[8:1];
            port_field_data <= creep_acc_wdata;
            port_fields     <= creep_acc_addr[0] ? 3'b100 : 3'b010;
        end
    end

    assign creep_ren = ~creep_wen;
    assign creep_din = {port_field_data, port_field_data, port_state_data};
    assign creep_bm  = {{16{port_fields[2]}}, {16{port_fields[1]}}, {16{port_fields[0]}}};

    // SPI completion
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_read_stage <= '0;
            creep_acc_done <= 1'b0;
        end else begin
            acc_read_stage <= {acc_read_stage[1:0], acc_accept & ~creep_acc_write};
            creep_acc_done <= (acc_accept & creep_acc_write) | acc_read_stage[2];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (acc_accept) begin
            acc_field <= creep_acc_addr[0];
        end
        if (acc_read_stage[2]) begin
            creep_acc_rdata <= acc_field ? memory_data[47:32] : memory_data[31:16];
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n && input_take) begin
            assert ((step[6:0] & 7'b1110111) == 7'd0)
                else $error("creep_compensator: v_valid must come exactly 4 or at least 8 cycles after the previous one");
        end
    end

endmodule
