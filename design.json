{
  "top": "culebra_tru",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/culebra_tru.sv",
    "rtl/tru_apb_regs.sv",
    "rtl/tru_attr.sv",
    "rtl/tru_attr_box.sv",
    "rtl/tru_attr_divider.sv",
    "rtl/tru_attr_fit.sv",
    "rtl/tru_attr_ring.sv",
    "rtl/tru_cdc.sv",
    "rtl/tru_clock_gate.sv",
    "rtl/tru_frontend.sv",
    "rtl/tru_frontend_divider.sv",
    "rtl/tru_hgt_out.sv",
    "rtl/tru_lane.sv",
    "rtl/tru_rhs_buffers.sv",
    "rtl/tru_rhs_builder.sv",
    "rtl/tru_sequencer.sv",
    "rtl/tru_solver.sv",
    "rtl/tru_solver_restrict.sv",
    "rtl/tru_solver_schedule.sv",
    "rtl/tru_sram_128x64.sv",
    "rtl/tru_sram_256x128.sv",
    "rtl/tru_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "culebra_tru_tb",
    "files": [
      "tb/culebra_tru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +case=workload +seed=2",
      "+test=config +case=config",
      "+test=edges +case=edges",
      "+test=last +case=last",
      "+test=boxes +case=boxes",
      "+test=random +case=random +seed=7",
      "+test=apb +case=config",
      "+test=reset_clk +case=config +case2=workload +seed=3",
      "+test=reset_apb +case=config +case2=workload +seed=4",
      "+test=reset_min +case=config +case2=workload +seed=5",
      "+test=reset_min +case=config +case2=workload +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/culebra_tru.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
