rtl/puffin_sync.v
rtl/puffin_reset_sync.v
rtl/puffin_bpl.v
