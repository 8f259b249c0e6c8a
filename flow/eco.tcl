source flow/config.tcl
set database $build/5_2_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# PARASITICS
foreach {rules corner} {max slow min fast} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $build/5_3_eco_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_3_eco_before.rpt
write_summary $build/5_3_eco_before.txt $corners

# CELLS BEFORE THE ROUND
set block [ord::get_db_block]
proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend names [$net getName]
        }
    }
    return $names
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [signal_nets $inst]]
}

# REPAIR ON EXTRACTED WIRES
# The wires are final here, so hold is kept only a little above zero.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Every net at a new, resized, moved or removed cell loses its wires and is
# routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne $now} {
        foreach net [signal_nets $inst] {
            dict set touched $net 1
        }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [lindex $state 3] {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/5_3_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/5_3_route_drc.rpt -verbose 1
check_antennas -report_file $build/5_3_antennas.rpt

# IDLE HOLD BUFFERS
# Each stage pads hold on its own wires, and later stages pad the same paths
# again, so most hold buffers idle on the routed wires. A buffer goes where
# the worst hold paths through it keep hold_trim_margin without it.
foreach {rules corner} {max slow min fast} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $build/5_3_trim_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/5_3_trim_$corner.spef
}

set hold_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set delay 0.0
    foreach edge [get_timing_edges -from $name/A -to $name/X] {
        set delay [expr {max($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
    set slack 1e9
    set path {}
    foreach end [find_timing_paths -through [get_pins $name/X] -path_delay min] {
        set slack [expr {min($slack, [get_property $end slack])}]
        foreach point [get_property $end points] {
            if {[regexp {^(hold[0-9]+)/} [get_full_name [get_property $point pin]] -> other]} {
                lappend path $other
            }
        }
    }
    dict set hold_buffers $name [list $delay [expr {$slack - $hold_trim_margin}] [lsort -unique $path]]
}

# Buffers go shortest delay first, while every worst path that runs through
# them keeps the margin.
set spare {}
set owners {}
dict for {name state} $hold_buffers {
    dict set spare $name [lindex $state 1]
    dict lappend owners $name
}
dict for {name state} $hold_buffers {
    foreach other [lindex $state 2] {
        dict lappend owners $other $name
    }
}
set idle {}
foreach item [lsort -real -index 0 [lmap {name state} $hold_buffers { list [lindex $state 0] $name }]] {
    lassign $item delay name
    set fits 1
    foreach owner [dict get $owners $name] {
        if {[dict get $spare $owner] < $delay} {
            set fits 0
        }
    }
    if {!$fits} continue
    foreach owner [dict get $owners $name] {
        dict set spare $owner [expr {[dict get $spare $owner] - $delay}]
    }
    lappend idle $name
}
puts "eco: [llength $idle] of [dict size $hold_buffers] hold buffers idle"

# remove_buffers with no instance takes out every buffer of the design.
if {[llength $idle]} {
    set touched {}
    foreach name $idle {
        foreach net [signal_nets [$block findInst $name]] {
            dict set touched $net 1
        }
    }
    global_route -start_incremental
    remove_buffers [get_cells $idle]
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $build/5_3_congestion.rpt
    detailed_route -output_drc $build/5_3_route_drc.rpt -verbose 1
    check_antennas -report_file $build/5_3_antennas.rpt
}

write_db $build/5_3_eco.odb
