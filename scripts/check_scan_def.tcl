source flow/config.tcl

# PLACED NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_def $build/3_place.def
write_verilog $::env(CHECK_NETLIST)
