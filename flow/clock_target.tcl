# INSERTION TARGET
# The SoC balances its tree to the block's mean clk arrival, so the tree is
# built to a target. Delay cells go in right behind the clk pin one at a
# time, each the kind that brings the slow and fast means nearest to the
# aim, until none brings them nearer. Every load of the pin moves behind
# them, the root buffer of the tree and the spare clock gate's branch alike,
# and the shift is read at the root buffer's output.
proc clock_root {} {
    global block first_buffer reference
    set roots {}
    foreach iterm [[$block findNet clk] getITerms] {
        if {[$iterm isInputSignal] && ![string match *clk_spare* [[$iterm getInst] getName]]} {
            lappend roots $iterm
        }
    }
    if {[llength $roots] != 1} {
        error "insertion target: the clk pin drives [llength $roots] tree roots, not one buffer"
    }
    set first_buffer [[lindex $roots 0] getInst]
    foreach iterm [$first_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set reference [$first_buffer getName]/[[$iterm getMTerm] getName]
        }
    }
}

proc reference_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    # Behind an inverter the rising clock edge falls at the pin.
    if {[regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                return [expr {($early + $late) / 2}]
            }
        }
    }
    error "insertion target: no clk arrival at $pin in $corner"
}

proc target_error {base shift aim window} {
    set error 0.0
    foreach corner {slow fast} {
        set miss [expr {[dict get $base $corner] + [dict get $shift $corner] - [dict get $aim $corner]}]
        set error [expr {$error + pow($miss / [dict get $window $corner], 2)}]
    }
    return $error
}

# The spare clock gate is dont_touch, and keeps that mark after the move.
proc move_clock_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Each new cell goes in next to the root buffer, between the pin and every
# load that the pin had.
proc add_delay_cell {master name} {
    global block first_buffer
    set source [$block findNet clk]
    set loads {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation {*}[$first_buffer getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        move_clock_pin $iterm $net
    }
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $source
    return [list $cell $net $source $loads]
}

proc remove_delay_cell {added} {
    lassign $added cell net source loads
    foreach iterm $loads {
        move_clock_pin $iterm $source
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

# Tries every chain of up to LIMIT cells of the given kinds, the last of them
# next to the loads, and keeps the one whose means come nearest the aim.
# ESTIMATE is run before each reading. Returns the kinds, pin side first, and
# the mean arrivals before.
proc meet_clock_target {aim window masters limit prefix estimate} {
    global reference
    clock_root
    set base {}
    set reference_base {}
    foreach corner {slow fast} {
        dict set base $corner [mean_clock_arrival clk $corner]
        dict set reference_base $corner [reference_arrival $reference $corner]
    }
    set best [target_error $base {slow 0.0 fast 0.0} $aim $window]
    set chosen {}
    set chains [list {}]
    for {set count 1} {$count <= $limit} {incr count} {
        set longer {}
        foreach chain $chains {
            foreach master $masters {
                lappend longer [linsert $chain 0 $master]
            }
        }
        set chains $longer
        foreach chain $chains {
            set added {}
            set index 0
            foreach master [lreverse $chain] {
                lappend added [add_delay_cell $master $prefix$index]
                incr index
            }
            eval $estimate
            set trial {}
            foreach corner {slow fast} {
                dict set trial $corner [expr {[reference_arrival $reference $corner] - [dict get $reference_base $corner]}]
            }
            set error [target_error $base $trial $aim $window]
            puts [format "insertion target: %s shifts ss %.3f ff %.3f, error %.2f" $chain \
                      [dict get $trial slow] [dict get $trial fast] $error]
            if {$error < $best} {
                set best $error
                set chosen $chain
            }
            foreach item [lreverse $added] {
                remove_delay_cell $item
            }
        }
    }
    set index 0
    foreach master [lreverse $chosen] {
        add_delay_cell $master $prefix$index
        incr index
    }
    eval $estimate
    list $chosen $base
}
