# SUMMARY
# Worst and total negative slack of each corner, setup and hold, with the
# area, for the run table.
proc corner_slack {corner side} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -corner $corner -path_delay $side -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
    }
    foreach path [find_timing_paths -corner $corner -path_delay $side -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst $total
}

proc write_summary {file corners} {
    set channel [open $file w]
    foreach corner $corners {
        lassign [corner_slack $corner max] wns tns
        lassign [corner_slack $corner min] hold_wns hold_tns
        puts $channel [format "%s wns %.3f tns %.3f hold_wns %.3f hold_tns %.3f" $corner $wns $tns $hold_wns $hold_tns]
    }
    puts $channel "design_area [sta::format_area [rsz::design_area] 0]"
    puts $channel "utilization [format %.3f [rsz::utilization]]"
    close $channel
}

# FINAL VIEWS
# What a final stage writes beside its database, under the stage's name:
# the netlist without fillers, the SDC, the placement, grid and antenna
# checks, the SPEF of each extraction corner and the reports. Slow timing
# takes the maximum RC rules and fast timing the minimum, as sign-off does,
# and the nominal SPEF is for the typical view.
proc write_final_views {stage antenna_report corners} {
    global build fill_cells rc_rules
    write_verilog -remove_cells $fill_cells $build/$stage.v
    write_sdc $build/$stage.sdc

    check_placement
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    check_antennas -report_file $build/$antenna_report

    foreach {rules name} {max slow nom typical min fast} {
        extract_parasitics -ext_model_file $rc_rules.$rules.calibre
        write_spef $build/${stage}_$name.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $build/${stage}_$corner.spef
    }

    report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow -fields {slew cap fanout} > $build/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $build/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.rpt
    report_clock_skew -digits 3 > $build/${stage}_clock.rpt
    report_clock_latency -digits 3 >> $build/${stage}_clock.rpt
    write_summary $build/${stage}_summary.txt $corners
}
