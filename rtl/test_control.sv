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
    assign scan_enable = test_mode & rx_valid_pin;
    assign scan_in     = rx_data_pin;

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
