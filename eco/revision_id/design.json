{
  "top": "geometry_engine",
  "files": [
    "build/eco/src/rtl/ge_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_64x64_1r1w.sv",
    "build/eco/src/rtl/sram_128x64_1p.sv",
    "build/eco/src/rtl/fma_lane.sv",
    "build/eco/src/rtl/fp_reciprocal.sv",
    "build/eco/src/rtl/tnl_schedule_pkg.sv",
    "build/eco/src/rtl/transform_light.sv",
    "build/eco/src/rtl/vertex_cache.sv",
    "build/eco/src/rtl/clipper.sv",
    "build/eco/src/rtl/fp_to_fixed.sv",
    "build/eco/src/rtl/viewport.sv",
    "build/eco/src/rtl/output_fifo.sv",
    "build/eco/src/rtl/control.sv",
    "build/eco/src/rtl/geometry_engine.sv"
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
      "build/eco/src/tb/geometry_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=cache,rate_unlit +watchdog=34000 +cases=build/eco/src/tests/cases",
      "+test=clip,clip_divide +cases=build/eco/src/tests/cases",
      "+test=lights,infinite_normals +cases=build/eco/src/tests/cases",
      "+test=draws,resync,fetch_restart +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_axi +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=special,nonfinite,shared_edge,nonfinite_held +cases=build/eco/src/tests/cases",
      "+test=axi,viewport_readback,write_burst +watchdog=15300 +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=2 +cases=build/eco/src/tests/cases",
      "+test=reset_core +seed=3 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/geometry_engine.rst",
  "model": "build/eco/src/model/engine.py",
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
