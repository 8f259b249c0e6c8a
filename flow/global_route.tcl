source flow/config.tcl
set database $build/4_3_cts_repair.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# GLOBAL ROUTE
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

# REPAIR ON THE ROUTES
# Long routes break slew limits that the placement estimate did not see.
# Cells that repair adds or moves get new routes at the end of the round.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion.rpt

# ANTENNAS
# Diodes go in on the global routes, with a margin under the allowed ratio
# because the detailed routes run longer than their guides.
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/5_1_antennas.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow > $build/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $build/5_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_grt_electrical.rpt
source flow/report.tcl
write_summary $build/5_grt_summary.txt $corners

write_db $build/5_1_grt.odb
