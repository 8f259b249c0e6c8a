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
