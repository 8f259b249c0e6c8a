# SPARE FLOP ON THE CLK TREE
# One spare flop beside the control unit leaves the spare clock tree for the
# nearest leaf of the free-running clk tree. The spare clock gate stays shut
# in the functional mode, since opening it would clock the whole spare tree.
# The flop keeps D and RESET_B on its tie cell and Q on the next scan input,
# so the change is function-neutral.
set unit u_ctl
set logic_masters {__(fill|decap|tapvpwrvgnd|diode|conb)_}
set repeater {__(clk)?(buf|inv|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
set inverter {__(clk)?inv_\d+$}
set dbu [$block getDbUnitsPerMicron]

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

proc register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"}
}

# The plan is read without marking every flop as touched, as net_of would.
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc manhattan {x1 y1 x2 y2} {
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}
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
# Nets of the tree from the clk port through its buffers, inverters and
# delay cells, so no leaf is behind a clock gate. A leaf drives register clock pins and no
# further buffer or inverter, and has the phase of clk.
set leaves {}
set clk_net [[$block findBTerm clk] getNet]
dict for {net parity} [tree_nets $clk_net] {
    if {$net eq $clk_net || $parity != 0} continue
    set points {}
    set registers 0
    set branches 0
    foreach iterm [$net getITerms] {
        lappend points {*}[[$iterm getInst] getLocation]
        if {[$iterm isInputSignal]} {
            if {[register_clock $iterm]} {
                incr registers
            } elseif {[regexp $repeater [[[$iterm getInst] getMaster] getName]]} {
                incr branches
            }
        }
    }
    if {$registers > 0 && $branches == 0} {
        lappend leaves [list $net $points]
    }
}
if {[llength $leaves] == 0} {
    error "metal: no leaf of the free-running clk tree"
}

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
# Measured from the flop to the nearest cell on the leaf, its driver
# included.
lassign [[$block findInst $flop] getLocation] flop_x flop_y
set best Inf
foreach leaf $leaves {
    lassign $leaf net points
    foreach {x y} $points {
        set distance [manhattan $x $y $flop_x $flop_y]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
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
close $channel
puts [format "metal: %s of cluster %d, %.1f um from the %s centroid, leaves %s for %s (driver %s), %.1f um away" \
    $flop $cluster $flop_distance $unit $spare_net [$nearest getName] $driver $best]
