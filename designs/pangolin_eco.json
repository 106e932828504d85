{
  "top": "pangolin",
  "files": [
    "rtl/pangolin_pkg.sv",
    "rtl/common/*.sv",
    "rtl/analyzer/*.sv",
    "rtl/capture/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pangolin_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "analyzer",
    "capture",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pangolin/config.mk",
    "sdc": [
      "constraints/pangolin_func.sdc"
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
