source flow/config.tcl
set database $build/5_1_grt.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/5_2_antennas.rpt

write_db $build/5_2_route.odb
