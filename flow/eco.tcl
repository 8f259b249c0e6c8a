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

# INSERTION TARGET ON EXTRACTED WIRES
# Delay cells go in behind the clk pin until the means on the extracted
# tree are nearest the aim. The new cells' own wires are a few microns long
# and carry no parasitics in this reading.
global_route -start_incremental
source flow/clock_target.tcl
lassign [meet_clock_target $clock_arrival_aim $clock_arrival_window $clock_delay_cells $clock_delay_limit \
             clk_delay_ {}] delay_cells base
set report [open $build/5_3_clock_target.rpt w]
puts $report "delay cells behind the clk pin: [llength $delay_cells] ($delay_cells)"
foreach corner {slow fast} {
    puts $report [format "%s: mean clk arrival %.3f ns before, %.3f after, aim %.3f" $corner \
        [dict get $base $corner] [mean_clock_arrival clk $corner] [dict get $clock_arrival_aim $corner]]
}
close $report

# REPAIR ON EXTRACTED WIRES
# The wires are final here, so hold is kept only a little above zero.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# NPC NOTCHES
# Some cells carry NPC tabs near their sides, and two of them abutted can
# leave a notch under 0.27 um (npc.2), which the router does not check. The
# one cell of each such pair is mirrored, and the placement is checked
# again.
proc npc_pairs {block file} {
    set unit [$block getDbUnitsPerMicron]
    set channel [open $file w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        puts $channel [format "%s %s %.4f %.4f %s %.4f %.4f" [$inst getName] [$master getName] \
            [expr {double($x) / $unit}] [expr {double($y) / $unit}] [$inst getOrient] \
            [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]]
    }
    close $channel
    set pairs {}
    foreach line [split [exec python3 flow/npc_check.py --cells-gds $::cell_gds --placement $file 2>@ stderr] "\n"] {
        if {[llength $line] != 5} {
            error "npc check: unexpected line: $line"
        }
        lappend pairs [lrange $line 3 4]
    }
    return $pairs
}

set mirrored {R0 MY MY R0 MX R180 R180 MX}
set npc_cells {}
set tried {}
for {set round 0} {$round < 2} {incr round} {
    set pairs [npc_pairs $block $build/5_3_placement.txt]
    if {[llength $pairs] == 0} break
    foreach pair $pairs {
        # A pair that stays after its second cell was mirrored gets its first
        # cell mirrored next.
        set which [expr {[dict exists $tried $pair] ? 0 : 1}]
        dict set tried $pair 1
        set inst [$block findInst [lindex $pair $which]]
        set location [$inst getLocation]
        $inst setOrient [dict get $mirrored [$inst getOrient]]
        $inst setLocation {*}$location
        lappend npc_cells [$inst getName]
        puts "eco: [$inst getName] mirrored for npc.2 beside [lindex $pair [expr {1 - $which}]]"
    }
}

# A cell between two others can carry tabs on both sides, so that no
# mirroring clears both. Such pairs get a free site beside each cell.
set pairs [npc_pairs $block $build/5_3_placement.txt]
if {[llength $pairs]} {
    set padded [lsort -unique [concat {*}$pairs]]
    set_placement_padding -instances $padded -left 1 -right 1
    detailed_placement
    lappend npc_cells {*}$padded
    puts "eco: [llength $padded] cells kept a site apart for npc.2: $padded"
}
if {[llength [npc_pairs $block $build/5_3_placement.txt]]} {
    error "eco: npc.2 notches remain after mirroring and spacing"
}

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
# Wires that cross a mirrored cell can meet its pins at their new places.
foreach name $npc_cells {
    set box [[$block findInst $name] getBBox]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set rect [$wire getBBox]
        if {[$rect xMin] < [$box xMax] && [$rect xMax] > [$box xMin]
            && [$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin]} {
            dict set touched [$net getName] 1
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
