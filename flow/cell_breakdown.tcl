# INPUT
# One stage database a session. The final stage can be timed as well, on the
# SPEF that its own stage wrote, for the slack at each buffer.
set stage $::env(CELLS_STAGE)
set from $::env(CELLS_FROM)
set out $::env(CELLS_OUT)
set timed [expr {[info exists ::env(CELLS_TIMING)] && $::env(CELLS_TIMING)}]

if {$timed} {
    source flow/config.tcl
    set database $from/$stage.odb
    set corners {slow fast}
    set ::clock_tree_built 1
    source flow/open.tcl
    foreach corner $corners {
        read_spef -corner $corner $from/${stage}_$corner.spef
    }
} else {
    read_db $from/$stage.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONNECTIONS
# Loads are the input pins of other cells and the output ports on the nets
# that a cell drives.
proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
        return NULL
    }
    return $net
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [signal_net $iterm]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [$sink getInst] ne $inst} {
                lappend loads [[$sink getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads "port:[$bterm getName]"
            }
        }
    }
    return $loads
}

proc driver_of {iterm} {
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
        return -
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getName]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port:[$bterm getName]"
        }
    }
    return -
}

# TIMING AT ONE-INPUT CELLS
# Worst hold and setup slack through the output, and the fast delay of the
# cell, over both edges.
proc pin_timing {inst input output} {
    set pin [get_pins -quiet "[$inst getName]/[$output getName]"]
    if {$pin eq ""} {
        return {- - -}
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set delay -
    set edges [get_timing_edges -from "[$inst getName]/[$input getName]" -to "[$inst getName]/[$output getName]"]
    foreach edge $edges {
        foreach field {delay_min_rise delay_min_fall} {
            set value [get_property $edge $field]
            if {$value ne "" && ($delay eq "-" || $value > $delay)} {
                set delay $value
            }
        }
    }
    # A pin that no check reaches reads INF.
    foreach name {hold setup} {
        if {[set $name] eq "" || [string is alpha [set $name]]} {
            set $name -
        }
    }
    list $hold $setup $delay
}

# HOLD BUFFERS ON ONE PATH
# Other hold buffers on the worst hold path through a hold buffer, found by
# the name hold<n> that the repair gives them.
proc hold_path {pin} {
    set names {}
    foreach end [find_timing_paths -through [get_pins $pin] -path_delay min] {
        foreach point [get_property $end points] {
            if {[regexp {^(hold[0-9]+)/} [get_full_name [get_property $point pin]] -> name]} {
                lappend names $name
            }
        }
    }
    lsort -unique $names
}

# TABLE
set channel [open $out/$stage.tsv w]
puts $channel [join {name master type source status x y loads driver hold setup delay path} "\t"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    lassign [$inst getLocation] x y
    set row [list [$inst getName] [$master getName] $type [$inst getSourceType] [$inst getPlacementStatus] \
                 [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        lappend row - - - - - -
        puts $channel [join $row "\t"]
        continue
    }

    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[signal_net $iterm] eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    set loads [loads_of $inst]
    if {[llength $loads] > 4} {
        set load_field "[llength $loads]:*"
    } else {
        set load_field "[llength $loads]:[join $loads ,]"
    }
    set driver -
    set timing {- - -}
    set path -
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set driver [driver_of [lindex $inputs 0]]
        if {$timed} {
            set output [[lindex $outputs 0] getMTerm]
            set timing [pin_timing $inst [[lindex $inputs 0] getMTerm] $output]
            if {[regexp {^hold[0-9]+$} [$inst getName]]} {
                set path [join [hold_path "[$inst getName]/[$output getName]"] ,]
            }
        }
    }
    lappend row $load_field $driver {*}$timing $path
    puts $channel [join $row "\t"]
}
close $channel
puts "cells: $stage [llength [$block getInsts]] instances"
