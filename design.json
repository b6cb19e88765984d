{
  "top": "bbf",
  "files": [
    "rtl/bbf_sync.v",
    "rtl/bbf_reset_sync.v",
    "rtl/bbf_clock_gate.v",
    "rtl/bbf_booth_encoder.v",
    "rtl/bbf_booth_multiplier.v",
    "rtl/bbf_compressor_tree.v",
    "rtl/bbf_prefix_adder.v",
    "rtl/bbf_mac.v",
    "rtl/bbf_recip.v",
    "rtl/bbf_schedule.v",
    "rtl/bbf_lane_ram.v",
    "rtl/bbf_history_ram.v",
    "rtl/bbf_lane.v",
    "rtl/bbf_sequencer.v",
    "rtl/bbf_history.v",
    "rtl/bbf_observer.v",
    "rtl/bbf_outer.v",
    "rtl/bbf_frontend.v",
    "rtl/bbf_ahb.v",
    "rtl/bbf_regs.v",
    "rtl/bbf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "fabric_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bbf_tb",
    "files": ["tb/bbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=3",
      "+test=scan_gates",
      "+test=framing +seed=5",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=2",
      "+test=lane_access",
      "+test=commit +seed=4",
      "+test=history +seed=6",
      "+test=variance",
      "+test=integrator",
      "+test=errors +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bbf_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bbf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
