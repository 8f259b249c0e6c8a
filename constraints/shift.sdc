set sdc_mode shift
source constraints/puffin_vld.sdc
