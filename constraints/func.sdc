set sdc_mode func
source constraints/puffin_vld.sdc
