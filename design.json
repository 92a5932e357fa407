{
  "top": "readout",
  "files": [
    "rtl/readout_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sample_capture.sv",
    "rtl/window_control.sv",
    "rtl/tone_lane.sv",
    "rtl/point_serializer.sv",
    "rtl/kernel_unit.sv",
    "rtl/averager.sv",
    "rtl/drain_control.sv",
    "rtl/ring_node.sv",
    "rtl/config_fifo.sv",
    "rtl/config_registers.sv",
    "rtl/readout.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "readout_tb",
    "files": ["tb/readout_model.sv", "tb/readout_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=boundary", "+test=resets", "+test=backpressure", "+test=weights", "+test=table",
                 "+test=illegal", "+test=timing", "+test=ties", "+test=invalid_flag"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/readout_model.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/readout_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
