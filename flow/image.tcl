source flow/config.tcl

# The router draws no pictures, so the placed DEF is drawn here.
read_lef $tech_lef
read_lef $cell_lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_def $build/3_place.def

# Cells and macros only. Supplies and taps would cover them.
save_image -resolution 2.0 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Welltap} false} \
    $build/3_place.png
