{
  "top": "srt_tile",
  "files": [
    "rtl/srt_clock_gate.sv",
    "rtl/srt_tile_frame.sv",
    "rtl/srt_tile_buffer.sv",
    "rtl/srt_tile_hold.sv",
    "rtl/srt_tile_compare.sv",
    "rtl/srt_tile_rank.sv",
    "rtl/srt_tile_select.sv",
    "rtl/srt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srt_tile_tb",
    "files": [
      "tb/srt_tile_ref_pkg.sv",
      "tb/srt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=pairs",
      "+test=ranks",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=gaps +seed=3",
      "+test=framing +seed=4",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srt_tile_func.sdc"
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
