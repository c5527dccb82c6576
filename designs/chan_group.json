{
  "top": "chan_group",
  "files": [
    "rtl/snowbell_pkg.sv",
    "rtl/rrc_taps_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/grp_config.sv",
    "rtl/grp_egress.sv",
    "rtl/grp_farrow.sv",
    "rtl/grp_ingress.sv",
    "rtl/grp_interleaver.sv",
    "rtl/grp_mapper.sv",
    "rtl/grp_mem_port.sv",
    "rtl/grp_nco.sv",
    "rtl/grp_randomizer.sv",
    "rtl/grp_rrc.sv",
    "rtl/grp_rs_encoder.sv",
    "rtl/grp_slot_fifo.sv",
    "rtl/chan_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chan_group_tb",
    "files": [
      "tests/unit/chan_group/bench.vlt",
      "tests/unit/chan_group/chan_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +stall=20 +seed=3",
      "+test=reset +stall=10 +seed=5",
      "+test=fifo_full",
      "+test=orders +stall=20 +seed=6",
      "+test=discards +seed=7",
      "+test=rules +stall=10 +seed=4",
      "+test=mixed +stall=35 +credit_delay=3 +seed=2",
      "+test=stops +stall=15 +seed=8",
      "+test=counters +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/slot.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chan_group/config.mk",
    "sdc": [
      "constraints/chan_group/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
