{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_key_input.sv",
    "rtl/lpm_table_port.sv",
    "rtl/lpm_hash_stage.sv",
    "rtl/lpm_trie_stage.sv",
    "rtl/lpm_slice.sv",
    "rtl/lpm_axi_slave.sv",
    "rtl/lpm_regs.sv",
    "rtl/lpm_update_engine.sv",
    "rtl/lpm_readback.sv",
    "rtl/lpm_error_log.sv",
    "rtl/lpm_counters.sv",
    "rtl/lpm_result_regs.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_tb",
    "files": [
      "tb/lpm_tb_pkg.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update_load",
      "+test=root_swap",
      "+test=stage_load",
      "+test=parity",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi_protocol +then=readback_select",
      "+test=fill_staging",
      "+test=enable_traffic",
      "+test=reset_transfer",
      "+test=readback_wait +then=counter_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "lpm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/config.mk",
    "sdc": [
      "constraints/lpm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable architecture for 135 GBPS IPv6 lookup on FPGA (abstract)"
    ]
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ]
}
