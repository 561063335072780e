{
  "top": "trc_top",
  "files": [
    "rtl/trc_pkg.sv",
    "rtl/trc_lane.sv",
    "rtl/trc_lane_input.sv",
    "rtl/trc_line_buffer.sv",
    "rtl/trc_window.sv",
    "rtl/trc_kernel_bank.sv",
    "rtl/trc_solver.sv",
    "rtl/trc_fraction_update.sv",
    "rtl/trc_forward_model.sv",
    "rtl/trc_defect_pack.sv",
    "rtl/trc_lane_config.sv",
    "rtl/trc_sram_256x128.sv",
    "rtl/trc_sram_64x256.sv",
    "rtl/trc_sram_256x64.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_clock_mux.sv",
    "rtl/trc_sync.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_skid_buffer.sv",
    "rtl/trc_tap_fifo.sv",
    "rtl/trc_pixel_route.sv",
    "rtl/trc_config_decode.sv",
    "rtl/trc_coverage_fifo.sv",
    "rtl/trc_coverage_split.sv",
    "rtl/trc_halo_exchange.sv",
    "rtl/trc_defect_merge.sv",
    "rtl/trc_shift_stagger.sv",
    "rtl/trc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943,  "target_ns": 0.943},
    {"port": "clk_link", "period_ns": 1.6667, "target_ns": 1.6667},
    {"port": "scan_clk", "period_ns": 2.0,    "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trc_top_tb",
    "files": ["tb/trc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=frames",
      "+test=halo",
      "+test=memory",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both",
      "+test=restart",
      "+test=frames +capture",
      "+test=memory +test_mode_parked +test_mode_scan +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trc_model.py",
  "macros": ["trc_lane", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": ["constraints/trc_top_func.sdc"]
  },
  "goal": {"figure": "bench_pixel_rate_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
