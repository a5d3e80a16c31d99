{
  "top": "dm_top",
  "files": [
    "rtl/dm_sync.sv",
    "rtl/dm_reset_sync.sv",
    "rtl/dm_clock_gate.sv",
    "rtl/dm_table_ram.sv",
    "rtl/dm_intake.sv",
    "rtl/dm_lane.sv",
    "rtl/dm_rob.sv",
    "rtl/dm_framer.sv",
    "rtl/dm_table_write.sv",
    "rtl/dm_counters.sv",
    "rtl/dm_ring_slave.sv",
    "rtl/dm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "dm_tb",
    "files": ["tb/dm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=gaps +seed=1 +verilator+error+limit+100",
      "+test=gaps +seed=2 +verilator+error+limit+100",
      "+test=edges +verilator+error+limit+100",
      "+test=reload +verilator+error+limit+100",
      "+test=ring +verilator+error+limit+100",
      "+test=core_reset +verilator+error+limit+100",
      "+test=ring_reset +verilator+error+limit+100",
      "+test=spacing +verilator+error+limit+100",
      "+test=reset_load +verilator+error+limit+100",
      "+test=drain +verilator+error+limit+100",
      "+test=write_running +verilator+error+limit+100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dm_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_amplitudes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
