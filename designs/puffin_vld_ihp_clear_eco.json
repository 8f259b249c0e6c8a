{
  "top": "puffin_vld",
  "files": [
    "build/clear_eco/rtl/puffin_sync.v",
    "build/clear_eco/rtl/puffin_reset_sync.v",
    "build/clear_eco/rtl/puffin_apb.v",
    "build/clear_eco/rtl/puffin_win.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_hm_intra.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_hm_inter.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_lm_intra.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_lm_inter.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_mr_intra.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_mr_inter.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_hr_intra.v",
    "build/clear_eco/rtl/puffin_vlc_tables_ac_hr_inter.v",
    "build/clear_eco/rtl/puffin_vlc_tables_dc_lm_luma.v",
    "build/clear_eco/rtl/puffin_vlc_tables_dc_lm_chroma.v",
    "build/clear_eco/rtl/puffin_vlc_tables_dc_hm_luma.v",
    "build/clear_eco/rtl/puffin_vlc_tables_dc_hm_chroma.v",
    "build/clear_eco/rtl/puffin_vlc_tables.v",
    "build/clear_eco/rtl/puffin_vlc.v",
    "build/clear_eco/rtl/puffin_ctl.v",
    "build/clear_eco/rtl/puffin_bpl_tile.v",
    "build/clear_eco/rtl/puffin_bpl.v",
    "build/clear_eco/rtl/puffin_pred_inverse.v",
    "build/clear_eco/rtl/puffin_pred_lane.v",
    "build/clear_eco/rtl/puffin_pred.v",
    "build/clear_eco/rtl/puffin_scan_tables.v",
    "build/clear_eco/rtl/puffin_scan_bank.v",
    "build/clear_eco/rtl/puffin_scan.v",
    "build/clear_eco/rtl/puffin_vld.v",
    "build/clear_eco/rtl/ihp/puffin_clock_gate.v",
    "build/clear_eco/rtl/ihp/puffin_mem_top.v",
    "build/clear_eco/rtl/ihp/puffin_mem_fifo.v",
    "build/clear_eco/rtl/ihp/puffin_mem_flag.v",
    "build/clear_eco/rtl/ihp/puffin_revision.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.33,
      "target_ns": 13.33
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puffin_vld_tb",
    "files": [
      "build/clear_eco/tb/puffin_vld_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/clear_eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shortblk",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=escapes",
      "+test=tables",
      "+test=headers",
      "+test=bitplane",
      "+test=inter",
      "+test=edges",
      "+test=apb",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/clear_eco/model/puffin_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/puffin_vld.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
