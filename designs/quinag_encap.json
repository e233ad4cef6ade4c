{
  "top": "quinag_encap",
  "files": ["rtl/common/*.sv", "rtl/pipe/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "quinag_encap_tb",
    "files": ["tb/*.sv"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lookup", "+test=back_to_back", "+test=slot_writes", "+test=alloc_free",
                 "+test=core_reset", "+test=reset_writes", "+test=axi_reset", "+test=starved", "+test=vectors",
                 "+test=random +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/encap_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256", "fakeram7_256x32", "encap_pipe"],
  "platform": "asap7",
  "flow": {"config": "flow/quinag_encap.mk", "sdc": ["constraints/quinag_encap_func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
