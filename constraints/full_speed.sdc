# Clocks and ports at full speed, shared by func, mbist and jtag

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Link in
create_clock -name clk_rx -period 16.667 [get_ports rx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]

set link_in [get_ports {rx_valid rx_sof rx_data[*]}]
set_input_delay -clock clk_rx -max 7.5 $link_in
set_input_delay -clock clk_rx -min 0 $link_in

# Link out
# tx_clk is the divide-by-2 flop in output_stage, forwarded through its pad, so
# clk_tx is defined on the port and the DAC's view of the words counts from there.
create_generated_clock -name clk_tx -master_clock clk_core -divide_by 2 \
    -source [get_pins {u_core.u_output_stage.tx_clk*/CLK}] [get_ports tx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks clk_tx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tx]

set link_out [get_ports {tx_valid tx_sof tx_data[*]}]
set_output_delay -clock clk_tx -max 8.3 $link_out
set_output_delay -clock clk_tx -min 0 $link_out

# output_stage loads tx_valid, tx_sof and tx_data only while tx_clk is low, so a
# word leaves on the clk_core edge that raises tx_clk and has the whole tx_clk
# period until the DAC samples it. The setup check moves off the clk_core edge in
# between, and hold stays on the edge that launches both clock and word. The
# output stage asserts in simulation that the word never changes on an edge that
# lowers tx_clk, and every bench run passes with that assertion on.
set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to [get_clocks clk_tx]

# SPI
create_clock -name clk_spi -period 40 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

set_input_delay -clock clk_spi -max 18 [get_ports {spi_mosi spi_csn}]
set_input_delay -clock clk_spi -min 0 [get_ports {spi_mosi spi_csn}]
set_output_delay -clock clk_spi -max 20 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0 [get_ports spi_miso]

# TAP
create_clock -name clk_tck -period 50 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks clk_tck]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tck]

set_input_delay -clock clk_tck -max 20 [get_ports {tms tdi}]
set_input_delay -clock clk_tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock clk_tck -clock_fall -max 20 [get_ports tdo]
set_output_delay -clock clk_tck -clock_fall -min 0 [get_ports tdo]

# Status outputs
# sts_irq and sts_ready are levels that the host reads without a clock, so
# their registers get a bound to the pin instead of a port budget.
set_max_delay -ignore_clock_latency 8.333 -to [get_ports {sts_irq sts_ready}]

# Resets
# rst_n and trst_n are asynchronous. Each path, to the reset synchronizer and to
# the SPI and TAP flops that take them directly, is bounded by one core period
# and has no hold check.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Clock-domain crossings
# The four source clocks are asynchronous. Every crossing is a synchronized bit
# or data held behind one, so each direction keeps a bound of one core period and
# loses only its hold check. The bound from clk_rx also stands in for the BIST
# read of the receive buffer's port A, which runs on clk_core while the macro's
# Liberty gives A_DOUT an arc from A_CLK only.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]

# Scan links through lockup latches
# A lockup latch only passes a scan chain from one domain's flops into the
# scan data pin of the next domain's first flop, which the scan modes time at
# the tester clock. In these modes each such link gets the bound of the other
# crossings and no hold check, whichever two domains the chain order joins
# (placement decides it, and a chain from the clk_rx flops into the clk_spi
# flops has no functional crossing to take a bound from). The latches exist
# once the chains are stitched.
set lockup_latches [get_cells -quiet scan_chain*_lockup*]
if {[llength $lockup_latches] > 0} {
    set_max_delay -ignore_clock_latency 8.333 -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}
