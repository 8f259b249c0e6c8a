source flow/config.tcl
set database $build/3_2_scan_stitch.odb
source flow/open.tcl

# GLOBAL PLACEMENT
# Timing driven, from scratch, now that the chains are stitched.
global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $build/3_3_place_global.odb
