{
  "top": "hmt_top",
  "files": [
    "rtl/common/hmt_pkg.sv",
    "rtl/common/hmt_clock_gate.sv",
    "rtl/common/hmt_sync.sv",
    "rtl/tile/hmt_line_buffer.sv",
    "rtl/tile/hmt_template_array.sv",
    "rtl/tile/hmt_class_reducer.sv",
    "rtl/tile/hmt_run_scan.sv",
    "rtl/tile/hmt_class_fifo.sv",
    "rtl/tile/hmt_run_drain.sv",
    "rtl/tile/hmt_run_queue.sv",
    "rtl/tile/hmt_merger_tables.sv",
    "rtl/tile/hmt_merger_boxes.sv",
    "rtl/tile/hmt_record_emitter.sv",
    "rtl/tile/hmt_merger.sv",
    "rtl/tile/hmt_tile.sv",
    "rtl/top/hmt_reset.sv",
    "rtl/top/hmt_pixel_input.sv",
    "rtl/top/hmt_distribution.sv",
    "rtl/top/hmt_record_fifo.sv",
    "rtl/top/hmt_record_merge.sv",
    "rtl/top/hmt_apb_bridge.sv",
    "rtl/top/hmt_registers.sv",
    "rtl/top/hmt_config_bus.sv",
    "rtl/top/hmt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmt_tb",
    "files": [
      "tb/hmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=run_limit",
      "+test=stall",
      "+test=shapes",
      "+test=config",
      "+test=disable",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=hold",
      "+test=frames",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hmt_model.py",
  "macros": ["hmt_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/hmt_top.cfg.tcl",
    "sdc": [
      "constraints/hmt_top_func.sdc",
      "constraints/hmt_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 128.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
