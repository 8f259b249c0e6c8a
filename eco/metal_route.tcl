source flow/config.tcl
set base   $::env(METAL_BASE)
set views  $::env(METAL_VIEWS)
set out    $::env(METAL_OUT)
set edit   $::env(METAL_EDIT)
set rects  $::env(METAL_RECTS)

# SCRATCH SESSION
# The base is read from its DEF, since the router stops on the routed
# database when it is read from the .odb.
read_lef $tech_lef
read_lef $views/cells/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_def $base
set block [ord::get_db_block]
set started [clock seconds]

# EDIT
# The edit file calls these. Every net whose pins change is routed again,
# and only those.
set edited {}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    note_inst $inst_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: no pin $inst_name/$pin"
    }
    return $iterm
}

set touched {}

proc note_inst {inst_name} {
    if {[lsearch -exact $::touched $inst_name] < 0} {
        lappend ::touched $inst_name
    }
}

proc note_net {net} {
    if {[lsearch -exact $::edited [$net getName]] < 0} {
        lappend ::edited [$net getName]
    }
}

proc detach_pin {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "metal: $inst_name/$pin has no net"
    }
    note_net $net
    $iterm disconnect
    return [$net getName]
}

# An unused output may sit alone on a net of its own, which is left empty.
proc attach_pin {inst_name pin net_name} {
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[llength [$old getITerms]] > 1 || [llength [$old getBTerms]] > 0} {
            error "metal: $inst_name/$pin is on [$old getName] already"
        }
        note_net $old
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    note_net $net
}

proc move_pin {inst_name from to} {
    attach_pin $inst_name $to [detach_pin $inst_name $from]
}

proc net_of {inst_name pin} {
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        error "metal: $inst_name/$pin has no net"
    }
    return [$net getName]
}

# A pin that must be on a known net before the edit, so that an edit never
# lands on another base.
proc expect_net {inst_name pin net_name} {
    set found [net_of $inst_name $pin]
    if {$found ne $net_name} {
        error "metal: $inst_name/$pin is on $found, not on $net_name"
    }
    return $found
}

proc rewire {inst_name pin net_name} {
    if {[[find_iterm $inst_name $pin] getNet] ne "NULL"} {
        detach_pin $inst_name $pin
    }
    attach_pin $inst_name $pin $net_name
}

# SPARES TAKEN
# Only spare gates and buffers may be taken, never a spare flop.
set spares_used {}

proc use_spare {inst_name} {
    if {![regexp {^spare_\d+_(inv|nand2|nor2|nand3|nor3|a21oi|o21ai|o22ai|mux2|buf)_\d+$} $inst_name]} {
        error "metal: $inst_name is not a spare gate or buffer"
    }
    if {[$::block findInst $inst_name] eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    if {[lsearch -exact $::spares_used $inst_name] >= 0} {
        error "metal: $inst_name is taken twice"
    }
    lappend ::spares_used $inst_name
    return $inst_name
}

source $edit
if {[llength $edited] == 0} {
    error "metal: the edit changes no net"
}
foreach name $edited {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "metal: edited net $name, [llength [$net getITerms]] pins"
}

# HELD NETS
# Every other signal net becomes special, with each of its shapes as a
# special box, so that the router takes them as fixed metal of their nets
# and routes nothing else.
set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $edited [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $pshape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr boxes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}

# The path walk leaves out the RECT patches of the wiring, so they are read
# from the base DEF's own text. A patch lost here let the router put a via
# 0.18 um from a neighbour's patch on met3 (m3.2).
set source [open $rects]
set patches 0
while {[gets $source line] >= 0} {
    lassign [split $line " "] name layer_name x1 y1 x2 y2
    if {[lsearch -exact $edited $name] >= 0} {
        continue
    }
    set net [$block findNet $name]
    set layer [[$block getTech] findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} {
        error "metal: patch of unknown net or layer: $line"
    }
    set swire [$net getFirstSWire]
    if {$swire eq "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    incr patches
}
close $source
puts "metal: held $held nets as $boxes special shapes and $patches patches in [expr {[clock seconds] - $started}] s"

# ROUTE
set_routing_layers -signal $signal_layers
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1
puts "metal: routed in [expr {[clock seconds] - $started}] s"

# OUTPUTS
# Only the edited nets are taken from this DEF into the edited DEF. The held
# shapes go first, since DEF cannot write a patch of odd width as a special
# wire, and the write stops on it.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $edited [$net getName]] >= 0} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
set channel [open $out/edited_nets.txt w]
puts $channel [join $edited "\n"]
close $channel
set channel [open $out/spares_used.txt w]
foreach name $spares_used {
    puts $channel $name
}
close $channel

# OUTPUTS WITHOUT A LOAD
# Outputs of the cells that the edit touched which now drive nothing.
set channel [open $out/outputs_unloaded.txt w]
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads == 0} {
            puts $channel "$name/[[$iterm getMTerm] getName]"
            puts "metal: output without a load: $name/[[$iterm getMTerm] getName]"
        }
    }
}
close $channel
write_def $out/route.def
