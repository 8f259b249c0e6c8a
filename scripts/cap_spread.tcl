source flow/config.tcl
set stage $::env(CAP_SPREAD_STAGE)
set table_file $::env(CAP_SPREAD_TABLE)

# LAYOUT
# Both stages read the SDC of the layout mode and the ss library alone, as the
# placement stages do. Estimates follow the extraction rules that
# flow/open.tcl sets, and the routed loads come from the slow extraction.
switch $stage {
    place {
        set database $build/3_5_place_detail.odb
        source flow/open.tcl
        estimate_parasitics -placement
    }
    route {
        set database $build/6_final.odb
        set ::clock_tree_built 1
        source flow/open.tcl
        read_spef $build/6_final_slow.spef
    }
    default {
        error "unknown stage '$stage', expected place or route"
    }
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# The timer marks clock pins only once it has searched the clocks.
sta::worst_slack_cmd max

# UNANNOTATED DRIVERS
# Nets without parasitics (ideal clocks before the tree, tie cells, pins
# without loads) carry pin loads alone and are marked.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
set found 0
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
        incr found
        continue
    }
    if {$line ne ""} {
        dict set unannotated $line 1
    }
}
if {$found != 2} {
    error "cannot read the annotation report"
}
puts "cap spread: [dict size $unannotated] drivers without parasitics"

# LIMIT CHECK
# The max_capacitance check of one net, as pin, limit and load in pF.
proc cap_checks {net} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net $net -digits 6
    set text [sta::redirect_string_end]
    set checks {}
    set pin ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} continue
        if {[regexp {^max capacitance\s+(\S+)$} $line -> limit]} continue
        if {[regexp {^capacitance\s+(\S+)$} $line -> load]} {
            lappend checks $pin $limit $load
            continue
        }
        if {$line eq "" || $line eq "max capacitance" || [regexp {^-+$} $line]
            || [regexp {^Slack\s} $line]} continue
        error "[get_full_name $net]: cannot read check line '$line'"
    }
    return $checks
}

# NETS
set channel [open $table_file w]
puts $channel [join {net kind driver driver_cell limit_pf load_pf wire_pf check_pf loads} \t]
set count 0
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    set name [get_full_name $net]
    set drivers {}
    set loads {}
    set kind signal
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        set direction [get_property $pin direction]
        if {$direction in {output inout}} {
            lappend drivers [list [get_full_name $pin] $cell]
            if {[sta::is_clock $pin]} {
                set kind clock
            }
        } else {
            lappend loads "[get_full_name $pin]:$cell"
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers [list [get_full_name $port] port]
            if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
                set kind clock
            }
        } else {
            lappend loads "[get_full_name $port]:port"
        }
    }
    set db_net [$block findNet $name]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
        set kind clock
    }
    if {[llength $drivers] != 1} {
        set kind "drivers [llength $drivers]"
        set drivers [list {- -}]
    }
    lassign [lindex $drivers 0] driver driver_cell
    if {$kind eq "signal" && [dict exists $unannotated $driver]} {
        set kind unannotated
    }

    # The limit is the check at the driver pin. A port has none.
    set limit -
    set check -
    foreach {pin pin_limit pin_load} [cap_checks $net] {
        if {$pin eq $driver} {
            set limit $pin_limit
            set check $pin_load
        }
    }
    set load [expr {[$net capacitance $scene max] * 1e12}]
    set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
    puts $channel [join [list $name $kind $driver $driver_cell $limit \
                             [format %.6f $load] [format %.6f $wire] $check [join [lsort $loads] " "]] \t]
    incr count
}
close $channel
puts "cap spread: $count nets of stage $stage written to $table_file"
