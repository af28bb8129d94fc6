{
  "top": "geometry_engine",
  "files": [
    "rtl/ge_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/sram_128x64_1p.sv",
    "rtl/fma_lane.sv",
    "rtl/fp_reciprocal.sv",
    "rtl/tnl_schedule_pkg.sv",
    "rtl/transform_light.sv",
    "rtl/vertex_cache.sv",
    "rtl/clipper.sv",
    "rtl/fp_to_fixed.sv",
    "rtl/viewport.sv",
    "rtl/output_fifo.sv",
    "rtl/control.sv",
    "rtl/geometry_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_axi",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "geometry_engine_tb",
    "files": [
      "tb/geometry_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/lanes2",
      "+test=cache,rate_unlit +watchdog=34000 +cases=tests/cases/lanes2",
      "+test=clip,clip_divide +cases=tests/cases/lanes2",
      "+test=lights,infinite_normals +cases=tests/cases/lanes2",
      "+test=draws,resync,fetch_restart +cases=tests/cases/lanes2",
      "+test=reset_core +cases=tests/cases/lanes2",
      "+test=reset_axi +cases=tests/cases/lanes2",
      "+test=backpressure +cases=tests/cases/lanes2",
      "+test=special,nonfinite,shared_edge,nonfinite_held +cases=tests/cases/lanes2",
      "+test=axi,viewport_readback,write_burst +watchdog=15300 +cases=tests/cases/lanes2",
      "+test=backpressure +seed=2 +cases=tests/cases/lanes2",
      "+test=reset_core +seed=3 +cases=tests/cases/lanes2"
    ]
  },
  "spec": "doc/geometry_engine.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/geometry_engine/setup.tcl",
    "sdc": [
      "flow/constraints/geometry_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "mvertices_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Structuring a VLSI System Architecture (Clark)"
    ]
  }
}
