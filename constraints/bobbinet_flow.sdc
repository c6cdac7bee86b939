# Flow constraints: functional clocks with the test pins left free

set here [file dirname [info script]]
source [file join $here board.sdc]
source [file join $here full_speed.sdc]

# Scan pins
# test_mode and the scan enable carry no case analysis here, so placement and
# repair see the scan-enable tree and every shift path. In test mode rx_valid
# and rx_data[7:0] are tester pins that reach flops of all three domains, so we
# give them a zero minimum delay against clk_core and clk_spi as well, which puts
# those branches under hold repair. Their setup into those domains is dropped
# here because it only matters at the tester rate, where the scan modes check it.
set scan_inputs [get_ports {rx_valid rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]}]
set_input_delay -clock clk_core -min 0 -add_delay $scan_inputs
set_input_delay -clock clk_spi -min 0 -add_delay $scan_inputs
set_false_path -setup -from $scan_inputs -to [get_clocks {clk_core clk_spi}]

# Repair target
# The Liberty allows 2.5 ns of slew, so repair left 0.13 pF nets across the narrow
# channels driven by single gates (1.7 ns of slew, 1.3 ns of delay). We ask the
# flow for 0.75 ns so that it buffers them; sign-off keeps the Liberty limit.
set_max_transition 0.75 [current_design]

# Scan shift between domains
# clk_rx and clk_spi share no functional path. Their flops meet only where a
# scan chain passes from one domain to the other through a lockup latch, and
# the scan modes time those links at the tester clock, so the flow drops both
# directions here instead of timing them on the edges of two unrelated periods.
set_false_path -from [get_clocks clk_rx] -to [get_clocks clk_spi]
set_false_path -from [get_clocks clk_spi] -to [get_clocks clk_rx]

# Reset bypass
# With test_mode free, rst_n also reaches every core flop through the test
# bypass, a path that exists only on the tester at 40 ns and that the scan
# modes time. Its hold repair there puts delay at the rst_n root, so the flow
# bounds rst_n by the tester period. The functional path is one wire into the
# reset synchronizer, and the functional sign-off mode keeps its core-period bound.
set_max_delay -ignore_clock_latency 40 -from [get_ports rst_n]
