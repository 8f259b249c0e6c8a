set sdc_mode shift
set sdc_grade 83
source constraints/puffin_vld.sdc
