{
  "top": "jarosite_cte",
  "files": [
    "rtl/cte_clock_gate.sv",
    "rtl/cte_sync.sv",
    "rtl/cte_station.sv",
    "rtl/cte_share_calc.sv",
    "rtl/cte_acc_ram.sv",
    "rtl/cte_weight_ram.sv",
    "rtl/cte_steer.sv",
    "rtl/cte_bank.sv",
    "rtl/cte_drain.sv",
    "rtl/cte_split.sv",
    "rtl/cte_slice_cfg.sv",
    "rtl/cte_slice.sv",
    "rtl/cte_reset.sv",
    "rtl/cte_axil.sv",
    "rtl/cte_cfg_hub.sv",
    "rtl/cte_grant_split.sv",
    "rtl/cte_uplink_merge.sv",
    "rtl/cte_spine.sv",
    "rtl/jarosite_cte.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "axi_clk", "period_ns": 2.353, "target_ns": 2.353}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jarosite_cte_tb",
    "files": ["tb/cte_ref_model.sv", "tb/jarosite_cte_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=drains", "+test=split", "+test=core_reset", "+test=axi_reset", "+test=race", "+test=sweep", "+test=regmap", "+test=merge", "+test=stall", "+test=flush"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cte_ref_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "cte_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/jarosite_cte.mk", "sdc": ["constraints/jarosite_cte_func.sdc", "constraints/jarosite_cte_shift.sdc"]},
  "goal": {"figure": "bench_credit_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
