# SPARE FLOP ON THE CLK TREE
# One spare flop beside the control unit leaves the spare clock tree for the
# nearest free-running leaf of the clk tree. The spare clock gate stays shut
# in the functional mode, since opening it would clock the whole spare tree.
# The flop keeps D and RESET_B on its tie cell and Q on the next scan input,
# so the change is function-neutral.
set unit u_ctl
set logic_masters {__(fill|decap|tapvpwrvgnd|diode|conb)_}
set repeater {__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
set inverter {__(clk)?(inv|invlp|bufinv)_\d+$}
set clock_gate {__s?dlclkp_\d+$}
set dbu [$block getDbUnitsPerMicron]

# A fix may name its leaf, which must then be a free-running clk leaf.
set named_leaf [expr {[info exists ::env(TRIAL_LEAF)] ? $::env(TRIAL_LEAF) : ""}]

# Nets below a root through buffers, inverters and delay cells, each with
# the count of inverters above it, mod 2.
proc tree_nets {root} {
    set parity [dict create $root 0]
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp $::repeater $master]} continue
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $parity $next]} continue
                dict set parity $next [expr {([dict get $parity $net] + [regexp $::inverter $master]) % 2}]
                lappend nets $next
            }
        }
    }
    return $parity
}

# Input pins that a net reaches through buffers, inverters and delay cells.
proc end_pins {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $::repeater [[$inst getMaster] getName]]} {
            lappend found $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[end_pins [$output getNet]]
            }
        }
    }
    return $found
}

# The plan is read without marking every flop as touched, as net_of would.
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc manhattan {x1 y1 x2 y2} {
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}
}

# The driver chain of a net back to a port through buffers, inverters and
# delay cells, passing each clock gate at its CLK pin: the port, the gates
# passed and the inverters mod 2. The port is empty where the chain stops at
# another cell.
proc clock_trace {net} {
    set gates {}
    set parity 0
    for {set step 0} {$step < 200} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gates $parity]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[regexp $::repeater $master]} {
            set parity [expr {($parity + [regexp $::inverter $master]) % 2}]
            set input [$driver findITerm A]
        } elseif {[regexp $::clock_gate $master]} {
            lappend gates [$driver getName]
            set input [$driver findITerm CLK]
        } else {
            break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" $gates $parity]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

proc nearest {leaves x0 y0} {
    set best Inf
    set found {}
    foreach leaf $leaves {
        foreach {x y} [lindex $leaf 1] {
            set distance [manhattan $x $y $x0 $y0]
            if {$distance < $best} {
                set best $distance
                set found $leaf
            }
        }
    }
    return [list $found $best]
}

# SPARE TREE
# Every net from the spare gate's output through its buffers and inverters.
set spare_gate [$block findInst clk_spare_gate]
if {$spare_gate eq "NULL"} {
    error "metal: no clk_spare_gate"
}
set spare_nets {}
foreach net [dict keys [tree_nets [[$spare_gate findITerm GCLK] getNet]]] {
    dict set spare_nets [$net getName] 1
}

# CLK LEAVES
# A leaf drives register clock pins and no further buffer or inverter. It is
# free-running when its driver chain reaches the clk port through buffers,
# inverters and delay cells alone with the phase of clk, and gated when the
# chain passes a clock gate of the functional tree on its way to clk.
set clock_nets {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict set clock_nets [[$clock getNet] getName] [$clock getNet]
}
set free_leaves {}
set gated_leaves {}
set reasons {}
dict for {name net} $clock_nets {
    set branches 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp $repeater [[[$iterm getInst] getMaster] getName]]} {
            incr branches
        }
    }
    lassign [clock_trace $net] port gates parity
    if {$branches > 0 || [llength [$net getBTerms]] > 0} {
        dict set reasons $name "is no leaf: it drives further buffers or inverters, or is a port net"
        continue
    }
    if {$port ne "clk"} {
        dict set reasons $name "is no leaf of the clk tree: its driver chain reaches [expr {$port eq "" ? "no port" : $port}]"
        continue
    }
    if {$parity != 0} {
        dict set reasons $name "has the phase of clk inverted"
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lappend points {*}[pin_point $iterm]
    }
    if {[llength $gates] == 0} {
        lappend free_leaves [list $net $points]
    } elseif {[lsearch -exact $gates clk_spare_gate] < 0} {
        lappend gated_leaves [list $net $points [lindex $gates 0]]
        dict set reasons $name "is behind the clock gate [lindex $gates 0], not on the free-running clk tree"
    } else {
        dict set reasons $name "is behind clk_spare_gate, on the spare tree"
    }
}
if {[llength $free_leaves] == 0} {
    error "metal: no leaf of the free-running clk tree"
}
puts "metal: [llength $free_leaves] free-running clk leaves, [llength $gated_leaves] behind clock gates"

# UNIT CENTROID
# Placed logic cells of the unit, by their origins, as the spare capacity
# tables measure.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]] || [regexp $logic_masters [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {$count == 0} {
    error "metal: no cell of $unit"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# COMPLETE SPARE FLOPS
# A clk flop of the plan that is still as the spare stage left it: D and
# RESET_B on its cluster's tie, CLK on the spare tree, and Q on exactly one
# scan input, behind the buffers and hold delays of the flow where it has
# any. The nearest to the unit's centroid is taken, by name on a tie.
set plan [open $::env(TRIAL_SPARES)]
set candidates {}
while {[gets $plan line] >= 0} {
    lassign $line cluster kind - - name
    if {$kind eq "apb" || ![regexp {^spare_\d+_flop_\d+$} $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: $name of the plan is not in the layout"
    }
    set q_loads [end_pins [[$inst findITerm Q] getNet]]
    if {[pin_net $inst D] ne "spare_${cluster}_tie_lo" || [pin_net $inst RESET_B] ne "spare_${cluster}_tie_hi"
        || ![dict exists $spare_nets [pin_net $inst CLK]] || [llength $q_loads] != 1
        || [[[lindex $q_loads 0] getMTerm] getName] ne "SCD"} {
        puts "metal: $name is not a complete spare flop"
        continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [manhattan $x $y $centre_x $centre_y] $name $cluster]
}
close $plan
if {[llength $candidates] == 0} {
    error "metal: no complete clk spare flop in the plan"
}
lassign [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0] flop_distance flop cluster

# NEAREST LEAF
# From the flop's CLK pin to the nearest pin on the leaf, its driver
# included, Manhattan, as the spare report measures. The nearest gated leaf
# is recorded beside it.
lassign [pin_point [[$block findInst $flop] findITerm CLK]] flop_x flop_y
lassign [nearest $free_leaves $flop_x $flop_y] leaf best
set nearest [lindex $leaf 0]
lassign [nearest $gated_leaves $flop_x $flop_y] gated gated_distance
if {$named_leaf ne ""} {
    set nearest [$block findNet $named_leaf]
    if {$nearest eq "NULL"} {
        error "metal: no net $named_leaf"
    }
    if {[dict exists $reasons $named_leaf]} {
        error "metal: $named_leaf [dict get $reasons $named_leaf]"
    }
    set leaf [lsearch -inline -index 0 $free_leaves $nearest]
    if {$leaf eq ""} {
        error "metal: $named_leaf clocks no register"
    }
    lassign [nearest [list $leaf] $flop_x $flop_y] - best
}
set spare_net [net_of $flop CLK]
set driver ""
foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
    }
}

# EDIT
rewire $flop CLK [$nearest getName]

set channel [open $out/spare_flop.txt w]
puts $channel "flop $flop"
puts $channel "cluster $cluster"
puts $channel [format "unit %s %.2f %.2f %.1f" $unit [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $flop_distance]
puts $channel "spare_net $spare_net"
puts $channel [format "leaf %s %s %.1f" [$nearest getName] $driver $best]
if {$gated ne ""} {
    puts $channel [format "gated %s %s %.1f" [[lindex $gated 0] getName] [lindex $gated 2] $gated_distance]
}
close $channel
puts [format "metal: %s of cluster %d, %.1f um from the %s centroid, leaves %s for %s (driver %s), %.1f um away" \
    $flop $cluster $flop_distance $unit $spare_net [$nearest getName] $driver $best]
if {$gated ne ""} {
    puts [format "metal: nearest gated leaf %s, behind %s, %.1f um away" \
        [[lindex $gated 0] getName] [lindex $gated 2] $gated_distance]
}
