{
  "top": "aps_top",
  "files": [
    "rtl/common/aps_icg.sv",
    "rtl/slice/aps_align.sv",
    "rtl/slice/aps_defect.sv",
    "rtl/slice/aps_engine.sv",
    "rtl/slice/aps_oam_mon.sv",
    "rtl/slice/aps_ram_256x128.sv",
    "rtl/slice/aps_ram_256x32.sv",
    "rtl/slice/aps_rf_32x46.sv",
    "rtl/slice/aps_rf_64x64.sv",
    "rtl/slice/aps_select.sv",
    "rtl/slice/aps_skew_buf.sv",
    "rtl/slice/aps_slice_regs.sv",
    "rtl/slice/aps_slice.sv",
    "rtl/top/aps_alarm.sv",
    "rtl/top/aps_axil.sv",
    "rtl/top/aps_clk_div.sv",
    "rtl/top/aps_reg_bridge_axi.sv",
    "rtl/top/aps_reg_bridge_core.sv",
    "rtl/top/aps_retime.sv",
    "rtl/top/aps_rst_sync.sv",
    "rtl/top/aps_timebase.sv",
    "rtl/top/aps_top_regs.sv",
    "rtl/top/aps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aps_tb",
    "files": [
      "model/aps_model_pkg.sv",
      "tb/aps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=defects",
      "+test=protection",
      "+test=holdoff",
      "+test=aps_port",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=registers",
      "+test=bip_lock",
      "+test=slot_table_empty"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aps_model_pkg.sv",
  "macros": [
    "aps_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aps_top/config.mk",
    "sdc": [
      "constraints/aps_top.sdc"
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