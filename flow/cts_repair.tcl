source flow/config.tcl
set database $build/4_2_spares.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# REPAIR ON THE TREE
# Both corners are loaded, so setup is repaired at ss and hold at ff in one
# pass each. Hold keeps a margin for the routed wires to come.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow > $build/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $build/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_electrical.rpt
source flow/report.tcl
write_summary $build/4_cts_summary.txt $corners

write_db $build/4_3_cts_repair.odb
