{
  "top": "geometry_engine",
  "files": [
    "build/lanes3/eco/src/rtl/ge_pkg.sv",
    "build/lanes3/eco/src/rtl/clock_gate.sv",
    "build/lanes3/eco/src/rtl/reset_sync.sv",
    "build/lanes3/eco/src/rtl/sram_64x64_1r1w.sv",
    "build/lanes3/eco/src/rtl/sram_128x64_1p.sv",
    "build/lanes3/eco/src/rtl/fma_lane.sv",
    "build/lanes3/eco/src/rtl/fp_reciprocal.sv",
    "build/lanes3/eco/src/rtl/tnl_schedule_pkg.sv",
    "build/lanes3/eco/src/rtl/transform_light.sv",
    "build/lanes3/eco/src/rtl/vertex_cache.sv",
    "build/lanes3/eco/src/rtl/clipper.sv",
    "build/lanes3/eco/src/rtl/fp_to_fixed.sv",
    "build/lanes3/eco/src/rtl/viewport.sv",
    "build/lanes3/eco/src/rtl/output_fifo.sv",
    "build/lanes3/eco/src/rtl/control.sv",
    "build/lanes3/eco/src/rtl/geometry_engine.sv"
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
      "build/lanes3/eco/src/tb/geometry_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes3/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lanes3/eco/src/tests/cases",
      "+test=cache,rate_unlit +watchdog=27700 +cases=build/lanes3/eco/src/tests/cases",
      "+test=clip,clip_divide +cases=build/lanes3/eco/src/tests/cases",
      "+test=lights,infinite_normals +cases=build/lanes3/eco/src/tests/cases",
      "+test=draws,resync,fetch_restart +cases=build/lanes3/eco/src/tests/cases",
      "+test=reset_core +cases=build/lanes3/eco/src/tests/cases",
      "+test=reset_axi +cases=build/lanes3/eco/src/tests/cases",
      "+test=backpressure +cases=build/lanes3/eco/src/tests/cases",
      "+test=special,nonfinite,shared_edge,nonfinite_held +cases=build/lanes3/eco/src/tests/cases",
      "+test=axi,viewport_readback,write_burst +watchdog=15250 +cases=build/lanes3/eco/src/tests/cases",
      "+test=backpressure +seed=2 +cases=build/lanes3/eco/src/tests/cases",
      "+test=reset_core +seed=3 +cases=build/lanes3/eco/src/tests/cases"
    ]
  },
  "spec": "doc/geometry_engine.rst",
  "model": "build/lanes3/eco/src/model/engine.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/geometry_engine_lanes3/setup.tcl",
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
  },
  "defines": {
    "GE_LANES": "3"
  }
}
