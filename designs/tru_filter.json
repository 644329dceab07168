{
  "top": "tru_filter",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/tru_filter_context.sv",
    "rtl/tru_filter_dispatch.sv",
    "rtl/tru_filter_response.sv",
    "rtl/tru_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tru_tb",
    "files": [
      "rtl/tru_sram.sv",
      "rtl/tru_slice_queue.sv",
      "rtl/tru_slice_context.sv",
      "rtl/tru_slice_pipe.sv",
      "rtl/tru_slice.sv",
      "rtl/tru_clock_gate.sv",
      "rtl/tru_clock_control.sv",
      "rtl/tru_arbiter.sv",
      "rtl/tru_merge_queue.sv",
      "rtl/tru_merge_lane.sv",
      "rtl/tru_merge.sv",
      "rtl/tru_tree.sv",
      "rtl/tru_context.sv",
      "rtl/tru_mgmt.sv",
      "rtl/tru.sv",
      "tb/tru_inject_pkg.sv",
      "tb/tru_tb_if.sv",
      "tb/tru_tb_pkg.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/tru_directed.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sanity",
      "+test=same_page",
      "+test=collisions",
      "+test=reset",
      "+test=errors",
      "+test=latency",
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases",
      "+test=coverage"
    ],
    "instance": "dut.u_filter"
  },
  "spec": "doc/interface.rst",
  "model": "model/tru_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tru_filter.tcl",
    "sdc": [
      "constraints/tru_filter.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
