{
  "top": "map_engine",
  "files": [
    "build/b6/rtl/map_pkg.sv",
    "build/b6/rtl/wrap_clock_gate.sv",
    "build/b6/rtl/wrap_sram_128x64.sv",
    "build/b6/rtl/wrap_sync.sv",
    "build/b6/rtl/slice_bank.sv",
    "build/b6/rtl/slice_collect.sv",
    "build/b6/rtl/slice_ingress.sv",
    "build/b6/rtl/slice_lane_mux.sv",
    "build/b6/rtl/slice_replica_add.sv",
    "build/b6/rtl/slice_reset.sv",
    "build/b6/rtl/slice_steer.sv",
    "build/b6/rtl/map_slice.sv",
    "build/b6/rtl/top_descriptor_table.sv",
    "build/b6/rtl/top_index_unit.sv",
    "build/b6/rtl/top_ingress.sv",
    "build/b6/rtl/top_issue_unit.sv",
    "build/b6/rtl/top_pair_station.sv",
    "build/b6/rtl/top_reset.sv",
    "build/b6/rtl/top_residue.sv",
    "build/b6/rtl/top_response_merge.sv",
    "build/b6/rtl/top_sum_tree.sv",
    "build/b6/rtl/top_tag_line.sv",
    "build/b6/rtl/map_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "map_engine_tb",
    "files": [
      "build/b6/tb/map_ref_model.sv",
      "build/b6/tb/map_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=hot_bank +seed=3",
      "+test=sum_mix +seed=4",
      "+test=errors_config +seed=5",
      "+test=resets +seed=6",
      "+test=random_start +seed=7 +verilator+rand+reset+2",
      "+test=config_cores +seed=8 +then=mixed",
      "+test=resets +seed=9",
      "+test=random_start +seed=10 +verilator+rand+reset+2",
      "+test=sweep +seed=11",
      "+test=deferral_chain +seed=12 +then=map_each"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b6/tb/map_ref_model.sv",
  "macros": [
    {
      "name": "map_slice"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/map_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
