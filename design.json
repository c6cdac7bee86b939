{
  "top": "bobbinet",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/reset_control.sv",
    "rtl/test_control.sv",
    "rtl/link_receiver.sv",
    "rtl/frame_sequencer.sv",
    "rtl/command_channel.sv",
    "rtl/mac_lane.sv",
    "rtl/hysteresis_inverter.sv",
    "rtl/creep_compensator.sv",
    "rtl/output_stage.sv",
    "rtl/spi_target.sv",
    "rtl/register_file.sv",
    "rtl/mbist_controller.sv",
    "rtl/tap_controller.sv",
    "rtl/bobbinet_core.sv",
    "rtl/bobbinet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "rx_clk", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "spi_sclk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bobbinet_tb",
    "files": ["tb/bobbinet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +seed=1 +rx_period_ns=16.666",
      "+test=rates +seed=2",
      "+test=resets +seed=3",
      "+test=crossings +seed=4",
      "+test=spi +seed=5",
      "+test=jtag +seed=6",
      "+test=clear +seed=7",
      "+test=bist +seed=8",
      "+test=releases +seed=9",
      "+test=sweep_cut +seed=10 +rx_period_ns=16.666",
      "+test=bist_stopped_tck +seed=11",
      "+test=row_shift_write +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bobbinet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/bobbinet_flow.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
