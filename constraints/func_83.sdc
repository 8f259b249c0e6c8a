set sdc_mode func
set sdc_grade 83
source constraints/puffin_vld.sdc
