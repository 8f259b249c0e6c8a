set sdc_mode func
set sdc_grade 90
source constraints/puffin_vld.sdc
