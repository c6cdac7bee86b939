# Clocks and ports on the tester, shared by the three scan modes

# Tester clocks
# The tester drives clk, rx_clk and spi_sclk in phase at 25 MHz, so the three
# domains are timed as one synchronous family. Chains pass between them through
# lockup latches.
create_clock -name clk_core -period 40 [get_ports clk]
create_clock -name clk_rx -period 40 [get_ports rx_clk]
create_clock -name clk_spi -period 40 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_rx clk_spi}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_rx clk_spi}]

create_clock -name clk_tck -period 50 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks clk_tck]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tck]

# Test pins
# test_mode selects the scan pins and the reset bypasses. trst_n is held low so
# that the unscanned TAP stays idle while the chains run.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports trst_n]

# Scan in, scan enable and reset
# The scan pins also feed the link receiver's input flops. We repeat their
# delay against clk_rx, which runs in phase with clk_core on the tester, so
# that those flops time them as their own inputs.
set scan_inputs [get_ports {rx_valid rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]}]
set_input_delay -clock clk_core -max 16 $scan_inputs
set_input_delay -clock clk_core -min 0 $scan_inputs
set_input_delay -clock clk_rx -max 16 -add_delay $scan_inputs
set_input_delay -clock clk_rx -min 0 -add_delay $scan_inputs
set_input_delay -clock clk_core -max 16 [get_ports rst_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_n]

# Link and SPI inputs
set rx_inputs [get_ports {rx_sof rx_data[8] rx_data[9] rx_data[10] rx_data[11] rx_data[12] rx_data[13] rx_data[14] rx_data[15]}]
set_input_delay -clock clk_rx -max 16 $rx_inputs
set_input_delay -clock clk_rx -min 0 $rx_inputs
set_input_delay -clock clk_spi -max 16 [get_ports {spi_mosi spi_csn}]
set_input_delay -clock clk_spi -min 0 [get_ports {spi_mosi spi_csn}]

# Scan out and other outputs
set core_outputs [get_ports {tx_clk tx_valid tx_sof tx_data[*] sts_irq sts_ready}]
set_output_delay -clock clk_core -max 16 $core_outputs
set_output_delay -clock clk_core -min 0 $core_outputs
set_output_delay -clock clk_spi -max 16 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0 [get_ports spi_miso]

# TAP
set_input_delay -clock clk_tck -max 20 [get_ports {tms tdi}]
set_input_delay -clock clk_tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock clk_tck -clock_fall -max 20 [get_ports tdo]
set_output_delay -clock clk_tck -clock_fall -min 0 [get_ports tdo]

# Crossings between the tester clocks
# In capture the tester pulses one functional clock at a time, and in shift
# every scan flop takes SCD, so a path from one domain into the D pin of
# another is never launched and captured by the same pulse. Those paths keep a
# bound of one tester period with no hold check. Paths into SCD, the lockup
# latches' paths among them, stay timed as synchronous.
foreach {launch capture} {clk_rx clk_core clk_core clk_rx clk_spi clk_core clk_core clk_spi} {
    set capture_pins [get_pins -of_objects [all_registers -edge_triggered -clock $capture] -filter "lib_pin_name == D"]
    set_max_delay -ignore_clock_latency 40 -from [get_clocks $launch] -to $capture_pins
    set_false_path -hold -from [get_clocks $launch] -to $capture_pins
}

# TAP crossings
# trst_n holds the TAP in reset, so nothing it sends or receives moves. The
# paths between TCK and the core keep a bound and lose their hold check.
set_max_delay -ignore_clock_latency 40 -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 40 -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]
