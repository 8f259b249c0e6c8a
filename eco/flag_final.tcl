source flow/config.tcl
set database $build/8_1_flag_eco.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# FILLER CELLS
filler_placement $fill_cells
global_connect
check_placement

# OUTPUTS
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/8_final.v
write_sdc $build/8_final.sdc

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $build/8_antennas.rpt

# PARASITICS
foreach {rules name} {max slow nom typical min fast} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $build/8_final_$name.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/8_final_$corner.spef
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow -fields {slew cap fanout} > $build/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $build/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_final_electrical.rpt
report_clock_skew -digits 3 > $build/8_final_clock.rpt
report_clock_latency -digits 3 >> $build/8_final_clock.rpt
write_summary $build/8_final_summary.txt $corners
