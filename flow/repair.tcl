source flow/config.tcl
set database $build/3_3_place_global.odb
source flow/open.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# Slew, capacitance and fan-out first. This also builds the buffer trees of
# scan_en and of the synchronized resets.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP REPAIR
# The clocks are still ideal. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin

# Setup repair can leave a few slews just over the limit, so the electrical
# repair runs once more on fresh estimates.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

write_db $build/3_4_repair.odb
