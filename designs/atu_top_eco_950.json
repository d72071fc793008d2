{
  "top": "atu_top",
  "files": [
    "build/eco/src/rtl/common/atu_pkg.sv",
    "build/eco/src/rtl/common/atu_fp_pkg.sv",
    "build/eco/src/rtl/common/atu_clock_gate.sv",
    "build/eco/src/rtl/common/atu_sram_128x64.sv",
    "build/eco/src/rtl/common/atu_fp_add.sv",
    "build/eco/src/rtl/slice/atu_slice_in.sv",
    "build/eco/src/rtl/slice/atu_sort_window.sv",
    "build/eco/src/rtl/slice/atu_quad_tree.sv",
    "build/eco/src/rtl/slice/atu_accumulate.sv",
    "build/eco/src/rtl/slice/atu_bank.sv",
    "build/eco/src/rtl/slice/atu_slice.sv",
    "build/eco/src/rtl/common/atu_sync.sv",
    "build/eco/src/rtl/top/atu_req_port.sv",
    "build/eco/src/rtl/top/atu_arbiter.sv",
    "build/eco/src/rtl/top/atu_req_xbar.sv",
    "build/eco/src/rtl/top/atu_ret_xbar.sv",
    "build/eco/src/rtl/top/atu_ret_collect.sv",
    "build/eco/src/rtl/top/atu_ring.sv",
    "build/eco/src/rtl/top/atu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "build/eco/src/tb/atu_tb_pkg.sv",
      "build/eco/src/tb/atu_lsu_checker.sv",
      "build/eco/src/tb/atu_ring_agent.sv",
      "build/eco/src/tb/atu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
    "plusargs": [
      "+test=workload +revision=signed_zero +credit_eco",
      "+test=determinism +revision=signed_zero +credit_eco",
      "+test=spacing +revision=signed_zero +credit_eco",
      "+test=store_add +revision=signed_zero +credit_eco",
      "+test=loads +revision=signed_zero +credit_eco",
      "+test=core_reset +revision=signed_zero +credit_eco",
      "+test=ring_reset +revision=signed_zero +credit_eco",
      "+test=ring +revision=signed_zero +credit_eco",
      "+test=fp_corners +revision=signed_zero +credit_eco",
      "+test=random +revision=signed_zero +credit_eco",
      "+test=counterexamples +revision=signed_zero +credit_eco",
      "+test=revision +revision=signed_zero +credit_eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atu_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/src/tb/models/fakeregfile_128x64.sv"
    },
    {
      "name": "atu_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atu_top/config.mk",
    "sdc": [
      "constraints/atu_top_func.sdc"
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
  "comment": "written by scripts/grade_designs.py from designs/atu_top_eco.json: edit that one"
}
