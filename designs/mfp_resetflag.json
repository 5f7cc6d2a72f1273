{
  "top": "mfp",
  "files": [
    "build/resetflag/src/rtl/mfp_sync.sv",
    "build/resetflag/src/rtl/mfp_clock_gate.sv",
    "build/resetflag/src/rtl/mfp_clock_mux.sv",
    "build/resetflag/src/rtl/mfp_sram.sv",
    "build/resetflag/src/rtl/mfp_lane.sv",
    "build/resetflag/src/rtl/mfp_window.sv",
    "build/resetflag/src/rtl/mfp_pick.sv",
    "build/resetflag/src/rtl/mfp_read.sv",
    "build/resetflag/src/rtl/mfp_ingest.sv",
    "build/resetflag/src/rtl/mfp_ring_ctrl.sv",
    "build/resetflag/src/rtl/mfp_cfg_node.sv",
    "build/resetflag/src/rtl/mfp_cfg_cdc.sv",
    "build/resetflag/src/rtl/mfp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "vclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "vrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mfp_tb",
    "files": ["build/resetflag/src/tb/mfp_model_pkg.sv", "build/resetflag/src/tb/mfp_tb_pkg.sv", "build/resetflag/src/tb/mfp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=order +seed=2",
      "+test=sb128 +seed=3",
      "+test=backpressure +seed=4",
      "+test=frames +seed=5",
      "+test=values +seed=6",
      "+test=errors +seed=7",
      "+test=ring +seed=8",
      "+test=commit_reset +seed=9",
      "+test=resets +seed=10",
      "+test=reset_min +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/resetflag/src/tb/mfp_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mfp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
