// Chip top: pad ring around the core

module bobbinet #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        rx_clk,
    input  logic        rx_valid,
    input  logic        rx_sof,
    input  logic [15:0] rx_data,

    output logic        tx_clk,
    output logic        tx_valid,
    output logic        tx_sof,
    output logic [15:0] tx_data,

    input  logic        spi_sclk,
    input  logic        spi_csn,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        sts_irq,
    output logic        sts_ready,

    input  logic        trst_n,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo
);

    logic        clk_p2c;
    logic        rst_n_p2c;
    logic        test_mode_p2c;
    logic        rx_clk_p2c;
    logic        rx_valid_p2c;
    logic        rx_sof_p2c;
    logic [15:0] rx_data_p2c;
    logic        tx_clk_c2p;
    logic        tx_valid_c2p;
    logic        tx_sof_c2p;
    logic [15:0] tx_data_c2p;
    logic        spi_sclk_p2c;
    logic        spi_csn_p2c;
    logic        spi_mosi_p2c;
    logic        spi_miso_c2p;
    logic        sts_irq_c2p;
    logic        sts_ready_c2p;
    logic        trst_n_p2c;
    logic        tck_p2c;
    logic        tms_p2c;
    logic        tdi_p2c;
    logic        tdo_c2p;

    // Input pads
    sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_p2c));
    sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(rx_valid_p2c));
    sg13g2_IOPadIn u_pad_rx_sof (.pad(rx_sof), .p2c(rx_sof_p2c));
    sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(rx_data_p2c[0]));
    sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(rx_data_p2c[1]));
    sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(rx_data_p2c[2]));
    sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(rx_data_p2c[3]));
    sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(rx_data_p2c[4]));
    sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(rx_data_p2c[5]));
    sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(rx_data_p2c[6]));
    sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(rx_data_p2c[7]));
    sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(rx_data_p2c[8]));
    sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(rx_data_p2c[9]));
    sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(rx_data_p2c[10]));
    sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(rx_data_p2c[11]));
    sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(rx_data_p2c[12]));
    sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(rx_data_p2c[13]));
    sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(rx_data_p2c[14]));
    sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(rx_data_p2c[15]));
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_p2c));
    sg13g2_IOPadIn u_pad_spi_csn (.pad(spi_csn), .p2c(spi_csn_p2c));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_p2c));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
    sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_p2c));
    sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_p2c));
    sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_p2c));
    sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_p2c));

    // Output pads
    sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(tx_clk_c2p));
    sg13g2_IOPadOut16mA u_pad_tx_valid (.pad(tx_valid), .c2p(tx_valid_c2p));
    sg13g2_IOPadOut16mA u_pad_tx_sof (.pad(tx_sof), .c2p(tx_sof_c2p));
    sg13g2_IOPadOut16mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(tx_data_c2p[0]));
    sg13g2_IOPadOut16mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(tx_data_c2p[1]));
    sg13g2_IOPadOut16mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(tx_data_c2p[2]));
    sg13g2_IOPadOut16mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(tx_data_c2p[3]));
    sg13g2_IOPadOut16mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(tx_data_c2p[4]));
    sg13g2_IOPadOut16mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(tx_data_c2p[5]));
    sg13g2_IOPadOut16mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(tx_data_c2p[6]));
    sg13g2_IOPadOut16mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(tx_data_c2p[7]));
    sg13g2_IOPadOut16mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(tx_data_c2p[8]));
    sg13g2_IOPadOut16mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(tx_data_c2p[9]));
    sg13g2_IOPadOut16mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(tx_data_c2p[10]));
    sg13g2_IOPadOut16mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(tx_data_c2p[11]));
    sg13g2_IOPadOut16mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(tx_data_c2p[12]));
    sg13g2_IOPadOut16mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(tx_data_c2p[13]));
    sg13g2_IOPadOut16mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(tx_data_c2p[14]));
    sg13g2_IOPadOut16mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(tx_data_c2p[15]));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_c2p));
    sg13g2_IOPadOut16mA u_pad_sts_irq (.pad(sts_irq), .c2p(sts_irq_c2p));
    sg13g2_IOPadOut16mA u_pad_sts_ready (.pad(sts_ready), .c2p(sts_ready_c2p));
    sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_c2p));

    // Supply pads
    // Their supply pins stay open here, and the flow connects them when it
    // builds the ring. The keep attribute stops synthesis from dropping them.
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

    // Core
    bobbinet_core #(
        .LANES (LANES)
    ) u_core (
        .clk       (clk_p2c),
        .rst_n     (rst_n_p2c),
        .test_mode (test_mode_p2c),
        .rx_clk    (rx_clk_p2c),
        .rx_valid  (rx_valid_p2c),
        .rx_sof    (rx_sof_p2c),
        .rx_data   (rx_data_p2c),
        .tx_clk    (tx_clk_c2p),
        .tx_valid  (tx_valid_c2p),
        .tx_sof    (tx_sof_c2p),
        .tx_data   (tx_data_c2p),
        .spi_sclk  (spi_sclk_p2c),
        .spi_csn   (spi_csn_p2c),
        .spi_mosi  (spi_mosi_p2c),
        .spi_miso  (spi_miso_c2p),
        .sts_irq   (sts_irq_c2p),
        .sts_ready (sts_ready_c2p),
        .trst_n    (trst_n_p2c),
        .tck       (tck_p2c),
        .tms       (tms_p2c),
        .tdi       (tdi_p2c),
        .tdo       (tdo_c2p)
    );

endmodule
