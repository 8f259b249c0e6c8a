source flow/config.tcl
set corners {slow typical fast}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [set ${corner}_lib]
    foreach lib [lsort [glob $views/*.lib]] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN AND PARASITICS
# The SPEF is read ahead of the constraints, so that at_mean_arrival picks its
# reference pin on the extracted clock trees of all three corners.
read_db $build/$::env(FINAL).odb
foreach corner $corners {
    read_spef -corner $corner $build/$::env(FINAL)_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
set sdc_file $::env(VIEW_SDC)
write_sdc -digits 4 $sdc_file.new

# The driving cells name the slow library, which a session at another corner
# doesn't hold. Without the name each corner takes its own buf_2.
set channel [open $sdc_file.new]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
foreach pattern {{(^|\s)source\s} {at_mean_arrival} {[\s\{"]/[a-z]}} {
    if {[regexp -line $pattern $text found]} {
        error "$sdc_file is not self-contained: '$found'"
    }
}
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
file delete $sdc_file.new
