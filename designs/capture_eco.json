{
  "top": "capture",
  "files": [
    "rtl/pangolin_pkg.sv",
    "rtl/common/*.sv",
    "rtl/capture/*.sv"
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
    "top": "pangolin_tb",
    "files": [
      "rtl/analyzer/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_capture",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=analyzer_math +seed=2",
      "+test=coef_reload +seed=3",
      "+test=events +seed=4",
      "+test=sequencer +seed=5",
      "+test=log +seed=6",
      "+test=ring +seed=7",
      "+test=axi +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_axi +seed=10",
      "+test=reset_both +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pangolin_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/capture/config.mk",
    "sdc": [
      "constraints/capture_func.sdc"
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
