{
  "top": "imd",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_sync.sv",
    "rtl/imd_reset_sync.sv",
    "rtl/imd_clock_gate.sv",
    "rtl/imd_sram_256x64.sv",
    "rtl/imd_sram_256x48.sv",
    "rtl/imd_stream_in.sv",
    "rtl/imd_scheduler.sv",
    "rtl/imd_neighbour.sv",
    "rtl/imd_predict.sv",
    "rtl/imd_forward_transform.sv",
    "rtl/imd_quantize.sv",
    "rtl/imd_rate.sv",
    "rtl/imd_dequantize.sv",
    "rtl/imd_inverse_transform.sv",
    "rtl/imd_reconstruct.sv",
    "rtl/imd_cost.sv",
    "rtl/imd_result_store.sv",
    "rtl/imd_stream_out.sv",
    "rtl/imd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "fabric_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "imd_tb",
    "files": ["tb/imd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=edges",
      "+test=review",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=sweep_core +seed=1",
      "+test=sweep_fabric +seed=1",
      "+test=scan_reset +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/imd_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/imd/setup.tcl", "sdc": ["constraints/imd_func.sdc"]},
  "goal": {"figure": "bench_mb_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
