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
write_db $build/7_final.odb
write_verilog -remove_cells $fill_cells $build/7_final.v
write_sdc $build/7_final.sdc

# CHECKS
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $build/7_antennas.rpt

# PARASITICS
foreach {rules name} {max slow nom typical min fast} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $build/7_final_$name.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/7_final_$corner.spef
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow -fields {slew cap fanout} > $build/7_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $build/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_final_electrical.rpt
report_clock_skew -digits 3 > $build/7_final_clock.rpt
report_clock_latency -digits 3 >> $build/7_final_clock.rpt
write_summary $build/7_final_summary.txt {slow fast}
