{
  "top": "mts",
  "files": [
    "build/eco1/source/rtl/mts_reset_sync.v",
    "build/eco1/source/rtl/mts_clock_gate.v",
    "build/eco1/source/rtl/mts_ingress.v",
    "build/eco1/source/rtl/mts_sequencer.v",
    "build/eco1/source/rtl/mts_bank.v",
    "build/eco1/source/rtl/mts_sort_lanes.v",
    "build/eco1/source/rtl/mts_histogram.v",
    "build/eco1/source/rtl/mts_bucket_table.v",
    "build/eco1/source/rtl/mts_scatter_fifo.v",
    "build/eco1/source/rtl/mts_compare.v",
    "build/eco1/source/rtl/mts_egress.v",
    "build/eco1/source/rtl/mts_counters.v",
    "build/eco1/source/rtl/mts_csr.v",
    "build/eco1/source/rtl/mts.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mts_tb",
    "files": ["build/eco1/source/tb/mts_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=dense", "+test=backpressure", "+test=gaps", "+test=framing", "+test=conflicts", "+test=core_reset +power_on=both,cfg,core +verilator+rand+reset+2 +verilator+seed+7", "+test=cfg_reset +power_on=cfg,core,both +verilator+rand+reset+2 +verilator+seed+8", "+test=reset_length +power_on=core,cfg,both +verilator+rand+reset+2 +verilator+seed+3", "+test=registers", "+test=toggles", "+test=clear_race,coherent"]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/source/model/mts_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_chunk_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
