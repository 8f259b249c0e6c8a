source flow/config.tcl
if {[info exists ::env(FLOORPLAN_DATABASE)]} {
    set database $::env(FLOORPLAN_DATABASE)
} elseif {![info exists database]} {
    set database $build/3_5_place_detail.odb
}
source flow/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc result {name problems {figure ""}} {
    global failures
    if {[llength $problems]} {
        puts "FAIL $name: [join [lrange $problems 0 9] {; }]"
        incr failures
    } else {
        puts "PASS $name $figure"
    }
}

# UTILIZATION
# The scan netlist fills 46% of the core, macros and taps included, within
# two points. Placement repair may add up to ten more. Fill and decap cells
# of a final layout do not count.
set channel [open $build/2_4_utilization.txt]
set start [string trim [read $channel]]
close $channel
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed [expr {$area / $core_area}]
set problems {}
if {abs($start - 0.46) > 0.02} {
    lappend problems "starting utilization [format %.3f $start], not 0.46 +- 0.02"
}
if {$placed > 0.56} {
    lappend problems "placed utilization [format %.3f $placed] over 0.56"
}
result "utilization" $problems "start [format %.3f $start], placed [format %.3f $placed]"

# MACROS
# Top predictors R0 and flush with the north edge, flag planes R0 west and
# FIFO MX east on the band, each macro flush with the core edge or 14 um or
# more from it, and 60 um or more between macros of one row.
set problems {}
set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    switch $master \
        $top_store {
            set orient R0
            if {[$box yMax] != [$core yMax]} {
                lappend problems "$name is not flush with the north edge"
            }
        } \
        $flag_store {
            set orient R0
        } \
        $fifo_store {
            set orient MX
        } \
        default {
            lappend problems "$name is an unknown macro $master"
            continue
        }
    if {[$inst getOrient] ne $orient} {
        lappend problems "$name is [$inst getOrient], not $orient"
    }
    if {$master ne $top_store && abs([microns [expr {[$box yMin] - [$core yMin]}]] - $band_height) > 0.01} {
        lappend problems "$name does not stand on the band"
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap != 0 && [microns $gap] < 14.0} {
            lappend problems "$name stands [microns $gap] um from the core edge"
        }
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}
set flag_max 0
set fifo_min [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
        $flag_store { set flag_max [expr {max($flag_max, [$box xMax])}] } \
        $fifo_store { set fifo_min [expr {min($fifo_min, [$box xMin])}] }
}
if {$flag_max >= $fifo_min} {
    lappend problems "flag planes are not west of the FIFO"
}
dict for {bottom boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set gap [microns [expr {[lindex $right 0] - [lindex $left 1]}]]
        if {$gap < 60.0} {
            lappend problems "[lindex $left 2] and [lindex $right 2] are [format %.2f $gap] um apart"
        }
    }
}
result "macro places" $problems

# MACROS OF THE REFERENCE
# A release that is a drop-in for an earlier one keeps every macro's place
# and orientation from the earlier final DEF, where one is given.
if {[info exists ::env(FLOORPLAN_REFERENCE)]} {
    set channel [open $::env(FLOORPLAN_REFERENCE)]
    set reference {}
    set def_units 0
    foreach line [split [read $channel] "\n"] {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        if {[regexp {^\s*- (\S+) (sky130_sram_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
            dict set reference $name [list $master $x $y $orient]
        }
    }
    close $channel
    if {$def_units == 0} {
        error "no DEF units in $::env(FLOORPLAN_REFERENCE)"
    }
    set problems {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr count
        set name [$inst getName]
        if {![dict exists $reference $name]} {
            lappend problems "$name is not in $::env(FLOORPLAN_REFERENCE)"
            continue
        }
        lassign [dict get $reference $name] master x y orient
        set scale [expr {double($dbu) / $def_units}]
        lassign [$inst getLocation] here_x here_y
        set def_orient [dict get {R0 N R180 S MX FS MY FN R90 W R270 E MXR90 FW MYR90 FE} [$inst getOrient]]
        if {[[$inst getMaster] getName] ne $master || $here_x != round($x * $scale) || $here_y != round($y * $scale) || $def_orient ne $orient} {
            lappend problems "$name is [[$inst getMaster] getName] at [microns $here_x] [microns $here_y] $def_orient, the reference has $master at [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] $orient"
        }
    }
    if {$count != [dict size $reference]} {
        lappend problems "$count macros here, [dict size $reference] in the reference"
    }
    result "macros of the reference" $problems "([dict size $reference] macros)"
}

# KEEP-OUTS
# Every narrow channel of a macro row has a soft blockage, and no cell stands
# within the halo of a macro.
set problems {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
dict for {bottom boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set covered 0
        foreach box $soft {
            if {[lindex $box 0] <= [lindex $left 1] && [lindex $box 1] >= [lindex $right 0] && [lindex $box 2] <= $bottom} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend problems "no soft blockage between [lindex $left 2] and [lindex $right 2]"
        }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        lassign $macro x1 y1 x2 y2 name
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend problems "[$inst getName] stands in the halo of $name"
        }
    }
}
result "keep-outs" $problems "[llength $soft] soft blockages"

# PINS
# South: bs_*, cmd_*, res_*, coef_* from the west, each bus in bit order.
# North: APB, clocks, resets, scan and test.
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}
proc bit_of {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
        return $bit
    }
    return -1
}
set problems {}
set signal_pins 0
foreach side {south north} groups [list $south_pins $north_pins] {
    set edge_y [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
    set last_x -1
    foreach group $groups {
        foreach base [lindex $group 1] {
            set names {}
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {$name eq $base || [string match "$base\\\[*" $name]} {
                    lappend names [list [bit_of $name] $name]
                }
            }
            foreach item [lsort -integer -index 0 $names] {
                set name [lindex $item 1]
                lassign [pin_place $name] x y layer
                incr signal_pins
                if {abs($y - $edge_y) > $dbu} {
                    lappend problems "$name is not on the $side edge"
                }
                if {$x <= $last_x} {
                    lappend problems "$name is out of order on the $side edge"
                }
                if {[$layer getName] ne $pin_layer} {
                    lappend problems "$name is on [$layer getName]"
                }
                set last_x $x
            }
        }
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$ports != $signal_pins} {
    lappend problems "$signal_pins of $ports ports are in the pin plan"
}
result "pins" $problems "$signal_pins pins"

# SCAN CHAINS
# Eight chains from scan_in to scan_out through every scan flop once, chain 0
# on pclk and the rest on clk, none ending on a first synchronizer stage,
# and each first stage followed by its second.
set problems {}
set apb {}
foreach cell [all_registers -rise_clock pclk -edge_triggered] {
    dict set apb [[sta::sta_to_db_inst $cell] getName] 1
}

# Repair may move a link onto an equal net behind buffers or inverter
# pairs, so a link is followed through them.
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[buffered_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set flops {}
    set ended 0
    while {!$ended} {
        set next {}
        foreach load [buffered_loads $net] {
            if {$load eq $out} {
                set ended 1
            } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {$ended || [llength $next] == 0} break
        if {[llength $next] > 1} {
            lappend problems "chain $chain forks after [lindex $flops end]"
            break
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
            lappend problems "$name is stitched twice"
            break
        }
        dict set seen $name $chain
        lappend flops $name
        if {($chain == 0) != [dict exists $apb $name]} {
            lappend problems "$name on chain $chain is in the wrong clock domain"
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match $sync_first_stage [lindex $flops end]]} {
        lappend problems "chain $chain ends on the first stage [lindex $flops end]"
    }
    foreach name $flops following [lrange $flops 1 end] {
        if {[string match $sync_first_stage $name]} {
            set q [[[$block findInst $name] findITerm Q] getNet]
            set readers {}
            foreach iterm [$q getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend readers [[$iterm getInst] getName]
                }
            }
            if {[lsort -unique $readers] ne [list $following]} {
                lappend problems "first stage $name feeds more than its second stage"
            }
        }
    }
    lappend lengths [llength $flops]
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
        if {![dict exists $seen [$inst getName]]} {
            lappend problems "[$inst getName] is on no chain"
        }
    }
}
set scan_en [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_en getITerms]]
if {$direct > 32} {
    lappend problems "scan_en drives $direct pins with no buffer tree"
}
result "scan chains" $problems "lengths [join $lengths /] of $flops flops, scan_en drives $direct pins"

# ROUTING LAYERS
# Signals on met1 to met5, pins on met2, straps on met4 and met5 only.
set problems {}
if {$signal_layers ne "met1-met5"} {
    lappend problems "signal layers are $signal_layers"
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || max([$box dx], [$box dy]) < 10 * $dbu} continue
            set layer [[$box getTechLayer] getName]
            set wide [expr {[$box dx] > [$box dy]}]
            if {$layer eq "met4" && $wide} {
                lappend problems "a $name strap on met4 runs across"
            }
            if {$layer eq "met5" && !$wide} {
                lappend problems "a $name strap on met5 runs upright"
            }
            if {$layer ni {met1 met4 met5}} {
                lappend problems "$name has a wire on $layer"
            }
        }
    }
}
result "routing layers" $problems

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
