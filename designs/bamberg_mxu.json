{
  "top": "bamberg_mxu",
  "files": [
    "rtl/mxu_sync.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_lfsr.sv",
    "rtl/mxu_pe.sv",
    "rtl/mxu_drain_lane.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_sram.sv",
    "rtl/mxu_load.sv",
    "rtl/mxu_sequencer.sv",
    "rtl/mxu_network.sv",
    "rtl/mxu_gather.sv",
    "rtl/mxu_ring.sv",
    "rtl/bamberg_mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bamberg_mxu_tb",
    "files": [
      "tb/bamberg_mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=first_update",
      "+test=pacing",
      "+test=pairing",
      "+test=resets",
      "+test=seed_resets",
      "+test=ring",
      "+test=short_k",
      "+test=normalize",
      "+test=seed_in_reset",
      "+test=reset_status"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x64",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bamberg_mxu/config.mk",
    "sdc": [
      "constraints/bamberg_mxu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
