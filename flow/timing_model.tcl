source flow/config.tcl
set database $build/6_final.odb
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1

# CONSTRAINTS
# The driving cells of the SDC would be counted into every arc of the model,
# so the view is written from a copy without them.
set source [open $::env(SDC)]
set text [read $source]
close $source
set sdc_file $build/6_final_$corner.view.sdc
set copy [open $sdc_file w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
source flow/open.tcl

# TIMING MODEL
read_spef -corner $corner $build/6_final_$corner.spef
array set library_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
write_timing_model -corner $corner -library_name $::env(TOP)_$library_names($corner) \
    -cell_name $::env(TOP) $build/6_final_$corner.lib
