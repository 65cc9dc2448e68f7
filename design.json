{
  "top": "ntt_engine",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ntt_engine_tb",
    "files": ["tb/ntt_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntt_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ntt_engine.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
