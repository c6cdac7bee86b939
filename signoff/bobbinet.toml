include = "signoff/bobbinet.limits.toml"
design = "design.json"

# A 2.6 mm die with 47,000 cells: the decks and timing runs take several times
# a small block's time
patience = 3

# The build folder, so that a run can judge another build of the flow (-D build=...)
[vars]
build = "build/bobbinet"

[files]
synth = "$build/1_synth.v"
odb = "$build/10_final.odb"
gds = "$build/10_final.gds"

# Corners, with the pad cells' own Liberty beside the kit's
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "scan_transition"
sdc = ["constraints/scan_transition.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# Board load on the output pads
[[timing.macro_pin]]
name = [
    "u_pad_tx_clk/pad", "u_pad_tx_valid/pad", "u_pad_tx_sof/pad",
    "u_pad_tx_data_0/pad", "u_pad_tx_data_1/pad", "u_pad_tx_data_2/pad", "u_pad_tx_data_3/pad",
    "u_pad_tx_data_4/pad", "u_pad_tx_data_5/pad", "u_pad_tx_data_6/pad", "u_pad_tx_data_7/pad",
    "u_pad_tx_data_8/pad", "u_pad_tx_data_9/pad", "u_pad_tx_data_10/pad", "u_pad_tx_data_11/pad",
    "u_pad_tx_data_12/pad", "u_pad_tx_data_13/pad", "u_pad_tx_data_14/pad", "u_pad_tx_data_15/pad",
    "u_pad_spi_miso/pad", "u_pad_sts_irq/pad", "u_pad_sts_ready/pad", "u_pad_tdo/pad",
]
reason = "each output pad drives the 10 pF board load, above its Liberty pin limit of about 2 pF but inside the range of its delay tables"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_link_receiver.frame_toggle*", "u_core.u_link_receiver.drop_toggle*", "u_core.u_link_receiver.error_toggle*",
    "u_core.u_frame_sequencer.release_toggle*", "u_core.u_frame_sequencer.core_ready*",
    "u_core.u_spi_target.req_toggle*", "u_core.u_register_file.ack_toggle*",
    "u_core.u_tap_controller.bist_start_toggle*", "u_core.u_mbist_controller.start_ack*",
    "u_core.u_mbist_controller.bist_active*", "u_core.u_mbist_controller.done*",
]
modes = ["func", "scan_capture", "mbist", "jtag"]
# busy and bist_active are equal registers, and synthesis merges them under the
# name bist_active now that synthesis keeps the lanes and channels apart
reason = "event toggles and slow levels, each through a two-flop sync_bit in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.req_addr*", "u_core.u_spi_target.req_wdata*", "u_core.u_spi_target.req_write*"]
modes = ["func", "scan_capture", "mbist", "jtag"]
reason = "the SPI holding register has no reset and stays unchanged from its request toggle until the next request, and the register file loads it only on a synchronized toggle edge; a toggle that rst_n flips back copies the unchanged last request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.ack_rdata*"]
modes = ["func", "scan_capture", "mbist", "jtag"]
reason = "read data is held from its acknowledge toggle until after the next request, and the SPI target loads it only when the synchronized acknowledge matches its request; the core reset clears it at least two clk_core cycles after rst_n has put the SPI framing that loads it in reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist_controller.pass*", "u_core.u_mbist_controller.fail*"]
modes = ["func", "scan_capture", "mbist", "jtag"]
reason = "BIST results stay steady from done until the next start, and the TAP captures them only while its synchronized done is set and no run is pending; the core reset clears them at least two clk_core cycles after rst_n has reset the TAP"

[[crossing]]
scheme = "other"
from = ["u_core.u_rx_buffer.u_macro.A_DOUT"]
to = ["u_core.u_rx_buffer.read_data*"]
reason = "port A of the receive buffer is written on clk_rx and read only by the BIST collar, when the macro clocks that port from A_BIST_CLK on clk_core; the Liberty gives A_DOUT an arc from A_CLK alone"

[[crossing]]
scheme = "static"
from = ["u_core.u_tap_controller.cg_override*"]
reason = "the TAP's clock-gate override is set over JTAG before a test and held while the gated logic runs; it is reset by trst_n and rst_n"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "board strap, held for the whole power-on in every mode"

# Resets in the full-speed modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_control.rst_meta*"]
modes = ["func", "mbist", "jtag"]
reason = "the core reset is synchronized by two flops without an asynchronous reset, so it is asserted and released on clk_core"

[[crossing]]
scheme = "reset"
from = ["u_core.u_frame_sequencer.pipeline_flush*"]
modes = ["func", "mbist", "jtag"]
reason = "the core holds the link receiver in reset through its reset synchronizer, asserted at once and released on the second clk_rx edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["func", "mbist", "jtag"]
reason = "rst_n and trst_n reset the TAP, and rst_n the SPI request, acknowledge and armed flops, on both edges; TCK runs only in a test session, which starts after both are released with TMS high, and the SPI framing stays in reset until CSn has been high after rst_n"

# Resets on the tester
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture", "scan_transition"]
reason = "in test mode the reset bypass hands rst_n from the tester straight to every domain, in phase with the scan clocks, and the scan constraints time it against clk_core"

# Scan-enable transitions
# In scan_transition the scan enable is free, so every synchronizer's first
# stage also feeds the next flop of its chain, and the chains' lockup latches
# and scan pins join the domains.
[[crossing]]
scheme = "other"
from = [
    "u_core.u_link_receiver.frame_toggle*", "u_core.u_link_receiver.drop_toggle*", "u_core.u_link_receiver.error_toggle*",
    "u_core.u_frame_sequencer.release_toggle*", "u_core.u_frame_sequencer.core_ready*",
    "u_core.u_spi_target.req_toggle*", "u_core.u_register_file.ack_toggle*",
    "u_core.u_tap_controller.bist_start_toggle*", "u_core.u_mbist_controller.start_ack*",
    "u_core.u_mbist_controller.bist_active*", "u_core.u_mbist_controller.done*",
]
modes = ["scan_transition"]
reason = "on the tester one functional clock is pulsed per capture and the scan clocks shift in phase, so each synchronizer's first stage holds a tested value rather than a metastable one; its scan link to the next chain flop is a plain shift path"

[[crossing]]
scheme = "other"
from = [
    "u_core.u_spi_target.req_addr*", "u_core.u_spi_target.req_wdata*", "u_core.u_spi_target.req_write*",
    "u_core.u_register_file.ack_rdata*", "u_core.u_mbist_controller.pass*", "u_core.u_mbist_controller.fail*",
]
modes = ["scan_transition"]
reason = "held data behind the toggles above; with the scan enable free each register also loads through its scan input, a shift path on the tester's in-phase clocks"

[[crossing]]
scheme = "other"
from = ["scan_chain*_lockup*"]
modes = ["scan_transition"]
reason = "lockup latches that hand a chain from one domain to the next; the tester shifts all scan clocks in phase at 40 ns and the latch holds the bit for the half cycle"

[[crossing]]
scheme = "other"
from = ["rx_data", "rx_valid"]
modes = ["scan_transition"]
reason = "scan inputs and scan enable in test mode, driven by the tester in phase with every scan clock and timed against clk_core at the tester period"

# Scan
[[inserted]]
hold = { test_mode = 0 }
reason = "scan flops, chains and lockup latches come in after synthesis; the scan pins are shared with rx_valid, rx_data[7:0] and tx_data[7:0], and the scan-out tie cells of test_control are reconnected to the chain ends, all of which test_mode low takes out of the functional paths"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches that the scan script puts wherever a chain passes from one clock domain to the next"

[power]
workload = "test=workload,seed=1,rx_period_ns=16.666"

# BIST fault runs, apart from the main bench because they force a macro output inside dut
[[extra_bench]]
top = "bist_fault_tb"
files = ["tb/bist_fault_tb.sv"]
plusargs = ["+test=bist_fault +seed=9", "+test=bist_fault +seed=10 +macro=u_hyst_state_1 +port=B +bit=30"]

# Hand-off views: the committed copy in handoff/ against a fresh make handoff
[[rebuilt]]
committed = "handoff/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "$build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/*_scan_chains.txt"
built = "$build/handoff/*_scan_chains.txt"
