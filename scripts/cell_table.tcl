# INPUT
set stage $::env(CELLS_STAGE)
set from $::env(CELLS_FROM)
set out $::env(CELLS_OUT)
if {![file exists $from/$stage.odb]} {
    error "cell table: no database $from/$stage.odb"
}
read_db $from/$stage.odb
set block [ord::get_db_block]

# CONNECTIONS
# Supply nets connect every cell and say nothing of its unit.
proc wired {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return NULL
    }
    return $net
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [wired $iterm]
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
    lsort -unique $loads
}

proc drivers_of {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [wired $iterm]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [[$driver getInst] getName]
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers "port:[$bterm getName]"
            }
        }
    }
    lsort -unique $drivers
}

# TABLE
# Names never hold a space, so lists of names are joined by spaces.
set channel [open $out/$stage.tsv.new w]
puts $channel [join {name master type loads drivers} "\t"]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set row [list [$inst getName] [$master getName] $type]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        lappend row - -
    } else {
        lappend row [join [loads_of $inst] " "] [join [drivers_of $inst] " "]
    }
    puts $channel [join $row "\t"]
    incr count
}
close $channel
file rename -force $out/$stage.tsv.new $out/$stage.tsv
puts "cell table: $stage $count instances"
