set sdc_mode flow
set sdc_grade 75
source constraints/puffin_vld.sdc
