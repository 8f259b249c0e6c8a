source flow/config.tcl
set database $build/3_5_place_detail.odb
source flow/open.tcl

set block [ord::get_db_block]
set failures 0
proc result {name problems} {
    global failures
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        incr failures
    } else {
        puts "PASS $name"
    }
}

# UNCONSTRAINED ENDPOINTS
# Clock pins held by a tie cell (the unused SRAM ports) are no loss of timing
# and are passed over.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $build/check_setup.rpt
set channel [open $build/check_setup.rpt]
set report [read $channel]
close $channel
proc tied {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::tie_cell} {
            return 1
        }
    }
    return 0
}
set problems {}
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match *unclocked* $section] && [tied $item]} continue
    lappend problems "$section $item"
}
result "endpoints constrained" $problems

# CONSTRAINTS THAT MATCH NOTHING
# The SDC files are read again with queries that note every pattern that
# finds nothing. A query with -quiet may come up empty on purpose. This
# comes after the endpoint check, which times the flow SDC alone.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sta_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sta_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
foreach sdc [list constraints/func_90.sdc constraints/shift_90.sdc constraints/func_83.sdc constraints/shift_83.sdc constraints/func_75.sdc constraints/shift_75.sdc $::env(SDC)] {
    read_sdc $sdc
}
result "constraints match" $unmatched

# MACROS
# Each SRAM is fixed inside the core, on the manufacturing grid, in R0 or MX,
# and overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    foreach {other x1 y1 x2 y2} $boxes {
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend problems "$name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] != 45} {
    lappend problems "[expr {[llength $boxes] / 5}] macros, not 9"
}
result "macros legal" $problems

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both grids reach
# all of their pins.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "$net: $message"
    }
}
result "supplies connected" $problems

# PLACEMENT
if {[catch {check_placement} message]} {
    result "cells legal" [list $message]
} else {
    result "cells legal" {}
}

if {$failures} {
    puts "check_place: $failures checks failed"
    exit 1
}
puts "check_place: all checks passed"
