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
    "top": "snowbell_tb",
    "files": [
      "rtl/apb_bridge.sv",
      "rtl/bank_pool.sv",
      "rtl/pool_bank.sv",
      "rtl/reg_file.sv",
      "rtl/reset_sync.sv",
      "rtl/scan_lockup.sv",
      "rtl/snowbell.sv",
      "rtl/sync_2ff.sv",
      "rtl/top_credit.sv",
      "rtl/top_egress.sv",
      "rtl/top_ingress.sv",
      "tb/snowbell_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/stream_sender.sv",
      "tb/egress_checker.sv",
      "tb/snowbell_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=review_credits",
      "+test=review_disable",
      "+test=review_remap",
      "+test=settings_isolation",
      "+test=disable_drop",
      "+test=late_beat",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=reset_xfer"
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
