{
  "top": "analyzer",
  "files": [
    "rtl/pangolin_pkg.sv",
    "rtl/common/*.sv",
    "rtl/analyzer/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04167,
      "target_ns": 1.04167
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
      "rtl/capture/*.sv",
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
    "instance": "dut.u_analyzer_0",
    "plusargs": [
      "+test=workload",
      "+test=analyzer_math",
      "+test=coef_reload",
      "+test=events",
      "+test=sequencer",
      "+test=log",
      "+test=ring",
      "+test=axi",
      "+test=reset_core +seed=1",
      "+test=reset_axi +seed=2",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pangolin_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/analyzer/config.mk",
    "sdc": [
      "constraints/analyzer_func.sdc"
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
