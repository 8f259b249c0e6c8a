source flow/config.tcl
set database $build/5_4_fill.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# OUTPUTS
# The database and the DEF are written before extraction, then the netlist,
# SDC, checks, parasitics and reports.
write_db $build/6_final.odb
write_def $build/6_final.def
write_final_views 6_final 6_antennas.rpt $corners
