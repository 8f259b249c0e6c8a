{
  "top": "puffin_vld",
  "files": [
    "rtl/puffin_sync.v",
    "rtl/puffin_reset_sync.v",
    "rtl/puffin_apb.v",
    "rtl/puffin_win.v",
    "rtl/puffin_vlc_tables_ac_hm_intra.v",
    "rtl/puffin_vlc_tables_ac_hm_inter.v",
    "rtl/puffin_vlc_tables_ac_lm_intra.v",
    "rtl/puffin_vlc_tables_ac_lm_inter.v",
    "rtl/puffin_vlc_tables_ac_mr_intra.v",
    "rtl/puffin_vlc_tables_ac_mr_inter.v",
    "rtl/puffin_vlc_tables_ac_hr_intra.v",
    "rtl/puffin_vlc_tables_ac_hr_inter.v",
    "rtl/puffin_vlc_tables_dc_lm_luma.v",
    "rtl/puffin_vlc_tables_dc_lm_chroma.v",
    "rtl/puffin_vlc_tables_dc_hm_luma.v",
    "rtl/puffin_vlc_tables_dc_hm_chroma.v",
    "rtl/puffin_vlc_tables.v",
    "rtl/puffin_vlc.v",
    "rtl/puffin_ctl.v",
    "rtl/puffin_bpl_tile.v",
    "rtl/puffin_bpl.v",
    "rtl/puffin_pred_inverse.v",
    "rtl/puffin_pred_lane.v",
    "rtl/puffin_pred.v",
    "rtl/puffin_scan_tables.v",
    "rtl/puffin_scan_bank.v",
    "rtl/puffin_scan.v",
    "rtl/puffin_vld.v",
    "rtl/sky130/puffin_clock_gate.v",
    "rtl/sky130/puffin_mem_top.v",
    "rtl/sky130/puffin_mem_fifo.v",
    "rtl/sky130/puffin_mem_flag.v",
    "rtl/sky130/puffin_revision.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.11,
      "target_ns": 11.11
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
      "tb/puffin_vld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/puffin_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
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
