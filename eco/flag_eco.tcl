source flow/config.tcl
set database $build/7_final.odb
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/open.tcl

foreach corner $corners {
    read_spef -corner $corner $build/7_final_$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : $build}]

# Cones of the patched synthesis, written by eco/flag_cones.py
source $build/8_1_flag_cones.tcl

# FIXED EDITS
# The new markers hang on the gated leaf of the raw markers, beside them.
# They join the scan chain after chain_after, ahead of the flop that followed
# it, which is on the same leaf, so that both new links see little skew.
set marker_leaf_of {u_bpl.raw\[0\]$_DFFE_PN0P_}
set marker_beside {
    {u_bpl.decoded\[0\]$_DFF_PN0_} {u_bpl.raw\[0\]$_DFFE_PN0P_}
    {u_bpl.decoded\[1\]$_DFF_PN0_} {u_bpl.raw\[1\]$_DFFE_PN0P_}
    {u_bpl.decoded\[2\]$_DFF_PN0_} {u_bpl.raw\[2\]$_DFFE_PN0P_}
}
set chain_after {u_bpl.raw\[0\]$_DFFE_PN0P_}
set far_microns 200
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "flag eco: no instance $name"
    }
    return $inst
}
proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "flag eco: $name/$pin has no net"
    }
    return [$iterm getNet]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TIMING REPORT
# Worst setup and hold at the changed pins, at each corner.
proc pins_slack {pins corner side} {
    set worst ""
    foreach path [find_timing_paths -to $pins -corner $corner -path_delay $side \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}
proc report_pins {channel label pins} {
    global corners
    foreach corner $corners {
        set line "$label: $corner"
        foreach side {max min} {
            append line " $side [pins_slack $pins $corner $side]"
        }
        puts $channel $line
    }
}
proc sta_pins {pairs} {
    set pins {}
    foreach {name pin} $pairs {
        lappend pins [get_pins [string map {\\ {}} $name]/$pin]
    }
    return $pins
}

set target_pairs {}
foreach {name pin source} $flag_targets {
    if {[$block findInst $name] ne "NULL"} {
        lappend target_pairs $name $pin
    }
}
set report [open $out/8_1_flag_eco.rpt w]
report_pins $report "before: changed pins" [sta_pins $target_pairs]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "before: electrical [regexp -all {VIOLATED} $text] violations"

# Fillers go, and come back in the fill stage.
remove_fillers
global_route -start_incremental

# NEW MARKERS
# Scan twins of the synthesized flops, with the synthesis names, so that the
# equivalence of the layout with the patched netlist matches them.
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}
set leaf [pin_net $marker_leaf_of CLK]
set scan_enable [pin_net $marker_leaf_of SCE]
set new_cells {}
set new_flops {}
foreach {name master} $flag_new_registers {
    regsub {__(df[a-z]+_[0-9]+)$} $master {__s\1} scan_master
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    lassign [[find_inst [dict get $marker_beside $name]] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set q [odb::dbNet_create $block [string map {$_DFF_PN0_ {}} $name]]
    [$inst findITerm Q] connect $q
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SCE] connect $scan_enable
    touch $leaf
    touch $scan_enable
    lappend new_cells $inst
    lappend new_flops $inst
}

# CONE CELLS
set cone_nets {}
foreach {name master pin net from} $flag_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set wire [odb::dbNet_create $block $net]
    [$inst findITerm $pin] connect $wire
    dict set cone_nets $net $wire
    lappend new_cells $inst
}

# Where each new cell goes: beside what it drives, the changed pins first
# and then back through the cone.
set consumers {}
foreach {name pin source} $flag_targets {
    if {[lindex $source 0] eq "net"} {
        dict lappend consumers [lindex $source 1] [centre [find_inst $name]]
    }
}
set planned {}
foreach {name master pin net from} $flag_cells {
    if {![dict exists $consumers $net]} {
        error "flag eco: $name drives nothing"
    }
    set points [dict get $consumers $net]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
    dict set planned $name [list $x $y]
    [find_inst $name] setLocation $x $y
    [find_inst $name] setPlacementStatus PLACED
    foreach {cell input source} $flag_inputs {
        if {$cell eq $name && [lindex $source 0] eq "net"} {
            dict lappend consumers [lindex $source 1] [list $x $y]
        }
    }
}

# SOURCES
# A port is taken after its input buffer. An anchor is the net at the pin,
# among those that carry the same function, nearest the new cell, and ahead
# of a hold buffer if one drives it.
proc port_source {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "flag eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            return [[output_of $inst] getNet]
        }
    }
    return $net
}
proc source_net {source at} {
    global cone_nets
    set kind [lindex $source 0]
    switch $kind {
        net {
            return [dict get $cone_nets [lindex $source 1]]
        }
        pin {
            return [pin_net [lindex $source 1] [lindex $source 2]]
        }
        port {
            return [port_source [lindex $source 1]]
        }
        anchor {
            lassign $at x y
            set best ""
            foreach {name pin} [lindex $source 1] {
                set inst [find_inst $name]
                lassign [centre $inst] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $name $pin]
                }
            }
            set net [pin_net [lindex $best 1] [lindex $best 2]]
            set driver [driver_of $net]
            if {$driver ne "NULL" && [string match *dlygate* [[[$driver getInst] getMaster] getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            return $net
        }
    }
    error "flag eco: unknown source $source"
}
set new_loads {}
foreach {cell pin source} $flag_inputs {
    set net [source_net $source [dict get $planned $cell]]
    set iterm [[find_inst $cell] findITerm $pin]
    $iterm connect $net
    touch $net
    if {[lindex $source 0] ne "net"} {
        dict lappend new_loads [$net getName] $iterm
    }
}

# FAR SOURCES
# A register or port buffer of the released layout that the new cells read
# from afar drives them through a buffer of its own beside it. Unbuffered,
# reads from 459 um and more broke the slew and capacitance limits of their
# drivers on the extracted trial, and reads from 398 um and less did not, so
# the buffer goes in from half that distance.
set far_distance [expr {$far_microns * $unit}]
set far_buffers {}
dict for {name iterms} $new_loads {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] dx dy
    set xs [lmap iterm $iterms {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $iterms {lindex [centre [$iterm getInst]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {abs($x - $dx) + abs($y - $dy) <= $far_distance} continue
    set buffer_name flag_eco_buffer_[llength $far_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] $buffer_name]
    lassign [[$driver getInst] getLocation] lx ly
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    set wire [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $wire
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $wire
    }
    lappend far_buffers $buffer
    lappend new_cells $buffer
    puts [format "flag eco: %s after %s for %d loads %.0f um away" $buffer_name [[$driver getInst] getName] \
              [llength $iterms] [expr {double(abs($x - $dx) + abs($y - $dy)) / $unit}]]
}

# CHANGED PINS
# Each moves to its new source, and its old net is kept for the sweep.
set old_nets {}
foreach {name pin source} $flag_targets {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
        touch $old
    }
    set net [source_net $source [centre [find_inst $name]]]
    $iterm connect $net
    touch $net
}

# SWEEP
# Logic that drives nothing any more goes, back through the released cones.
# Registers, gates, macros and the clock tree stay.
proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    if {[regexp {__(s?e?df|dlx|dlclkp|sdlclkp|clk|conb|tap|fill|decap|diode)} $master]} {
        return 0
    }
    return 1
}
set removed {}
set removed_kinds {}
set front [lmap net $old_nets {$net getName}]
while {[llength $front]} {
    set front [lassign $front name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [llength [loads_of $net]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial]} continue
        $iterm disconnect
        if {$input ne $net} {
            touch $input
            lappend front [$input getName]
        }
    }
    lappend removed [$inst getName]
    dict incr removed_kinds [[$inst getMaster] getName]
    dict unset touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# SCAN LINKS
# chain_after, the three markers, then the flop that followed chain_after.
proc scan_successor {name} {
    set net [pin_net $name Q]
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {__(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend front [[output_of $inst] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "flag eco: $name feeds [llength $found] scan inputs"
    }
    return [lindex $found 0]
}
set next_scan [scan_successor $chain_after]
set next_flop [[$next_scan getInst] getName]
set chain_net [$next_scan getNet]
$next_scan disconnect
touch $chain_net
set previous $chain_net
foreach inst $new_flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
}
$next_scan connect $previous
touch $previous
puts "flag eco: markers on the chain after $chain_after, ahead of $next_flop"

# PLACEMENT AND ROUTING
# Only new cells move. The placement is written before the route for the
# frozen check, and the nets at every changed pin are routed again.
proc place_new {cells} {
    global block out tie_cell
    set fixed {}
    foreach inst [$block getInsts] {
        if {$inst in $cells} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    check_placement
    npc_check
    write_def $out/8_1_flag_placed.def
}

# Two abutted cells with NPC tabs can leave a notch under npc.2, which the
# router does not see, so a pair stops the stage.
proc npc_check {} {
    global block unit out cell_gds
    set file $out/8_1_placement.txt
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
    set pairs [exec python3 flow/npc_check.py --cells-gds $cell_gds --placement $file 2>@ stderr]
    if {$pairs ne ""} {
        error "flag eco: npc.2 notches between [join [split $pairs "\n"] {, }]"
    }
}
proc route_touched {touched} {
    global block out diode_cell antenna_margin
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $out/8_1_congestion.rpt
    detailed_route -output_drc $out/8_1_route_drc.rpt -verbose 1
    check_antennas -report_file $out/8_1_antennas.rpt
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            touch [$iterm getNet]
        }
    }
}
place_new $new_cells
route_touched $touched

# TIMING ON EXTRACTED WIRES
proc extract_and_read {prefix} {
    global rc_rules corners sdc_file
    foreach {rules corner} {max slow nom typical min fast} {
        extract_parasitics -ext_model_file $rc_rules.$rules.calibre
        write_spef ${prefix}_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
extract_and_read $out/8_1_flag_eco

# REPAIR OF THE CHANGED CONES
# The changed pins, the new scan links and the chain flop after the markers
# are held to the flow's ECO margins, and nothing else is touched. The flow
# constraints leave scan_en and test_mode free, so they time the paths of
# both modes. Hold is padded with a delay cell ahead of the pin. The cones
# are short against the period, so a setup miss stops the stage.
set changed_pairs $target_pairs
foreach inst $new_flops {
    lappend changed_pairs [$inst getName] D [$inst getName] RESET_B [$inst getName] SCD
}
lappend changed_pairs $next_flop SCD
set changed_pins [sta_pins $changed_pairs]
foreach corner {slow fast} {
    set slack [pins_slack $changed_pins $corner max]
    if {$slack ne "none" && $slack < $setup_margin} {
        error "flag repair: $corner setup at the changed pins is $slack"
    }
}
set short_pins {}
foreach pin $changed_pins {
    set worst [pins_slack [list $pin] fast min]
    set slow [pins_slack [list $pin] slow min]
    if {$worst eq "none" || ($slow ne "none" && $slow < $worst)} {
        set worst $slow
    }
    if {$worst ne "none" && $worst < $eco_hold_margin} {
        lappend short_pins $pin $worst
    }
}
set hold_cells {}
if {[llength $short_pins]} {
    set others {}
    foreach inst [$block getInsts] {
        if {$inst in $new_cells} continue
        $inst setDoNotTouch 1
        lappend others $inst
    }
    global_route -start_incremental
    set touched {}
    foreach {pin slack} $short_pins {
        set name flag_hold_[llength $hold_cells]
        dict set touched [get_full_name [get_nets -of_objects $pin]] 1
        set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
                      -buffer_name $name -net_name ${name}_net]
        lappend hold_cells $cell
        puts [format "flag repair: %s ahead of %s at %.3f ns" [get_full_name $cell] [get_full_name $pin] $slack]
    }
    foreach inst $others {
        $inst setDoNotTouch 0
    }
    set added [lmap cell $hold_cells {$block findInst [get_full_name $cell]}]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                touch [$iterm getNet]
            }
        }
    }
    place_new $added
    route_touched $touched
    extract_and_read $out/8_1_flag_eco
    lappend new_cells {*}$added
}
puts "flag repair: [llength $hold_cells] hold cells"

# REPORT
report_pins $report "after: changed pins" $changed_pins
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "after: electrical [regexp -all {VIOLATED} $text] violations"
puts $report $text
puts $report "markers: chain after $chain_after, ahead of $next_flop"
puts $report "removed: [llength $removed]"
dict for {master count} $removed_kinds {
    puts $report "removed: $count $master"
}
puts $report "removed names: $removed"
set added_kinds {}
foreach inst $new_cells {
    dict incr added_kinds [[$inst getMaster] getName]
}
puts $report "added: [llength $new_cells]"
dict for {master count} $added_kinds {
    puts $report "added: $count $master"
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "added: %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
write_db $out/8_1_flag_eco.odb

# The changed pins by mode, last, since a mode's constraints stay behind
# when the next file is read.
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    report_pins $report "after: changed pins $mode" $changed_pins
}
close $report
