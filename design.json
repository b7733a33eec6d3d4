{
  "top": "trc_chip",
  "files": [
    "rtl/trc_sync.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_sram_1p_512x64.sv",
    "rtl/trc_sram_2p_512x32.sv",
    "rtl/trc_chip.sv",
    "rtl/trc_core.sv",
    "rtl/trc_dict.sv",
    "rtl/trc_dict_segment.sv",
    "rtl/trc_dict_state.sv",
    "rtl/trc_packer.sv",
    "rtl/trc_probe_fifo.sv",
    "rtl/trc_probe_parser.sv",
    "rtl/trc_probe_rx.sv",
    "rtl/trc_readout.sv",
    "rtl/trc_readout_fifo.sv",
    "rtl/trc_regs.sv",
    "rtl/trc_sigbank.sv",
    "rtl/trc_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "probe_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rd_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trc_chip_tb",
    "files": [
      "tb/trc_tb_status.sv",
      "tb/trc_tb_model.sv",
      "tb/trc_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers +read_period_ns=8.8",
      "+test=capture +read_period_ns=8.8",
      "+test=bypass +read_period_ns=8.8",
      "+test=loops +read_period_ns=8.8",
      "+test=overflow +read_period_ns=8.8",
      "+test=fill +read_period_ns=8.8",
      "+test=packets +read_period_ns=8.8",
      "+test=early_stop +read_period_ns=8.8",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7 +read_period_ns=8.8",
      "+test=workload",
      "+test=no_stall +probe_period_ns=8.8 +read_period_ns=8.8",
      "+test=test_mode +read_period_ns=8.8"
    ]
  },
  "spec": "spec/trc_chip.rst",
  "model": "model/trc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trc_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mvps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
