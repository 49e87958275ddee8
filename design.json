{
  "top": "tpe",
  "files": [
    "rtl/tpe_sync.sv",
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sram.sv",
    "rtl/tpe_rsqrt_table.sv",
    "rtl/tpe_pixel_in.sv",
    "rtl/tpe_line_banks.sv",
    "rtl/tpe_gather.sv",
    "rtl/tpe_sequencer.sv",
    "rtl/tpe_param_in.sv",
    "rtl/tpe_column.sv",
    "rtl/tpe_array.sv",
    "rtl/tpe_drain.sv",
    "rtl/tpe_norm.sv",
    "rtl/tpe_apb.sv",
    "rtl/tpe_cdc.sv",
    "rtl/tpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tpe_tb",
    "files": ["tb/tpe_bench.sv", "tb/tpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset_sweep",
      "+test=saturation",
      "+test=malformed",
      "+test=extremes",
      "+test=supply_limit",
      "+test=apb_map",
      "+test=reset_bypass",
      "+test=sink_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpe_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
