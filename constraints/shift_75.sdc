set sdc_mode shift
set sdc_grade 75
source constraints/puffin_vld.sdc
