// Test-mode pin sharing and reset bypass

module test_control (
    input  logic        test_mode,
    input  logic        rst_n,

    input  logic        rx_valid_pin,
    input  logic [7:0]  rx_data_pin,
    output logic        scan_enable,
    output logic [7:0]  scan_in,

    input  logic        core_rst_n_sync,
    input  logic        mem_block_sync,
    input  logic        rx_hold,
    output logic        core_rst_n,
    output logic        mem_block,
    output logic        rx_rst_n,

    input  logic [15:0] tx_data_core,
    output logic [15:0] tx_data_pin
);

    // Scan pins
    // Each scan input passes an AND with test_mode, so in functional mode the
    // rx_data pads reach no chain head and no clk_core scan path starts at a
    // clk_rx pin. The gates are cells because nothing in the RTL reads their
    // outputs before the stitch script connects the chain heads.
    assign scan_enable = test_mode & rx_valid_pin;

    (* keep *) sg13g2_and2_1 scan_in_gate_0 (.A(test_mode), .B(rx_data_pin[0]), .X(scan_in[0]));
    (* keep *) sg13g2_and2_1 scan_in_gate_1 (.A(test_mode), .B(rx_data_pin[1]), .X(scan_in[1]));
    (* keep *) sg13g2_and2_1 scan_in_gate_2 (.A(test_mode), .B(rx_data_pin[2]), .X(scan_in[2]));
    (* keep *) sg13g2_and2_1 scan_in_gate_3 (.A(test_mode), .B(rx_data_pin[3]), .X(scan_in[3]));
    (* keep *) sg13g2_and2_1 scan_in_gate_4 (.A(test_mode), .B(rx_data_pin[4]), .X(scan_in[4]));
    (* keep *) sg13g2_and2_1 scan_in_gate_5 (.A(test_mode), .B(rx_data_pin[5]), .X(scan_in[5]));
    (* keep *) sg13g2_and2_1 scan_in_gate_6 (.A(test_mode), .B(rx_data_pin[6]), .X(scan_in[6]));
    (* keep *) sg13g2_and2_1 scan_in_gate_7 (.A(test_mode), .B(rx_data_pin[7]), .X(scan_in[7]));

    // Reset bypass
    assign core_rst_n = test_mode ? rst_n : core_rst_n_sync;
    assign mem_block  = test_mode | mem_block_sync;
    assign rx_rst_n   = test_mode ? rst_n : ~rx_hold;

    // Scan-out placeholders
    // The stitch script moves each chain end onto these tie nets, so they must
    // stay cells in the netlist rather than constants.
    logic [7:0] scan_out;

    sg13g2_tielo scan_out_tie_0 (.L_LO(scan_out[0]));
    sg13g2_tielo scan_out_tie_1 (.L_LO(scan_out[1]));
    sg13g2_tielo scan_out_tie_2 (.L_LO(scan_out[2]));
    sg13g2_tielo scan_out_tie_3 (.L_LO(scan_out[3]));
    sg13g2_tielo scan_out_tie_4 (.L_LO(scan_out[4]));
    sg13g2_tielo scan_out_tie_5 (.L_LO(scan_out[5]));
    sg13g2_tielo scan_out_tie_6 (.L_LO(scan_out[6]));
    sg13g2_tielo scan_out_tie_7 (.L_LO(scan_out[7]));

    assign tx_data_pin[7:0]  = test_mode ? scan_out : tx_data_core[7:0];
    assign tx_data_pin[15:8] = tx_data_core[15:8];

endmodule
