{
  "top": "srt_top",
  "files": [
    "rtl/srt_clock_gate.sv",
    "rtl/srt_tile_frame.sv",
    "rtl/srt_tile_buffer.sv",
    "rtl/srt_tile_hold.sv",
    "rtl/srt_tile_compare.sv",
    "rtl/srt_tile_rank.sv",
    "rtl/srt_tile_select.sv",
    "rtl/srt_tile.sv",
    "rtl/srt_sync.sv",
    "rtl/srt_reset_sync.sv",
    "rtl/srt_reset_tree.sv",
    "rtl/srt_apb_regs.sv",
    "rtl/srt_config_crossing.sv",
    "rtl/srt_status_crossing.sv",
    "rtl/srt_input_port.sv",
    "rtl/srt_spine_delay.sv",
    "rtl/srt_filter.sv",
    "rtl/srt_capture.sv",
    "rtl/srt_merge.sv",
    "rtl/srt_merge_tree.sv",
    "rtl/srt_output_port.sv",
    "rtl/srt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srt_top_tb",
    "files": [
      "tb/srt_top_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regions07",
      "+test=align",
      "+test=config",
      "+test=framing",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=status",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srt_model.py",
  "macros": [
    "srt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
