{
  "top": "cutter_sce",
  "files": [
    "rtl/cutter_pkg.sv",
    "rtl/cutter_sync.sv",
    "rtl/cutter_clock_gate.sv",
    "rtl/cutter_sram_hash.sv",
    "rtl/cutter_sram_data.sv",
    "rtl/cutter_load.sv",
    "rtl/cutter_site.sv",
    "rtl/cutter_probe.sv",
    "rtl/cutter_gather.sv",
    "rtl/cutter_weight.sv",
    "rtl/cutter_pe.sv",
    "rtl/cutter_array.sv",
    "rtl/cutter_accum.sv",
    "rtl/cutter_requant.sv",
    "rtl/cutter_seq.sv",
    "rtl/cutter_ring.sv",
    "rtl/cutter_cdc.sv",
    "rtl/cutter_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cutter_sce_tb",
    "files": ["tb/cutter_sce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=probe_slots",
      "+test=probe_banks",
      "+test=placement",
      "+test=layers",
      "+test=drain_backpressure",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=loads_in_layer",
      "+test=requant",
      "+test=errors",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cutter_model.py",
  "macros": ["fakeram7_256x34", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sustained_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Throughput-Optimized Accelerator for Submanifold Sparse Convolutional Networks"]}
}
