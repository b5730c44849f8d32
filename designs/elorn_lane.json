{
  "top": "elorn_lane",
  "files": [
    "rtl/elorn_pkg.sv",
    "rtl/elorn_clock_gate.sv",
    "rtl/elorn_lane_multiplier.sv",
    "rtl/elorn_lane_terms.sv",
    "rtl/elorn_lane_products.sv",
    "rtl/elorn_lane_partial_sums.sv",
    "rtl/elorn_lane_banks.sv",
    "rtl/elorn_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_qtr",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "elorn_lane_tb",
    "files": [
      "tb/elorn_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_config.hex",
      "tests/cases/lane_rows.hex",
      "tests/cases/lane_banks_mid.hex",
      "tests/cases/lane_banks_wrap_next.hex",
      "tests/cases/lane_banks_wrap_prev.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=fullscale +seed=2",
      "+test=enable +seed=3",
      "+test=wrap +seed=4",
      "+test=cases +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/solver.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/elorn_lane/config.mk",
    "sdc": [
      "constraints/elorn_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
