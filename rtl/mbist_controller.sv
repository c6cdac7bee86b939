// March C- memory BIST over the collars of all fourteen macros.
// A start from the TAP raises bist_active, which blocks every functional
// port; we then raise BIST_EN and broadcast one operation a cycle to the
// collars in three phases, so that at most nine macros run together. After
// the last compare BIST_EN falls, bist_active drops and the status is held.

module mbist_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start_toggle,
    output logic        start_ack,

    output logic        bist_active,
    output logic        busy,
    output logic        done,
    output logic        pass,
    output logic [13:0] fail,

    output logic        bist_en,
    output logic        bist_op_valid,
    output logic        bist_op_write,
    output logic        bist_op_read,
    output logic        bist_op_data,
    output logic [8:0]  bist_op_addr,
    output logic        bist_swap,
    output logic [13:0] bist_select,
    output logic        bist_clear,
    input  logic [13:0] bist_fail
);

    // Three cycles let the sequencer raise rx_hold and the receiver clear its
    // buffer enable before BIST_EN moves.
    localparam int ENTRY_CYCLES = 3;

    // Covers the collar pipeline up to the last compare, plus the idle
    // cycle before BIST_EN falls.
    localparam int DRAIN_CYCLES = 4;

    // After BIST_EN falls the blocks stay on for the datasheet idle cycle.
    localparam int EXIT_CYCLES = 2;

    // Phase groups, bit order as in fail[]
    localparam logic [13:0] PHASE_0_SELECT = 14'b11_1110_0000_0111;
    localparam logic [13:0] PHASE_1_SELECT = 14'b11_0110_0011_1000;
    localparam logic [13:0] PHASE_2_SELECT = 14'b00_0001_1100_0000;

    typedef enum logic [2:0] {
        IDLE,
        ENTRY,
        MARCH,
        DRAIN,
        EXIT
    } state_t;

    state_t     state;
    logic [2:0] wait_count;
    logic [1:0] phase;
    logic [2:0] element;
    logic [8:0] address;
    logic       second_op;

    // Start from the TAP
    logic start_sync;
    logic start_seen;
    logic start_event;

    sync_bit u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_toggle),
        .q     (start_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= start_sync;
        end
    end

    assign start_event = start_sync ^ start_seen;

    // The acknowledge returns the start toggle once the run has ended, a cycle after done rises,
    // so the TAP reads busy until then even if TCK stopped for the whole run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ack <= 1'b0;
        end else if (state == IDLE) begin
            start_ack <= start_seen;
        end
    end

    // March C- decode
    logic element_two_ops;
    logic element_down;
    logic op_write;
    logic op_data;
    logic last_op_of_word;
    logic last_word;
    logic last_element;

    assign element_two_ops = (element != 3'd0) && (element != 3'd5);
    assign element_down    = (element == 3'd3) || (element == 3'd4);
    assign op_write        = (element == 3'd0) || second_op;

    always_comb begin
        case (element)
            3'd1, 3'd3: op_data = second_op;
            3'd2, 3'd4: op_data = ~second_op;
            default:    op_data = 1'b0;
        endcase
    end

    assign last_op_of_word = !element_two_ops || second_op;
    assign last_word       = (address == 9'd511);
    assign last_element    = (element == 3'd5);

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            wait_count  <= '0;
            phase       <= '0;
            element     <= '0;
            address     <= '0;
            second_op   <= 1'b0;
            bist_active <= 1'b0;
            bist_en     <= 1'b0;
            bist_clear  <= 1'b0;
            busy        <= 1'b0;
            done        <= 1'b0;
            pass        <= 1'b0;
            fail        <= '0;
        end else begin
            bist_clear <= 1'b0;

            case (state)
                IDLE: begin
                    if (start_event) begin
                        state       <= ENTRY;
                        wait_count  <= '0;
                        bist_active <= 1'b1;
                        bist_clear  <= 1'b1;
                        busy        <= 1'b1;
                        done        <= 1'b0;
                        pass        <= 1'b0;
                        fail        <= '0;
                    end
                end

                ENTRY: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'(ENTRY_CYCLES - 1)) begin
                        state     <= MARCH;
                        bist_en   <= 1'b1;
                        phase     <= '0;
                        element   <= '0;
                        address   <= '0;
                        second_op <= 1'b0;
                    end
                end

                MARCH: begin
                    if (!last_op_of_word) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        address   <= address + 9'd1;
                        if (last_word) begin
                            element <= element + 3'd1;
                            if (last_element) begin
                                element <= '0;
                                phase   <= phase + 2'd1;
                                if (phase == 2'd2) begin
                                    state      <= DRAIN;
                                    wait_count <= '0;
                                end
                            end
                        end
                    end
                end

                DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
                        state      <= EXIT;
                        wait_count <= '0;
                        bist_en    <= 1'b0;
                    end
                end

                EXIT: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'(EXIT_CYCLES - 1)) begin
                        state       <= IDLE;
                        bist_active <= 1'b0;
                        busy        <= 1'b0;
                        done        <= 1'b1;
                        pass        <= ~|bist_fail;
                        fail        <= bist_fail;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Broadcast bus
    // Registered here and again in every collar, so the macros see an op two
    // edges after it is decoded.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_op_valid <= 1'b0;
            bist_op_write <= 1'b0;
            bist_op_read  <= 1'b0;
            bist_op_data  <= 1'b0;
            bist_op_addr  <= '0;
            bist_swap     <= 1'b0;
            bist_select   <= '0;
        end else begin
            bist_op_valid <= (state == MARCH);
            bist_op_write <= op_write;
            bist_op_read  <= ~op_write;
            bist_op_data  <= op_data;
            bist_op_addr  <= element_down ? ~address : address;
            bist_swap     <= (phase == 2'd1);
            case (phase)
                2'd0:    bist_select <= PHASE_0_SELECT;
                2'd1:    bist_select <= PHASE_1_SELECT;
                default: bist_select <= PHASE_2_SELECT;
            endcase
        end
    end

endmodule
