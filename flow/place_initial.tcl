source flow/config.tcl
set database $build/2_4_scan_swap.odb
source flow/open.tcl

# FIRST GLOBAL PLACEMENT
# Only wire length counts here. Its places order the scan chains, and the
# timing-driven placement starts again once they are stitched.
global_placement -density $place_density -random_seed $place_seed

write_db $build/3_1_place_initial.odb
