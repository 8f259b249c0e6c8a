source flow/config.tcl
source flow/report.tcl

# LAYOUT
# The spliced DEF is the layout. The database, netlist and parasitics are
# written from it, so that the views and checks read what sign-off judges.
set layout_def $build/7_final.def
source eco/open_def.tcl

# The DEF carries neither dont_touch nor the LOCKED status, so both are set
# again as the base database had them.
set block [ord::get_db_block]
set marks [open $::env(MARKS)]
set marked 0
while {[gets $marks line] >= 0} {
    lassign $line kind name
    switch $kind {
        dont_touch_inst { set object [$block findInst $name] }
        locked          { set object [$block findInst $name] }
        dont_touch_net  { set object [$block findNet $name] }
        default         { error "eco: unknown mark $line" }
    }
    if {$object eq "NULL"} {
        error "eco: $name of the base marks is not in the layout"
    }
    if {$kind eq "locked"} {
        $object setPlacementStatus LOCKED
    } else {
        $object setDoNotTouch 1
    }
    incr marked
}
close $marks
puts "eco: $marked marks of the base set again"
set_extraction_rules_file $rc_rules.max.calibre
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# OUTPUTS
# The database, then the netlist, SDC, checks, parasitics and reports.
write_db $build/7_final.odb
write_final_views 7_final 7_antennas.rpt {slow fast}
