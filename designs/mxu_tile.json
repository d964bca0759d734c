{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_sync.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_lfsr.sv",
    "rtl/mxu_pe.sv",
    "rtl/mxu_drain_lane.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bamberg_mxu_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "rtl/mxu_sram.sv",
      "rtl/mxu_load.sv",
      "rtl/mxu_sequencer.sv",
      "rtl/mxu_network.sv",
      "rtl/mxu_gather.sv",
      "rtl/mxu_ring.sv",
      "rtl/bamberg_mxu.sv",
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
      "+test=normalize"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_tile/config.mk",
    "sdc": [
      "constraints/mxu_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
