source flow/config.tcl

# The router draws no pictures, so the DEF is drawn here.
read_lef $tech_lef
read_lef $cell_lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supplies, taps and fillers would cover the cells and wires.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Welltap} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE_PNG)
