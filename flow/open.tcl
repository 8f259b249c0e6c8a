# LIBRARIES
# From the clock tree on, a stage sets corners and times the slow and the
# fast corner together. The SRAMs have a typical view only, which serves both.
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ${corner}_lib]
        foreach lib [lsort [glob $views/*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $slow_lib
    foreach lib [lsort [glob $views/*.lib]] {
        read_liberty $lib
    }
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

# PARASITICS
# Estimates follow the maximum RC rules of the kit, which sign-off extracts
# with at ss. Wire values from the LEF read about a third low there.
set_extraction_rules_file $rc_rules.max.calibre

# CONSTRAINTS
# Once the tree is built, the port budgets of the SDC count from the mean
# clock arrival at the registers.
if {![info exists sdc_file]} {
    set sdc_file $::env(SDC)
}
read_sdc $sdc_file
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
