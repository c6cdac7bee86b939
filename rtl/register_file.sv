// Core-side register file and memory access for the SPI target.
// A request toggle from the SPI domain is synchronized and the holding register copied, then the
// address is decoded. Registers are served at once, memory words go to their owner and wait for its
// done, and every finished access flips the acknowledge toggle with the read data held behind it.

module register_file #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  req_toggle,
    input  logic                  req_write,
    input  logic [15:0]           req_addr,
    input  logic [15:0]           req_wdata,
    output logic                  ack_toggle,
    output logic [15:0]           ack_rdata,

    output logic [4:0]            row_shift,
    output logic [4:0]            hyst_shift,
    output logic [15:0]           out_offset,
    output logic [15:0]           clamp_low,
    output logic [15:0]           clamp_high,
    output logic [15*15-1:0]      thresholds,
    output logic                  clear_request,
    output logic                  clear_all,

    input  logic                  ready,
    input  logic                  clear_active,
    input  logic                  sweep_active,
    input  logic                  bist_active,
    input  logic                  bist_done,
    input  logic                  bist_pass,
    input  logic                  overrun_event,
    input  logic                  link_error_event,
    input  logic                  frame_event,
    input  logic                  clear_done_event,
    output logic                  sts_irq,
    output logic                  sts_ready,

    output logic [LANES-1:0]      coef_acc_valid,
    output logic                  coef_acc_write,
    output logic [13:0]           coef_acc_addr,
    output logic [15:0]           coef_acc_wdata,
    input  logic [LANES-1:0]      coef_acc_done,
    input  logic [LANES*16-1:0]   coef_acc_rdata,

    output logic                  weight_acc_valid,
    output logic                  weight_acc_write,
    output logic [10:0]           weight_acc_addr,
    output logic [15:0]           weight_acc_wdata,
    input  logic                  weight_acc_done,
    input  logic [15:0]           weight_acc_rdata,

    output logic                  creep_acc_valid,
    output logic                  creep_acc_write,
    output logic [8:0]            creep_acc_addr,
    output logic [15:0]           creep_acc_wdata,
    input  logic                  creep_acc_done,
    input  logic [15:0]           creep_acc_rdata
);

    localparam int LANE_BITS = $clog2(LANES);

    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_DECODE = 2'd1;
    localparam logic [1:0] STATE_WAIT   = 2'd2;

    localparam logic [7:0] OFFSET_ID         = 8'h00;
    localparam logic [7:0] OFFSET_CONTROL    = 8'h01;
    localparam logic [7:0] OFFSET_STATUS     = 8'h02;
    localparam logic [7:0] OFFSET_IRQ_STATUS = 8'h03;
    localparam logic [7:0] OFFSET_IRQ_ENABLE = 8'h04;
    localparam logic [7:0] OFFSET_OVERRUN    = 8'h05;
    localparam logic [7:0] OFFSET_LINK_ERROR = 8'h06;
    localparam logic [7:0] OFFSET_FRAMES     = 8'h07;
    localparam logic [7:0] OFFSET_ROW_SHIFT  = 8'h08;
    localparam logic [7:0] OFFSET_HYST_SHIFT = 8'h09;
    localparam logic [7:0] OFFSET_OUT_OFFSET = 8'h0A;
    localparam logic [7:0] OFFSET_CLAMP_LOW  = 8'h0B;
    localparam logic [7:0] OFFSET_CLAMP_HIGH = 8'h0C;
    localparam logic [7:0] OFFSET_LANES      = 8'h0D;

    localparam logic [15:0] ID_VALUE = 16'hB0B1;

    logic                 request_synced;
    logic                 request_seen;
    logic                 request_arrived;
    logic [1:0]           state;
    logic                 command_write;
    logic [15:0]          command_addr;
    logic [15:0]          command_wdata;
    logic                 in_coef;
    logic                 in_weight;
    logic                 in_creep;
    logic                 in_memory;
    logic                 in_registers;
    logic [7:0]           offset;
    logic [LANE_BITS-1:0] lane;
    logic                 blocked;
    logic                 decode;
    logic                 start_memory;
    logic                 register_write;
    logic [LANES-1:0]     coef_pending;
    logic                 weight_pending;
    logic                 creep_pending;
    logic                 owner_done;
    logic [15:0]          owner_rdata;
    logic                 finish;
    logic [15:0]          finish_rdata;
    logic [15:0]          register_rdata;
    logic [3:0]           irq_status;
    logic [3:0]           irq_enable;
    logic [3:0]           irq_events;
    logic [15:0]          overrun_count;
    logic [15:0]          link_error_count;
    logic [15:0]          frame_count;
    logic [15:0]          overrun_base;
    logic [15:0]          link_error_base;

    // Request from the SPI domain
    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (request_synced)
    );

    assign request_arrived = request_synced != request_seen;

    // Access sequence
    // The holding register is stable from its toggle until the next word, at least 16 SCLK periods,
    // so we copy it once on the synchronized edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            request_seen  <= 1'b0;
            command_write <= 1'b0;
            command_addr  <= '0;
            command_wdata <= '0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_arrived) begin
                        request_seen  <= request_synced;
                        command_write <= req_write;
                        command_addr  <= req_addr;
                        command_wdata <= req_wdata;
                        state         <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    state <= start_memory ? STATE_WAIT : STATE_IDLE;
                end
                default: begin
                    if (finish)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Address decode
    assign in_coef      = command_addr[15:14] == 2'b00;
    assign in_weight    = command_addr[15:11] == 5'b01000;
    assign in_creep     = command_addr[15:9] == 7'b0100100;
    assign in_memory    = in_coef || in_weight || in_creep;
    assign in_registers = command_addr[15:8] == 8'h80;
    assign offset       = command_addr[7:0];
    assign lane         = command_addr[7 +: LANE_BITS];

    assign blocked        = clear_active || bist_active;
    assign decode         = state == STATE_DECODE;
    assign start_memory   = decode && in_memory && !blocked;
    assign register_write = decode && in_registers && command_write;

    // Memory owners
    // A clear or BIST takes the memory ports, so we withdraw valid at once and finish the access
    // ourselves with zero data. A done that comes in the same cycle still counts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_pending   <= '0;
            weight_pending <= 1'b0;
            creep_pending  <= 1'b0;
        end else if (start_memory) begin
            coef_pending   <= in_coef ? LANES'(1) << lane : '0;
            weight_pending <= in_weight;
            creep_pending  <= in_creep;
        end else if (finish) begin
            coef_pending   <= '0;
            weight_pending <= 1'b0;
            creep_pending  <= 1'b0;
        end
    end

    assign coef_acc_valid = coef_pending & {LANES{!blocked}};
    assign coef_acc_write = command_write;
    assign coef_acc_addr  = command_addr[13:0];
    assign coef_acc_wdata = command_wdata;

    assign weight_acc_valid = weight_pending && !blocked;
    assign weight_acc_write = command_write;
    assign weight_acc_addr  = command_addr[10:0];
    assign weight_acc_wdata = command_wdata;

    assign creep_acc_valid = creep_pending && !blocked;
    assign creep_acc_write = command_write;
    assign creep_acc_addr  = command_addr[8:0];
    assign creep_acc_wdata = command_wdata;

    assign owner_done = |(coef_acc_done & coef_pending)
                     || (weight_acc_done && weight_pending)
                     || (creep_acc_done && creep_pending);

    always_comb begin
        if (in_coef)
            owner_rdata = coef_acc_rdata[16*lane +: 16];
        else if (in_weight)
            owner_rdata = weight_acc_rdata;
        else
            owner_rdata = creep_acc_rdata;
    end

    // Completion
    always_comb begin
        finish       = 1'b0;
        finish_rdata = 16'h0000;
        if (decode && !start_memory) begin
            finish       = 1'b1;
            finish_rdata = in_registers ? register_rdata : 16'h0000;
        end else if (state == STATE_WAIT && (owner_done || blocked)) begin
            finish       = 1'b1;
            finish_rdata = owner_done ? owner_rdata : 16'h0000;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
            ack_rdata  <= '0;
        end else if (finish) begin
            ack_toggle <= !ack_toggle;
            if (!command_write)
                ack_rdata <= finish_rdata;
        end
    end

    // Register read
    always_comb begin
        register_rdata = 16'h0000;
        case (offset)
            OFFSET_ID:         register_rdata = ID_VALUE;
            OFFSET_STATUS:     register_rdata = {10'd0, bist_pass, bist_done, bist_active,
                                                 sweep_active, clear_active, ready};
            OFFSET_IRQ_STATUS: register_rdata = {12'd0, irq_status};
            OFFSET_IRQ_ENABLE: register_rdata = {12'd0, irq_enable};
            OFFSET_OVERRUN:    register_rdata = overrun_count;
            OFFSET_LINK_ERROR: register_rdata = link_error_count;
            OFFSET_FRAMES:     register_rdata = frame_count;
            OFFSET_ROW_SHIFT:  register_rdata = {11'd0, row_shift};
            OFFSET_HYST_SHIFT: register_rdata = {11'd0, hyst_shift};
            OFFSET_OUT_OFFSET: register_rdata = out_offset;
            OFFSET_CLAMP_LOW:  register_rdata = clamp_low;
            OFFSET_CLAMP_HIGH: register_rdata = clamp_high;
            OFFSET_LANES:      register_rdata = 16'(LANES);
            default: begin
                for (int i = 1; i < 16; i++) begin
                    if (offset == 8'h10 + 8'(i))
                        register_rdata = {1'b0, thresholds[15*(i-1) +: 15]};
                end
            end
        endcase
    end

    // Datapath configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_shift  <= '0;
            hyst_shift <= '0;
            out_offset <= '0;
            clamp_low  <= 16'h0000;
            clamp_high <= 16'hFFFF;
        end else if (register_write) begin
            case (offset)
                OFFSET_ROW_SHIFT:  row_shift  <= command_wdata[4:0];
                OFFSET_HYST_SHIFT: hyst_shift <= command_wdata[4:0];
                OFFSET_OUT_OFFSET: out_offset <= command_wdata;
                OFFSET_CLAMP_LOW:  clamp_low  <= command_wdata;
                OFFSET_CLAMP_HIGH: clamp_high <= command_wdata;
                default: ;
            endcase
        end
    end

    // Hysteresis thresholds
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thresholds <= '0;
        end else if (register_write) begin
            for (int i = 1; i < 16; i++) begin
                if (offset == 8'h10 + 8'(i))
                    thresholds[15*(i-1) +: 15] <= command_wdata[14:0];
            end
        end
    end

    // Clear request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_request <= 1'b0;
            clear_all     <= 1'b0;
        end else begin
            clear_request <= register_write && offset == OFFSET_CONTROL && command_wdata[0];
            if (register_write && offset == OFFSET_CONTROL)
                clear_all <= command_wdata[0] && command_wdata[1];
        end
    end

    // Interrupts
    // An event in the same cycle as a write-one-to-clear of its bit wins, so no event is lost.
    assign irq_events = {clear_done_event, frame_event, link_error_event, overrun_event};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_enable <= '0;
        end else begin
            if (register_write && offset == OFFSET_IRQ_STATUS)
                irq_status <= (irq_status & ~command_wdata[3:0]) | irq_events;
            else
                irq_status <= irq_status | irq_events;
            if (register_write && offset == OFFSET_IRQ_ENABLE)
                irq_enable <= command_wdata[3:0];
        end
    end

    // Event counters
    // A write clears the count and an event in that same cycle is still counted.
    assign overrun_base    = (register_write && offset == OFFSET_OVERRUN) ? 16'h0000 : overrun_count;
    assign link_error_base = (register_write && offset == OFFSET_LINK_ERROR) ? 16'h0000 : link_error_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count    <= '0;
            link_error_count <= '0;
            frame_count      <= '0;
        end else begin
            overrun_count    <= overrun_base + 16'((overrun_event && overrun_base != 16'hFFFF) ? 1 : 0);
            link_error_count <= link_error_base + 16'((link_error_event && link_error_base != 16'hFFFF) ? 1 : 0);
            frame_count      <= frame_count + 16'(frame_event ? 1 : 0);
        end
    end

    // Status pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_irq   <= 1'b0;
            sts_ready <= 1'b0;
        end else begin
            sts_irq   <= |(irq_status & irq_enable);
            sts_ready <= ready;
        end
    end

endmodule
