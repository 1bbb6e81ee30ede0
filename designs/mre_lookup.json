{
  "top": "mre_lookup",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_hash.sv",
    "rtl/mre_lookup_way.sv",
    "rtl/mre_lookup_job_buffer.sv",
    "rtl/mre_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "rtl/mre_sram_bitmap.sv",
      "rtl/mre_sram_rewrite.sv",
      "rtl/mre_slice_queue.sv",
      "rtl/mre_slice.sv",
      "rtl/mre_sync.sv",
      "rtl/mre_reset_sync.sv",
      "rtl/mre_reset_pipeline.sv",
      "rtl/mre_hub_fabric.sv",
      "rtl/mre_hub_core.sv",
      "rtl/mre_hub.sv",
      "rtl/mre_station_centre.sv",
      "rtl/mre_station_side.sv",
      "rtl/mre_copy_buffer.sv",
      "rtl/mre_top.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lookup",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure",
      "+test=tables",
      "+test=slice_stall",
      "+test=sparse",
      "+test=fab_reset",
      "+test=clear",
      "+test=core_reset",
      "+test=parity",
      "+test=update",
      "+test=starve"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_lookup/config.mk",
    "sdc": [
      "constraints/mre_lookup.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
