// IEEE 1149.1 test access port with IDCODE, BYPASS, SCAN and BIST data registers.
// Everything runs on rising TCK except TDO, which is launched on falling TCK. A BIST start leaves
// as a toggle that the core synchronizes and returns when the run has ended, and the BIST status
// comes back as core levels that we capture only while a synchronized done says they are stable.

module tap_controller (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        rst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        cg_override,
    output logic        bist_start_toggle,
    input  logic        bist_start_ack,
    input  logic        bist_active,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [13:0] bist_fail
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] UPDATE_IR        = 4'hD;

    localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
    localparam logic [3:0] INSTRUCTION_SCAN   = 4'b0100;
    localparam logic [3:0] INSTRUCTION_BIST   = 4'b1000;
    localparam logic [3:0] IR_CAPTURE_VALUE   = 4'b0001;

    localparam logic [31:0] IDCODE_VALUE = 32'h1B0B_1001;

    logic        tap_rst_n;
    logic [3:0]  state;
    logic [3:0]  next_state;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    logic [31:0] dr_shifted;
    logic [31:0] dr_captured;
    logic        active_synced;
    logic        done_synced;
    logic        ack_synced;
    logic        start_pending;
    logic        bist_busy;
    logic        bist_stable;
    logic [16:0] bist_status;
    logic        bist_start;

    assign tap_rst_n = trst_n && rst_n;

    // State machine
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // Instruction register
    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            ir_shift    <= '0;
            instruction <= INSTRUCTION_IDCODE;
        end else begin
            if (state == CAPTURE_IR)
                ir_shift <= IR_CAPTURE_VALUE;
            else if (state == SHIFT_IR)
                ir_shift <= {tdi, ir_shift[3:1]};

            if (state == TEST_LOGIC_RESET)
                instruction <= INSTRUCTION_IDCODE;
            else if (state == UPDATE_IR)
                instruction <= ir_shift;
        end
    end

    // BIST status seen from TCK
    // We sample pass and fail only once the synchronized done is set and nothing is running,
    // because the core holds them steady from then until the next start.
    sync_bit u_active_sync (
        .clk   (tck),
        .rst_n (tap_rst_n),
        .d     (bist_active),
        .q     (active_synced)
    );

    sync_bit u_done_sync (
        .clk   (tck),
        .rst_n (tap_rst_n),
        .d     (bist_done),
        .q     (done_synced)
    );

    // A start is pending until the core returns the toggle at the end of its run. The
    // acknowledge synchronizer is reset with the toggle, by rst_n alone.
    sync_bit u_ack_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (bist_start_ack),
        .q     (ack_synced)
    );

    assign start_pending = bist_start_toggle != ack_synced;
    assign bist_busy     = start_pending || active_synced;
    assign bist_stable = done_synced && !bist_busy;
    assign bist_status = {bist_fail & {14{bist_stable}}, bist_pass && bist_stable, bist_stable, bist_busy};

    // Data registers
    // One shift register serves all four, with its length set by the instruction.
    always_comb begin
        case (instruction)
            INSTRUCTION_IDCODE: dr_captured = IDCODE_VALUE;
            INSTRUCTION_SCAN:   dr_captured = {31'd0, cg_override};
            INSTRUCTION_BIST:   dr_captured = {15'd0, bist_status};
            default:            dr_captured = 32'd0;
        endcase
    end

    always_comb begin
        case (instruction)
            INSTRUCTION_IDCODE: dr_shifted = {tdi, dr_shift[31:1]};
            INSTRUCTION_BIST:   dr_shifted = {15'd0, tdi, dr_shift[16:1]};
            default:            dr_shifted = {31'd0, tdi};
        endcase
    end

    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n)
            dr_shift <= '0;
        else if (state == CAPTURE_DR)
            dr_shift <= dr_captured;
        else if (state == SHIFT_DR)
            dr_shift <= dr_shifted;
    end

    // Update of SCAN and BIST
    assign bist_start = state == UPDATE_DR && instruction == INSTRUCTION_BIST && dr_shift[0] && !bist_busy;

    always_ff @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n)
            cg_override <= 1'b0;
        else if (state == TEST_LOGIC_RESET)
            cg_override <= 1'b0;
        else if (state == UPDATE_DR && instruction == INSTRUCTION_SCAN)
            cg_override <= dr_shift[0];
    end

    // The start toggle is reset by rst_n alone. A trst_n pulse after an odd number of runs would
    // otherwise flip it back and the core would see a start that nobody asked for.
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n)
            bist_start_toggle <= 1'b0;
        else if (bist_start)
            bist_start_toggle <= !bist_start_toggle;
    end

    // TDO on falling TCK
    always_ff @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tdo <= ir_shift[0];
        else if (state == SHIFT_DR)
            tdo <= dr_shift[0];
        else
            tdo <= 1'b0;
    end

endmodule
