rtl/puffin_sync.v
rtl/puffin_reset_sync.v
rtl/puffin_apb.v
rtl/puffin_win.v
rtl/puffin_vlc_tables_ac_hm_intra.v
rtl/puffin_vlc_tables_ac_hm_inter.v
rtl/puffin_vlc_tables_ac_lm_intra.v
rtl/puffin_vlc_tables_ac_lm_inter.v
rtl/puffin_vlc_tables_ac_mr_intra.v
rtl/puffin_vlc_tables_ac_mr_inter.v
rtl/puffin_vlc_tables_ac_hr_intra.v
rtl/puffin_vlc_tables_ac_hr_inter.v
rtl/puffin_vlc_tables_dc_lm_luma.v
rtl/puffin_vlc_tables_dc_lm_chroma.v
rtl/puffin_vlc_tables_dc_hm_luma.v
rtl/puffin_vlc_tables_dc_hm_chroma.v
rtl/puffin_vlc_tables.v
rtl/puffin_vlc.v
rtl/puffin_ctl.v
rtl/puffin_bpl_tile.v
rtl/puffin_bpl.v
rtl/puffin_pred_inverse.v
rtl/puffin_pred_lane.v
rtl/puffin_pred.v
rtl/puffin_scan_tables.v
rtl/puffin_scan_bank.v
rtl/puffin_scan.v
rtl/puffin_vld.v
