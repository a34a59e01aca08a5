{
  "top": "pucch_rx",
  "files": [
    "rtl/pucch_chest.sv",
    "rtl/pucch_chest_normalize.sv",
    "rtl/pucch_chest_products.sv",
    "rtl/pucch_chol.sv",
    "rtl/pucch_chol_booth.sv",
    "rtl/pucch_chol_load.sv",
    "rtl/pucch_chol_rsqrt.sv",
    "rtl/pucch_chol_rsqrt_table.sv",
    "rtl/pucch_chol_scale.sv",
    "rtl/pucch_chol_schedule.sv",
    "rtl/pucch_chol_update.sv",
    "rtl/pucch_combine.sv",
    "rtl/pucch_combine_products.sv",
    "rtl/pucch_egress.sv",
    "rtl/pucch_icg.sv",
    "rtl/pucch_ingress.sv",
    "rtl/pucch_rebuf.sv",
    "rtl/pucch_regs.sv",
    "rtl/pucch_rst_sync.sv",
    "rtl/pucch_rx.sv",
    "rtl/pucch_sched.sv",
    "rtl/pucch_search.sv",
    "rtl/pucch_search_fht.sv",
    "rtl/pucch_search_tree.sv",
    "rtl/pucch_seqgen.sv",
    "rtl/pucch_seqgen_horner.sv",
    "rtl/pucch_seqgen_x1.sv",
    "rtl/pucch_sram_cov.sv",
    "rtl/pucch_sram_est.sv",
    "rtl/pucch_sram_re.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pucch_rx_tb",
    "files": [
      "tb/pucch_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=shapes",
      "+test=codes",
      "+test=errors",
      "+test=registers",
      "+test=reset",
      "+test=large",
      "+test=mixed",
      "+test=hopping",
      "+test=workload",
      "+test=random",
      "+test=pauses",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pucch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pucch_rx.sdc"
    ]
  },
  "goal": {
    "figure": "uci_cycles",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211 sections 5.2.1, 6.3.2.5 and 6.4.1.3.2",
      "3GPP TS 38.212 sections 5.3.3.3 and 5.4.3"
    ]
  }
}