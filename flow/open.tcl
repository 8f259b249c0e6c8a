# LIBRARIES
read_liberty $slow_lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}

# DESIGN
# The first stage starts from the netlist, every later one from the database
# that the stage before it saved.
if {[info exists netlist]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [lsort [glob $views/*.lef]] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $::env(TOP)
} else {
    read_db $database
}
read_sdc $::env(SDC)
set_dont_use $dont_use

# PARASITICS
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
