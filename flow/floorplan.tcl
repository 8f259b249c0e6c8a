source flow/config.tcl
set netlist $build/1_synth.v
source flow/open.tcl

# OUTLINE
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {[$site_object getWidth] / 1000.0}]
set row_height [expr {[$site_object getHeight] / 1000.0}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal $signal_layers

# MACROS
# Each store is found by its master. Its instances go west to east in name
# order, so u_sram0 holds the low word.
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != 3} {
        error "expected 3 instances of $master, found [llength $names]"
    }
    return [lsort -dictionary $names]
}

# Top predictors flush with the north edge, port 0 facing the channel below.
set height [expr {[[[ord::get_db] findMaster $top_store] getHeight] / 1000.0}]
set top_y [expr {$margin_y + $core_height - $height}]
foreach name [instances_of $top_store] x $top_x {
    place_macro -macro_name $name -location [list [expr {$margin_x + $x}] $top_y] -orientation R0 -exact
}

# Flag planes above the bitplane decoder, port 0 facing the band.
foreach name [instances_of $flag_store] x $flag_x {
    place_macro -macro_name $name -location [list [expr {$margin_x + $x}] [expr {$margin_y + $band_height}]] -orientation R0 -exact
}

# Coefficient FIFO mirrored, so the read port faces the band and the write
# port the channel above.
foreach name [instances_of $fifo_store] x $fifo_x {
    place_macro -macro_name $name -location [list [expr {$margin_x + $x}] [expr {$margin_y + $band_height}]] -orientation MX -exact
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# CHANNEL BLOCKAGES
# Narrow channels between macros of one row, and between a row's end and the
# core edge, carry only the macros' own pins. A soft blockage keeps logic out
# of them and still lets repair put buffers there.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set widest_channel 200000
dict for {bottom boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    set edges [list [list [$core xMin] [$core xMin] 0]]
    lappend edges {*}$boxes [list [$core xMax] [$core xMax] 0]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set x1 [lindex $left 1]
        set x2 [lindex $right 0]
        if {$x2 <= $x1 || $x2 - $x1 > $widest_channel} continue
        set top [expr {max([lindex $left 2], [lindex $right 2])}]
        set blockage [odb::dbBlockage_create $block $x1 $bottom $x2 $top]
        $blockage setSoft
    }
}

# PINS
# Each interface keeps its bus in bit order, and the interfaces stand in the
# order of the data flow under the logic that they serve.
proc ports_in_order {bases} {
    set ordered {}
    foreach base $bases {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^$base\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            error "no port matches $base"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$grid getGridX] track_first track_second
set track_offset [expr {$track_first / 1000.0}]
set track_pitch [expr {($track_second - $track_first) / 1000.0}]
proc on_track {x} {
    global track_offset track_pitch
    expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

foreach group $south_pins {
    lassign $group x bases
    set x [on_track $x]
    foreach name [ports_in_order $bases] {
        place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
        set x [expr {$x + $pin_pitch}]
    }
}
foreach group $north_pins {
    lassign $group x bases
    set x [on_track $x]
    foreach name [ports_in_order $bases] {
        place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length]
        set x [expr {$x + $pin_pitch}]
    }
}

write_db $build/2_1_floorplan.odb
