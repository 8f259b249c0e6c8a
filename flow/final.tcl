source flow/config.tcl
set database $build/5_4_fill.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# OUTPUTS
# The database and the DEF are written before extraction.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
write_sdc $build/6_final.sdc

# CHECKS
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $build/6_antennas.rpt

# PARASITICS
# Slow timing takes the maximum RC rules and fast timing the minimum, as
# sign-off does. The nominal SPEF is for the typical view.
foreach {rules name} {max slow nom typical min fast} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $build/6_final_$name.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow -fields {slew cap fanout} > $build/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.rpt
report_clock_skew -digits 3 > $build/6_final_clock.rpt
report_clock_latency -digits 3 >> $build/6_final_clock.rpt
write_summary $build/6_final_summary.txt $corners
