{
  "top": "atu_slice",
  "files": [
    "rtl/common/atu_pkg.sv",
    "rtl/common/atu_fp_pkg.sv",
    "rtl/common/atu_clock_gate.sv",
    "rtl/common/atu_sram_128x64.sv",
    "rtl/common/atu_fp_add.sv",
    "rtl/slice/atu_slice_in.sv",
    "rtl/slice/atu_sort_window.sv",
    "rtl/slice/atu_quad_tree.sv",
    "rtl/slice/atu_accumulate.sv",
    "rtl/slice/atu_bank.sv",
    "rtl/slice/atu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atu_tb",
    "files": [
      "rtl/common/atu_sync.sv",
      "rtl/top/atu_req_port.sv",
      "rtl/top/atu_arbiter.sv",
      "rtl/top/atu_req_xbar.sv",
      "rtl/top/atu_ret_xbar.sv",
      "rtl/top/atu_ret_collect.sv",
      "rtl/top/atu_ring.sv",
      "rtl/top/atu_top.sv",
      "tb/atu_tb_pkg.sv",
      "tb/atu_lsu_checker.sv",
      "tb/atu_ring_agent.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "data": [
      "tests/cases/fp_add_vectors.hex",
      "tests/cases/fp_corners_beats.hex",
      "tests/cases/fp_corners_returns.hex",
      "tests/cases/fp_corners_returns_signed_zero.hex",
      "tests/cases/model_counterexamples_beats.hex",
      "tests/cases/model_counterexamples_returns.hex",
      "tests/cases/model_counterexamples_returns_signed_zero.hex"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=determinism",
      "+test=spacing",
      "+test=store_add",
      "+test=loads",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=fp_corners",
      "+test=random",
      "+test=random +seed=7",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atu_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atu_slice/config.mk",
    "sdc": [
      "constraints/atu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "comment": "written by scripts/grade_designs.py from designs/atu_slice.json: edit that one"
}
