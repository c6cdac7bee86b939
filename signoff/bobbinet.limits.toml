# Bobbinet-DMC, whole chip (pads and core), one sign-off level.
# Times in ns. Setup uncertainty is 3% of each clock's period, hold uncertainty 50 ps.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 32,000 cells, because synthesis settings alone move the
# count by half. The size check allows 1.5 times this setting.
cells = 64000

[limits]
# 2% of the supply at 1.25 times the sustained full-frame power.
# Static drop scales with current, so 2.0 / 1.25 = 1.6% at the workload's own power.
ir_drop_pct = 1.6

# Signals route on Metal1 to Metal5, the grid on TopMetal1 and TopMetal2.
# The routing limit counts ports as well as wires, and the chip's ports are
# its bond pads, which the pad ring puts on TopMetal2. So the port limit is
# TopMetal2, and the signal wires are held to Metal5 by the two goals on
# wire length above Metal5 at the end of this file.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks in the functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

# Clocks in the scan modes (shift, capture, and the scan-enable transitions
# between them): every domain at 25 MHz from its own pin
[[timing.clock]]
name = "clk_core"
modes = ["scan_shift", "scan_capture", "scan_transition"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_rx"
modes = ["scan_shift", "scan_capture", "scan_transition"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_spi"
modes = ["scan_shift", "scan_capture", "scan_transition"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_tx"
modes = ["scan_shift", "scan_capture", "scan_transition"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

# Clocks in MBIST and JTAG
[[timing.clock]]
name = "clk_core"
modes = ["mbist", "jtag"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_tck"
modes = ["mbist", "jtag"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_rx"
modes = ["mbist", "jtag"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]
optional = true

[[timing.clock]]
name = "clk_spi"
modes = ["mbist", "jtag"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "clk_tx"
modes = ["mbist", "jtag"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]
optional = true

# TCK runs in test modes only; where an SDC still defines it, it is held to 20 MHz
[[timing.clock]]
name = "clk_tck"
modes = ["func", "scan_shift", "scan_capture", "scan_transition"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

# Any other clock (a virtual clock, say) gets the smallest 3% of the set
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Link in, against rising rx_clk at its pad
[[timing.port]]
name = ["rx_valid", "rx_sof", "rx_data*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 7.5]

# Link out, against rising tx_clk at its pad (the forwarded core/2 clock)
[[timing.port]]
name = ["tx_valid", "tx_sof", "tx_data*"]
modes = ["func", "mbist", "jtag"]
output_ns = [0.0, 8.3]

# SPI, against spi_sclk
[[timing.port]]
name = ["spi_mosi", "spi_csn"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist", "jtag"]
output_ns = [0.0, 20.0]

# TAP, 40% of the TCK period
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist", "jtag"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist", "jtag"]
output_pct = [0.0, 40.0]

# Scan modes: scan I/O and scan enable on the link pins, and every other port,
# at 40% of its clock's period
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture", "scan_transition"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Board: 10 pF on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput: a frame every 16,384/lanes core cycles under back-to-back frames
[[goal]]
figure = "frame_cycles_times_lanes"
value = "bench_frame_cycles * bench_lanes"
max = 16384

# Latency: last command word at the pins to last drive code at the pins,
# at most one frame period plus 250 core cycles
[[goal]]
figure = "latency_beyond_frame_cycles"
value = "bench_latency_cycles - 16384 / bench_lanes"
max = 250

# Memory BIST on all 14 macros done within 20,000 core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline from the 54% starting utilization, fixed at RTL freeze:
# 2,600 x 2,600 um die
[[goal]]
figure = "die_area_um2"
max = 6760000

# No signal or clock wire above Metal5
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0
