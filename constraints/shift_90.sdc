set sdc_mode shift
set sdc_grade 90
source constraints/puffin_vld.sdc
