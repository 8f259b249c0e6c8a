# LIBRARIES AND LAYOUT
# A routed layout read from its DEF and timed at the slow and the fast
# corner. The caller sets layout_def, and views where they are not the
# flow's.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [set ${corner}_lib]
    foreach lib [lsort [glob $views/*.lib]] {
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
read_lef $views/cells/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_def $layout_def
