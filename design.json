{
  "top": "mts",
  "files": [
    "rtl/mts_reset_sync.v",
    "rtl/mts_clock_gate.v",
    "rtl/mts_ingress.v",
    "rtl/mts_sequencer.v",
    "rtl/mts_bank.v",
    "rtl/mts_sort_lanes.v",
    "rtl/mts_histogram.v",
    "rtl/mts_bucket_table.v",
    "rtl/mts_scatter_fifo.v",
    "rtl/mts_compare.v",
    "rtl/mts_egress.v",
    "rtl/mts_counters.v",
    "rtl/mts_csr.v",
    "rtl/mts.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "cfg_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mts_tb",
    "files": ["tb/mts_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=dense", "+test=backpressure", "+test=gaps", "+test=framing", "+test=conflicts", "+test=core_reset +power_on=both,cfg,core +verilator+rand+reset+2 +verilator+seed+7", "+test=cfg_reset +power_on=cfg,core,both +verilator+rand+reset+2 +verilator+seed+8", "+test=reset_length +power_on=core,cfg,both +verilator+rand+reset+2 +verilator+seed+3", "+test=registers", "+test=toggles", "+test=clear_race,coherent"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mts_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_chunk_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
