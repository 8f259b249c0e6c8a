set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# BUILDER'S TREE
# Buffers and inverters are taken out from the pin down to the registers.
# Every clock gate and register keeps its place and is sorted by the gates
# above it.
proc pclk_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "pclk tree: [$inst getName] has no output"
}

proc pclk_walk {net gate} {
    global pclk_old_cells pclk_gate_parent pclk_gate_pins pclk_registers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkp* $master]} {
            dict set pclk_gate_parent [$inst getName] $gate
            dict set pclk_gate_pins [$inst getName] $iterm
            pclk_walk [[pclk_output $inst] getNet] [$inst getName]
        } elseif {[regexp {__(s?e?df|dlx|dlr)} $master]} {
            dict lappend pclk_registers $gate $iterm
        } elseif {[regexp {__(clk)?(buf|inv|bufbuf|invlp|bufinv)_[0-9]+$} $master]} {
            lappend pclk_old_cells $inst
            pclk_walk [[pclk_output $inst] getNet] $gate
        } else {
            error "pclk tree: unexpected load [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set pclk_net [$block findNet pclk]
set pclk_old_cells {}
set pclk_gate_parent {}
set pclk_gate_pins {}
set pclk_registers {}
pclk_walk $pclk_net pin
puts "pclk tree: [llength $pclk_old_cells] builder cells, [dict size $pclk_gate_parent] gates"

set old_nets {}
foreach inst $pclk_old_cells {
    lappend old_nets [[pclk_output $inst] getNet]
    odb::dbInst_destroy $inst
}

# GROUPS
# A gate on the pin that feeds further gates is the unit gate, and is driven
# by the root. The other gates on the pin take read data and hang on one late
# buffer. Behind the unit gate, the gates of the commit holding registers get
# a buffer of their own, so that those registers come one stage later. Their
# paths from the APB inputs are long, while the registers behind the other
# gates take pwdata through one cell and decide input hold.
set unit_gates {}
set late_gates {}
set holding_gates {}
set near_gates {}
dict for {gate parent} $pclk_gate_parent {
    if {$parent eq "pin"} {
        if {$gate in [dict values $pclk_gate_parent]} {
            lappend unit_gates $gate
        } else {
            lappend late_gates $gate
        }
    } elseif {[dict get $pclk_gate_parent $parent] eq "pin"} {
        set holding 0
        set count 0
        if {[dict exists $pclk_registers $gate]} {
            foreach iterm [dict get $pclk_registers $gate] {
                set name [string map {\\ {}} [[$iterm getInst] getName]]
                foreach pattern $pclk_holding_registers {
                    if {[string match $pattern $name]} {
                        incr holding
                        break
                    }
                }
                incr count
            }
        }
        if {$count > 0 && $holding == $count} {
            dict lappend holding_gates $parent $gate
        } elseif {$holding > 0} {
            error "pclk tree: $gate drives $holding holding registers of $count"
        } else {
            dict lappend near_gates $parent $gate
        }
    } else {
        error "pclk tree: $gate sits behind two gates"
    }
}

# NEW TREE
# Cells are put at the centre of what they drive and legalized afterwards.
proc pclk_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc pclk_cell {name master place source} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [$inst getBBox]
    lassign $place x y
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $source
    return $net
}

proc pclk_move {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Leaves take at most pclk_leaf_sinks registers each, split west to east.
proc pclk_leaves {group iterms source} {
    global pclk_leaf_cell pclk_leaf_sinks
    set pins [lsort -integer -index 0 [lmap iterm $iterms {
        list [lindex [pclk_centre [list $iterm]] 0] $iterm
    }]]
    set count [llength $pins]
    set leaves [expr {($count + $pclk_leaf_sinks - 1) / $pclk_leaf_sinks}]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set first [expr {$leaf * $count / $leaves}]
        set last [expr {($leaf + 1) * $count / $leaves - 1}]
        set sinks [lmap item [lrange $pins $first $last] {lindex $item 1}]
        set net [pclk_cell pclk_tree_leaf_${group}_$leaf $pclk_leaf_cell [pclk_centre $sinks] $source]
        pclk_move $sinks $net
    }
}

proc pclk_gate_net {gate} {
    global block
    [pclk_output [$block findInst $gate]] getNet
}

proc pclk_gate_iterms {gates} {
    global pclk_gate_pins
    lmap gate $gates {dict get $pclk_gate_pins $gate}
}

# Root next to the pin
set pin_box [[$block findBTerm pclk] getBBox]
set core [$block getCoreArea]
set root_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                    [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]]
set root_net [pclk_cell pclk_tree_root $pclk_root_cell $root_place $pclk_net]

# Free registers behind their delay cells
if {[dict exists $pclk_registers pin]} {
    set free [dict get $pclk_registers pin]
    set place [pclk_centre $free]
    set source $root_net
    set index 0
    foreach master $pclk_free_delay_cells {
        set source [pclk_cell pclk_tree_free_delay_$index $master $place $source]
        incr index
    }
    pclk_leaves free $free $source
}

# Unit gates and the gates behind them
set group 0
foreach gate $unit_gates {
    pclk_move [pclk_gate_iterms [list $gate]] $root_net
    set gate_net [pclk_gate_net $gate]
    if {[dict exists $holding_gates $gate]} {
        set gates [dict get $holding_gates $gate]
        set net [pclk_cell pclk_tree_holding_$group $pclk_holding_cell [pclk_centre [pclk_gate_iterms $gates]] $gate_net]
        pclk_move [pclk_gate_iterms $gates] $net
    }
    if {[dict exists $near_gates $gate]} {
        pclk_move [pclk_gate_iterms [dict get $near_gates $gate]] $gate_net
    }
    incr group
}

# Read data gates
if {[llength $late_gates]} {
    set net [pclk_cell pclk_tree_late $pclk_late_cell [pclk_centre [pclk_gate_iterms $late_gates]] $root_net]
    pclk_move [pclk_gate_iterms $late_gates] $net
}

# Leaves behind every gate
dict for {gate iterms} $pclk_registers {
    if {$gate eq "pin"} continue
    regsub -all {[^A-Za-z0-9]+} $gate _ label
    pclk_leaves [string trim $label _] $iterms [pclk_gate_net $gate]
}

# Every sink has left the builder's nets.
foreach net $old_nets {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "pclk tree: [$net getName] still has pins"
    }
    odb::dbNet_destroy $net
}
global_connect
detailed_placement

# INSERTION TARGET
# As for clk, delay cells go in one at a time between the pclk pin and the
# root, each the kind that brings both means nearest to the aim. Every
# register sees the same shift, so the shift is read at the root's output.
estimate_parasitics -placement
set pclk_root [$block findInst pclk_tree_root]

proc pclk_root_arrival {corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 pclk_tree_root/X}
    if {[regexp {\(pclk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "pclk tree: no pclk arrival at the root in $corner"
}

proc pclk_target_error {means} {
    global pclk_arrival_aim pclk_arrival_window
    set error 0.0
    foreach corner {slow fast} {
        set miss [expr {[dict get $means $corner] - [dict get $pclk_arrival_aim $corner]}]
        set error [expr {$error + pow($miss / [dict get $pclk_arrival_window $corner], 2)}]
    }
    return $error
}

proc pclk_add_delay {master index} {
    global block pclk_root
    set input [$pclk_root findITerm A]
    set source [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] pclk_tree_delay_$index]
    $cell setLocation {*}[$pclk_root getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block pclk_tree_delay_${index}_clk]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $source
    return [list $cell $net $source]
}

proc pclk_remove_delay {added} {
    global pclk_root
    lassign $added cell net source
    set input [$pclk_root findITerm A]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

set pclk_base {}
set pclk_root_base {}
foreach corner {slow fast} {
    dict set pclk_base $corner [mean_clock_arrival pclk $corner]
    dict set pclk_root_base $corner [pclk_root_arrival $corner]
}
set pclk_means $pclk_base
set pclk_best [pclk_target_error $pclk_means]
set pclk_delays {}
for {set index 0} {$index < $pclk_delay_limit} {incr index} {
    set choice ""
    foreach master $pclk_delay_cells {
        set added [pclk_add_delay $master $index]
        estimate_parasitics -placement
        set trial {}
        foreach corner {slow fast} {
            dict set trial $corner [expr {[dict get $pclk_base $corner] + [pclk_root_arrival $corner] - [dict get $pclk_root_base $corner]}]
        }
        set error [pclk_target_error $trial]
        puts [format "pclk tree: %s as delay cell %d gives ss %.3f ff %.3f, error %.2f" $master $index \
                  [dict get $trial slow] [dict get $trial fast] $error]
        if {$error < $pclk_best} {
            set pclk_best $error
            set choice $master
            set choice_means $trial
        }
        pclk_remove_delay $added
    }
    if {$choice eq ""} break
    pclk_add_delay $choice $index
    lappend pclk_delays $choice
    set pclk_means $choice_means
}
global_connect
detailed_placement
estimate_parasitics -placement

# REPORT
# Mean arrival, and arrival and clock pin slew of every register group
set report [open $build/4_1_pclk_tree.rpt w]
puts $report "removed: [llength $pclk_old_cells] builder cells"
foreach inst [$block getInsts] {
    if {![string match pclk_tree_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $report [format "added: %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
puts $report "delay cells behind the pclk pin: [llength $pclk_delays] ($pclk_delays)"
foreach corner {slow fast} {
    puts $report [format "%s: mean pclk arrival %.3f ns before, %.3f after, aim %.3f" $corner \
        [dict get $pclk_base $corner] [mean_clock_arrival pclk $corner] [dict get $pclk_arrival_aim $corner]]
}
foreach corner {slow fast} {
    dict for {gate iterms} $pclk_registers {
        set arrivals {}
        set slews {}
        foreach iterm $iterms {
            set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
            if {[regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend arrivals [expr {($early + $late) / 2}]
            }
            with_output_to_variable text {report_slews -corner $corner -digits 4 [get_pins $pin]}
            if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
                lappend slews [expr {max($rise, $fall)}]
            }
        }
        if {![llength $arrivals] || ![llength $slews]} {
            error "pclk tree: no arrival or slew behind $gate in $corner"
        }
        puts $report [format "%s: %-20s %3d registers arrival %.3f to %.3f, slew %.3f" $corner \
            [expr {$gate eq "pin" ? "free" : $gate}] [llength $iterms] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
    }
}
close $report
