{
  "top": "ciu_top",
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
    "rtl/ciu_tile.sv",
    "rtl/ciu_ahb_slave.sv",
    "rtl/ciu_command_register.sv",
    "rtl/ciu_sync.sv",
    "rtl/ciu_config_cdc.sv",
    "rtl/ciu_counter_cdc.sv",
    "rtl/ciu_dispatcher.sv",
    "rtl/ciu_fill_writer.sv",
    "rtl/ciu_hit_collector.sv",
    "rtl/ciu_hit_fifo.sv",
    "rtl/ciu_reset_sync.sv",
    "rtl/ciu_sram_256x64.sv",
    "rtl/ciu_segment_buffer.sv",
    "rtl/ciu_sequencer.sv",
    "rtl/ciu_stall_control.sv",
    "rtl/ciu_column_register.sv",
    "rtl/ciu_scan_retime.sv",
    "rtl/ciu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ciu_tb",
    "files": [
      "tb/ciu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=backpressure",
      "+test=reset_compute",
      "+test=reset_bus",
      "+test=edges",
      "+test=ray_first",
      "+test=bus_reset_read",
      "+test=reset_status",
      "+test=closest",
      "+test=reset_threshold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ciu_model/unit.py",
  "macros": [
    "ciu_tile",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ciu_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
