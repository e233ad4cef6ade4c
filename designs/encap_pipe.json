{
  "top": "encap_pipe",
  "files": [
    "rtl/common/*.sv",
    "rtl/pipe/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "quinag_encap_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_pipe0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=back_to_back",
      "+test=slot_writes",
      "+test=core_reset",
      "+test=reset_writes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/encap_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/encap_pipe.mk",
    "sdc": [
      "constraints/encap_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
