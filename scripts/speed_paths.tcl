source flow/config.tcl
set database $::env(SPEED_DATABASE)
set sdc_file $::env(SPEED_SDC)
set ::clock_tree_built 1
source flow/open.tcl
estimate_parasitics -placement
set out $::env(SPEED_OUT)

# ENDPOINTS
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200000 \
               -endpoint_path_count 1 -slack_max 1.5]
array set unit_worst {}
array set unit_count {}
set gate_lines {}
array set sram_worst {}
foreach path $paths {
    set slack [get_property $path slack]
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set inst [$pin instance]
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
        set unit_worst($unit) $slack
    }
    if {$slack < 0.3} {
        incr unit_count($unit)
    }

    # An output port ends a path on no instance.
    if {$inst eq "NULL" || $inst eq ""} {
        continue
    }
    set master [get_property $inst ref_name]
    if {[string match *dlclkp* $master]} {
        lappend gate_lines [format "%8.3f %s" $slack $name]
    }
    if {[string match *sky130_sram* $master]} {
        regsub {\[[0-9]+\]$} [lindex [split $name /] end] "" group
        set key "[get_full_name $inst] $group"
        if {![info exists sram_worst($key)] || $slack < $sram_worst($key)} {
            set sram_worst($key) $slack
        }
    }
}

set channel [open $out w]
puts $channel "endpoints within 1.5 ns: [llength $paths]"
puts $channel "\nunit        worst  below_0.3"
foreach unit [lsort [array names unit_worst]] {
    set count 0
    if {[info exists unit_count($unit)]} {
        set count $unit_count($unit)
    }
    puts $channel [format "%-10s %7.3f %6d" $unit $unit_worst($unit) $count]
}
puts $channel "\nclock gate enables"
foreach line [lsort -real -index 0 $gate_lines] {
    puts $channel $line
}
puts $channel "\nSRAM inputs"
foreach key [lsort [array names sram_worst]] {
    puts $channel [format "%8.3f %s" $sram_worst($key) $key]
}

# WORST PATHS
puts $channel "\nworst paths"
set shown 0
foreach path $paths {
    if {$shown >= 40} {
        break
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%8.3f %s -> %s" [get_property $path slack] $start $end]
    incr shown
}
close $channel
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out.full
