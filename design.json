{
  "top": "emt",
  "files": [
    "rtl/emt_hash_pkg.sv",
    "rtl/emt.sv",
    "rtl/emt_backup_channel.sv",
    "rtl/emt_bridge_core.sv",
    "rtl/emt_clock_gate.sv",
    "rtl/emt_clock_root.sv",
    "rtl/emt_filter.sv",
    "rtl/emt_filter_segment.sv",
    "rtl/emt_hash.sv",
    "rtl/emt_host.sv",
    "rtl/emt_key_stage.sv",
    "rtl/emt_main_channel.sv",
    "rtl/emt_reg_block.sv",
    "rtl/emt_reset_sync.sv",
    "rtl/emt_select.sv",
    "rtl/emt_sram_256x128.sv",
    "rtl/emt_sram_256x256.sv",
    "rtl/emt_sram_256x64.sv",
    "rtl/emt_statistics.sv",
    "rtl/emt_sync.sv",
    "rtl/emt_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emt_tb",
    "files": [
      "model/emt_model.sv",
      "tb/emt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=lookups",
      "+test=spill +seed=2 +reg_period_ns=4.97",
      "+test=filters",
      "+test=moves +seed=3 +reg_period_ns=5.03",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=reg_reset",
      "+test=reg_reset +seed=3",
      "+test=random",
      "+test=random +seed=2",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/emt_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/constraints/emt_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
