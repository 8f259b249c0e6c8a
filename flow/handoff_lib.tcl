source flow/config.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
array set library_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set name $::env(TOP)_${mode}_$library_names($corner)

# LIBRARIES
# One corner a session. With several loaded, the fast view took the slow
# clock-to-output.
define_corners $corner
read_liberty -corner $corner [set ${corner}_lib]
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty -corner $corner $lib
}
read_db $build/$::env(FINAL).odb

# CONSTRAINTS
# The hand-off SDC of the mode without its driving cells, which the model
# would otherwise count into every arc.
set channel [open $::env(VIEW_SDC)]
set text [read $channel]
close $channel
set sdc_file $::env(VIEW_COPY)
set channel [open $sdc_file w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $channel $line
    }
}
close $channel
read_sdc $sdc_file

# TIMING MODEL
read_spef -corner $corner $build/$::env(FINAL)_$corner.spef
write_timing_model -corner $corner -library_name $name -cell_name $::env(TOP) $::env(VIEW_LIB)
