source flow/config.tcl
set database $build/3_1_place_initial.odb
source flow/open.tcl

set block [ord::get_db_block]

# DOMAINS
# Chain 0 takes the pclk flops and chains 1 to 7 the clk flops, so no chain
# crosses a domain and none needs a lockup latch.
proc scan_flops {clock} {
    set names {}
    foreach cell [all_registers -rise_clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set apb_flops  [scan_flops pclk]
set core_flops [scan_flops clk]

set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flop_count
    }
}
if {[llength $apb_flops] + [llength $core_flops] != $flop_count} {
    error "scan: [llength $apb_flops] pclk and [llength $core_flops] clk flops, but $flop_count scan flops"
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its second stage, which it
# already feeds, so it gains no other reader and never ends a chain.
proc second_stage {inst} {
    set q [[$inst findITerm Q] getNet]
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            return [[$iterm getInst] getName]
        }
    }
    error "scan: no second stage after [$inst getName]"
}
set followers {}
foreach inst [$block getInsts] {
    if {[string match $sync_first_stage [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        dict set followers [$inst getName] [second_stage $inst]
    }
}

# ORDER
# Units of one flop, or of a first stage with its second, are cut into strips
# by x with equal counts. A chain runs down the west half of its strip and
# back up the east half, in bands that alternate direction.
proc location {name} {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc snake {units band downward} {
    set keyed {}
    foreach unit $units {
        lassign [location [lindex $unit 0]] x y
        set band_index [expr {int(($downward ? -$y : $y) / $band)}]
        set along [expr {$band_index % 2 ? -$x : $x}]
        lappend keyed [list $band_index $along $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc chain_order {units band} {
    set xs [lmap unit $units { lindex [location [lindex $unit 0]] 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set west {}
    set east {}
    foreach unit $units x $xs {
        if {$x < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    concat [snake $west $band 1] [snake $east $band 0]
}

proc units_of {flops followers} {
    set seconds [dict values $followers]
    set units {}
    foreach name $flops {
        if {$name in $seconds} continue
        if {[dict exists $followers $name]} {
            lappend units [list $name [dict get $followers $name]]
        } else {
            lappend units [list $name]
        }
    }
    return $units
}

set chains [list [chain_order [units_of $apb_flops $followers] $scan_band]]
set core_units [lsort -real -index 0 [lmap unit [units_of $core_flops $followers] {
    list [lindex [location [lindex $unit 0]] 0] $unit
}]]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {double([llength $core_units]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    set strip [lmap item [lrange $core_units $first $last] { lindex $item 1 }]
    lappend chains [chain_order $strip $scan_band]
}

# CHAIN ENDS
# In the functional mode scan_out follows the last flop of its chain, so each
# chain ends on a flop that the reset clears and the port is known after
# reset. The nearest such flop to the end of the chain moves there.
proc has_reset {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne $::tie_cell} {
            return 1
        }
    }
    return 0
}

proc end_on_reset {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set unit [lindex $order $index]
        if {[llength $unit] == 1 && [has_reset [lindex $unit 0]]} {
            return [concat [lreplace $order $index $index] [list $unit]]
        }
    }
    return {}
}

# A strip with no such flop takes the nearest one of another core strip
# that keeps one of its own, other than the end of that chain.
proc reset_units {order} {
    lmap unit $order {
        if {[llength $unit] == 1 && [has_reset [lindex $unit 0]]} { set unit } else continue
    }
}

proc borrow_reset {chains index} {
    lassign [location [lindex [lindex $chains $index end] 0]] x y
    set best {}
    set best_distance {}
    for {set other 1} {$other < [llength $chains]} {incr other} {
        if {$other == $index} continue
        set candidates [reset_units [lindex $chains $other]]
        if {[llength $candidates] < 2} continue
        foreach unit $candidates {
            if {$unit eq [lindex $chains $other end]} continue
            lassign [location [lindex $unit 0]] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best [list $other $unit]
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "scan: no flop with a reset to end chain $index"
    }
    lassign $best other unit
    set from [lindex $chains $other]
    set from [lreplace $from [lsearch -exact $from $unit] [lsearch -exact $from $unit]]
    lset chains $other $from
    lset chains $index [concat [lindex $chains $index] [list $unit]]
    puts "scan: chain $index ends on [lindex $unit 0] of chain $other, $best_distance um away"
    return $chains
}

for {set index 0} {$index < [llength $chains]} {incr index} {
    set ended [end_on_reset [lindex $chains $index]]
    if {$ended eq {}} {
        if {$index == 0} {
            error "scan: no flop with a reset to end chain 0"
        }
        set chains [borrow_reset $chains $index]
    } else {
        lset chains $index $ended
    }
}

# STITCH
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set flops [concat {*}[lindex $chains $chain]]
    foreach name $flops {
        set inst [$block findInst $name]
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$chain $name"
    }

    # scan_out was tied low in the RTL. Its tie cell goes, and a buffer of
    # its own drives the port from the last Q, which may drive an output too.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $tied
    $bterm connect $tied
    puts "scan: chain $chain has [llength $flops] flops"
}
close $report

global_connect
write_db $build/3_2_scan_stitch.odb
