source flow/config.tcl
set database $build/3_4_repair.odb
source flow/open.tcl

# DETAILED PLACEMENT
# The tie cell breaks npc.2 next to some cells, so it keeps a site free on
# each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Repair puts some new cells over a macro, and legalizing moves them by tens
# of microns. The electrical repair runs again on the legal places.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_5_place_detail.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -endpoint_path_count 1 -format end -digits 3 > $build/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt
check_setup -verbose > $build/3_place_check_setup.rpt
set summary [open $build/3_place_summary.txt w]
puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $summary "design_area [sta::format_area [rsz::design_area] 0]"
puts $summary "utilization [format %.3f [rsz::utilization]]"
close $summary
report_design_area
