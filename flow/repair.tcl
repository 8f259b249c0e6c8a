source flow/config.tcl
set database $build/3_3_place_global.odb
source flow/open.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# Setup repair takes out buffers that cost time, port buffers too, which
# leaves a port meeting logic. The nets at the ports are kept as they are.
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk pclk}} continue
    lappend port_nets {*}[get_nets -of_objects $port]
}
set_dont_touch $port_nets

# ELECTRICAL REPAIR
# Slew, capacitance and fan-out first. This also builds the buffer trees of
# scan_en and of the synchronized resets.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP REPAIR
# The clocks are still ideal. Hold waits for the clock tree.
repair_timing -setup -setup_margin $place_setup_margin

# Setup repair can leave a few slews just over the limit, so the electrical
# repair runs once more on fresh estimates.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

write_db $build/3_4_repair.odb
