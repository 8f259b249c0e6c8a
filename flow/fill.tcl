source flow/config.tcl
set database $build/5_3_eco.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# FILLER CELLS
# Fillers carry only the rails and wells, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement

write_db $build/5_4_fill.odb
