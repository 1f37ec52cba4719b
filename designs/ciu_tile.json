{
  "top": "ciu_tile",
  "files": [
    "rtl/ciu_fp_pkg.sv",
    "rtl/ciu_pkg.sv",
    "rtl/ciu_block_convert.sv",
    "rtl/ciu_clock_gate.sv",
    "rtl/ciu_coefficient_buffer.sv",
    "rtl/ciu_fp_leading_zeros.sv",
    "rtl/ciu_fp_iter.sv",
    "rtl/ciu_ray_setup.sv",
    "rtl/ciu_contexts.sv",
    "rtl/ciu_fp_add.sv",
    "rtl/ciu_fp_mul.sv",
    "rtl/ciu_dot3.sv",
    "rtl/ciu_front_end.sv",
    "rtl/ciu_hit_arbiter.sv",
    "rtl/ciu_isqrt.sv",
    "rtl/ciu_narrow_divide.sv",
    "rtl/ciu_narrow.sv",
    "rtl/ciu_retire.sv",
    "rtl/ciu_slot_control.sv",
    "rtl/ciu_tile_broadcast.sv",
    "rtl/ciu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ciu_tile_tb",
    "files": [
      "tb/ciu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=stall",
      "+test=backpressure",
      "+test=configuration",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ciu_model/unit.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ciu_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
