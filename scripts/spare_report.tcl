source flow/config.tcl
set database $::env(SPARE_DATABASE)
source flow/open.tcl

# CONNECTIVITY
# One line per cell, per signal pin and per port, tab separated, for
# scripts/spare_report.py. Do-not-touch is kept only in the database.
set block [ord::get_db_block]
set dump [open $::env(SPARE_DUMP) w]
puts $dump "units\t[$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $dump [join [list inst [$inst getName] [[$inst getMaster] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $dump [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] $net_name] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $dump [join [list port [$bterm getName] [$bterm getIoType] $net_name] \t]
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $dump [join [list dont_touch [$net getName]] \t]
    }
}

# CLOCK PIN PLACES
# Every signal pin of a net that reaches a CLK pin, at the middle of its
# shapes, so that spare flops can be measured against the clock tree's leaves.
foreach net [$block getNets] {
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
            set clocked 1
            break
        }
    }
    if {!$clocked} continue
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        puts $dump [join [list at [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y] \t]
    }
}
puts $dump "end"
close $dump
