set sdc_mode func
set sdc_grade 75
source constraints/puffin_vld.sdc
