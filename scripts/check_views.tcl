source flow/config.tcl
set top $::env(TOP)
set handoff $::env(HANDOFF)
array set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set view_names {
    func_90 slow func_90 typical func_90 fast
    func_83 slow func_83 typical func_83 fast
    func_75 slow func_75 typical func_75 fast
    shift_90 slow shift_90 fast
    shift_83 slow shift_83 fast
    shift_75 slow shift_75 fast
}

# Largest difference, in ns, between an arc of a view and the block's own
# timing of it. A view that asks less than the block needs would hide a miss
# at the SoC, so optimism is held to 20 ps, under half of the SDC's 50 ps of
# hold uncertainty. The views come from the router's timer and the block is
# timed here in OpenSTA, whose delay of one a22o_1 on the pwrite path at ss
# is 29 ps longer, so a view may ask up to 50 ps more than the block needs.
set tolerance 0.020
set pessimism_tolerance 0.050

# ALL VIEWS
# Without CHECK_VIEW the script runs itself once for each view, so that every
# session has one corner loaded, and prints the line that each one ends with.
if {![info exists ::env(CHECK_VIEW)]} {
    set start [clock seconds]
    set failures 0
    file mkdir $::env(CHECK_LOGS)
    if {![info exists ::env(CHECK_THREADS)]} {
        set ::env(CHECK_THREADS) 4
    }
    foreach {mode corner} $view_names {
        set ::env(CHECK_VIEW) "$mode $corner"
        set log $::env(CHECK_LOGS)/${mode}_$corner_names($corner).log
        catch {exec sta -no_init -no_splash -threads $::env(CHECK_THREADS) -exit [info script] >& $log}
        set line "view $mode $corner_names($corner): no result, see $log FAIL"
        set channel [open $log]
        foreach text [split [read $channel] "\n"] {
            if {[string match "view $mode *" $text]} {
                set line $text
            }
        }
        close $channel
        puts $line
        if {![string match "* PASS" $line]} {
            incr failures
        }
    }
    puts "check_views: [expr {[llength $view_names] / 2}] views in [expr {[clock seconds] - $start}] s"
    if {$failures} {
        puts "FAIL: $failures views"
        exit 1
    }
    puts PASS
    exit 0
}
lassign $::env(CHECK_VIEW) mode corner
set view "view $mode $corner_names($corner)"

# LIBERTY READER
# Groups, simple and complex attributes. Anything else stops the check.
proc liberty_statements {tokens at_name} {
    upvar $at_name at
    set items {}
    while {$at < [llength $tokens] && [lindex $tokens $at] ne "\}"} {
        set name [lindex $tokens $at]
        set mark [lindex $tokens $at+1]
        if {$mark eq ":"} {
            if {[lindex $tokens $at+3] ne ";"} {
                error "unread attribute $name at token $at"
            }
            lappend items [list attribute $name [string trim [lindex $tokens $at+2] \"]]
            incr at 4
        } elseif {$mark eq "("} {
            set arguments {}
            incr at 2
            while {[lindex $tokens $at] ne ")"} {
                if {$at >= [llength $tokens]} {
                    error "unclosed arguments of $name"
                }
                if {[lindex $tokens $at] ne ","} {
                    lappend arguments [string trim [lindex $tokens $at] \"]
                }
                incr at
            }
            incr at
            if {[lindex $tokens $at] eq ";"} {
                lappend items [list complex $name $arguments]
                incr at
            } elseif {[lindex $tokens $at] eq "\{"} {
                incr at
                set body [liberty_statements $tokens at]
                if {[lindex $tokens $at] ne "\}"} {
                    error "unclosed group $name"
                }
                incr at
                lappend items [list group $name $arguments $body]
            } else {
                error "unread statement $name at token $at"
            }
        } else {
            error "unread token '$name' at token $at"
        }
    }
    return $items
}

proc read_liberty_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    set tokens [regexp -all -inline {"[^"]*"|[^\s{}();:,"]+|[{}();:,]} $text]
    set at 0
    set items [liberty_statements $tokens at]
    if {$at != [llength $tokens]} {
        error "unread text after token $at"
    }
    return $items
}

proc groups {body type} {
    set found {}
    foreach item $body {
        if {[lindex $item 0] eq "group" && [lindex $item 1] eq $type} {
            lappend found $item
        }
    }
    return $found
}

proc attribute {body name {default ""}} {
    foreach item $body {
        if {[lindex $item 0] in {attribute complex} && [lindex $item 1] eq $name} {
            return [lindex $item 2]
        }
    }
    return $default
}

# TABLES
# A table is {variables axes rows}. Lookups interpolate and extrapolate
# linearly, as timers do.
proc read_table {group templates} {
    lassign $group kind type arguments body
    set template [lindex $arguments 0]
    set variables {}
    set axes {}
    if {$template ne "scalar"} {
        if {![dict exists $templates $template]} {
            error "$type uses unknown template $template"
        }
        lassign [dict get $templates $template] variables axes
    }
    foreach number {1 2} {
        set index [attribute $body index_$number]
        if {$index ne ""} {
            while {[llength $axes] < $number} {
                lappend axes {}
            }
            lset axes [expr {$number - 1}] [split [lindex $index 0] ,]
        }
    }
    set rows {}
    foreach row [attribute $body values] {
        lappend rows [split $row ,]
    }
    set width [expr {[llength $variables] == 2 ? [llength [lindex $axes 1]] : max(1, [llength [lindex $axes 0]])}]
    set height [expr {[llength $variables] == 2 ? [llength [lindex $axes 0]] : 1}]
    if {[llength $rows] != $height} {
        error "$type has [llength $rows] rows for $height"
    }
    foreach row $rows {
        if {[llength $row] != $width} {
            error "$type has a row of [llength $row] for $width"
        }
        foreach value $row {
            if {![string is double -strict $value]} {
                error "$type has the value '$value'"
            }
        }
    }
    list $variables $axes $rows
}

proc axis_place {axis value} {
    set last [expr {[llength $axis] - 1}]
    if {$last < 1} {
        return {0 0 0.0}
    }
    set low 0
    while {$low < $last - 1 && $value > [lindex $axis $low+1]} {
        incr low
    }
    set left [lindex $axis $low]
    set right [lindex $axis $low+1]
    list $low [expr {$low + 1}] [expr {($value - $left) / double($right - $left)}]
}

proc lookup {table point} {
    lassign $table variables axes rows
    set places {}
    foreach variable $variables axis $axes {
        if {![dict exists $point $variable]} {
            error "no value for the table variable $variable"
        }
        lappend places [axis_place $axis [dict get $point $variable]]
    }
    if {[llength $variables] == 0} {
        return [lindex $rows 0 0]
    }
    if {[llength $variables] == 1} {
        lassign [lindex $places 0] low high share
        set row [lindex $rows 0]
        return [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
    }
    lassign [lindex $places 0] low1 high1 share1
    lassign [lindex $places 1] low2 high2 share2
    set near [expr {[lindex $rows $low1 $low2] + $share2 * ([lindex $rows $low1 $high2] - [lindex $rows $low1 $low2])}]
    set far [expr {[lindex $rows $high1 $low2] + $share2 * ([lindex $rows $high1 $high2] - [lindex $rows $high1 $low2])}]
    expr {$near + $share1 * ($far - $near)}
}

# VIEW
# Ports with direction, capacitance and their timing groups.
proc read_view {file top} {
    set library [lindex [groups [read_liberty_file $file] library] 0]
    if {$library eq ""} {
        error "no library group"
    }
    set body [lindex $library 3]
    set templates {}
    foreach template [groups $body lu_table_template] {
        set template_body [lindex $template 3]
        set variables {}
        set axes {}
        foreach number {1 2} {
            set variable [attribute $template_body variable_$number]
            if {$variable ne ""} {
                lappend variables $variable
                lappend axes [split [lindex [attribute $template_body index_$number] 0] ,]
            }
        }
        dict set templates [lindex $template 2 0] [list $variables $axes]
    }
    set cell ""
    foreach group [groups $body cell] {
        if {[lindex $group 2 0] eq $top} {
            set cell $group
        }
    }
    if {$cell eq ""} {
        error "no cell $top"
    }
    set pins [groups [lindex $cell 3] pin]
    foreach bus [groups [lindex $cell 3] bus] {
        lappend pins {*}[groups [lindex $bus 3] pin]
    }
    set ports {}
    foreach pin $pins {
        set pin_body [lindex $pin 3]
        set name [lindex $pin 2 0]
        set capacitance [attribute $pin_body capacitance 0]
        dict set ports $name direction [attribute $pin_body direction]
        dict set ports $name clock [attribute $pin_body clock false]
        dict set ports $name capacitance rise [attribute $pin_body rise_capacitance $capacitance]
        dict set ports $name capacitance fall [attribute $pin_body fall_capacitance $capacitance]
        set arcs {}
        foreach timing [groups $pin_body timing] {
            set timing_body [lindex $timing 3]
            set tables {}
            foreach type {rise_constraint fall_constraint cell_rise cell_fall} {
                set table [lindex [groups $timing_body $type] 0]
                if {$table ne ""} {
                    dict set tables $type [read_table $table $templates]
                }
            }
            lappend arcs [list [attribute $timing_body related_pin] [attribute $timing_body timing_type] $tables]
        }
        dict set ports $name arcs $arcs
    }
    return $ports
}

# The line that the driver reads. A session that stops before it fails.
proc finish {line} {
    puts "$::view: $line"
    exit [string match "* FAIL" $line]
}

set view_file $handoff/${top}_${mode}_$corner_names($corner).lib
if {[catch {read_view $view_file $top} ports]} {
    finish "view not read: $ports FAIL"
}

# BLOCK
# The hand-off netlist with the corner's SPEF and the mode's SDC.
read_liberty [set ${corner}_lib]
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}
read_verilog $handoff/$top.v
link_design $top

# The SoC's timer must read the view as it is.
if {[catch {read_liberty $view_file} message]} {
    finish "OpenSTA can't read the view: $message FAIL"
}

# CONSTRAINTS
# The view counts from the clock edge at its own clock pins, with ideal input
# edges, and leaves clock uncertainty to the SoC. The copy of the SDC keeps
# clocks, case analysis, loads, derates and exceptions, but not the port
# budgets, since every port is timed at 0 against each clock in turn. The
# resets are bounded in the SDC by a period without clock latency, which no
# Liberty arc can hold, so they are timed against the clock like the other
# inputs, as the view has them.
set channel [open $handoff/${top}_$mode.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set periods {}
set clock_ports {}
set loads {}
set derates {early 1.0 late 1.0}
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> clock period port]} {
        dict set periods $clock $period
        dict set clock_ports $port $clock
    }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side factor]} {
        dict set derates $side $factor
    }
    if {[regexp {^set_(driving_cell|input_delay|output_delay) } $line]
        || [regexp {^set_max_delay .*-from (\[list\s+)?\[get_ports } $line]} {
        continue
    }
    lappend kept $line
}
if {[dict size $periods] == 0} {
    finish "no clock in the SDC FAIL"
}
set copy_file $::env(CHECK_LOGS)/${mode}_$corner_names($corner).sdc
set channel [open $copy_file w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $copy_file
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Paths between clocks are left out, so that the slack of a port in the pass
# of one clock is that of its paths within the clock.
foreach launch [dict keys $periods] {
    foreach capture [dict keys $periods] {
        if {$launch ne $capture} {
            set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
read_spef $handoff/${top}_$corner_names($corner).spef

# PORTS
set problems {}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $ports $name]} {
        lappend problems "$name missing"
        continue
    }
    set direction [get_property $port direction]
    if {[dict get $ports $name direction] ne $direction} {
        lappend problems "$name is [dict get $ports $name direction] in the view"
    }
    if {[dict exists $clock_ports $name]} {
        if {![string is true [dict get $ports $name clock]]} {
            lappend problems "$name is no clock pin in the view"
        }
        continue
    }
    if {$direction eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
foreach name [dict keys $ports] {
    if {[llength [get_ports -quiet $name]] == 0} {
        lappend problems "$name is not a port of the block"
    }
}

# BLOCK TIMING
# Setup and hold of an input at rising and falling data, and the late and
# early clock-to-output of an output, each in the pass of its clock.
# A port without a path reads a slack of exactly 0 once it has a delay, so
# such a slack is taken from the worst path, if there is one.
proc slack {port side edge} {
    set value [get_property $port slack_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    if {$value == 0.0} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $side]
        if {[llength $paths] == 0} {
            return ""
        }
        set value [get_property [lindex $paths 0] slack]
    }
    return $value
}

set expected {}
foreach clock [dict keys $periods] {
    set period [dict get $periods $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
        foreach edge {rise fall} {
            set setup [slack $port max $edge]
            set hold [slack $port min $edge]
            if {$setup ne ""} {
                dict set expected [get_full_name $port] $clock setup $edge [expr {$period - $setup}]
            }
            if {$hold ne ""} {
                dict set expected [get_full_name $port] $clock hold $edge [expr {-$hold}]
            }
        }
    }
    foreach port $outputs {
        foreach edge {rise fall} {
            set late [slack $port max $edge]
            set early [slack $port min $edge]
            if {$late ne ""} {
                dict set expected [get_full_name $port] $clock late $edge [expr {$period - $late}]
            }
            if {$early ne ""} {
                dict set expected [get_full_name $port] $clock early $edge $early
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

# VIEW TIMING
# Setup and hold at ideal edges, clock-to-output at the SDC's load plus the
# pin's own capacitance. Timers take the largest setup and hold of a pin and
# the extremes of its clock-to-output arcs, and so does the check. The SoC
# derates the view's delay arcs as any cell's, so they are taken times the
# SDC's derates.
set found {}
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    foreach arc [dict get $ports $name arcs] {
        lassign $arc clock type tables
        switch $type {
            setup_rising {set kinds setup}
            hold_rising {set kinds hold}
            rising_edge {set kinds {late early}}
            default {
                lappend problems "$name has a $type arc"
                continue
            }
        }
        if {$type eq "rising_edge"} {
            set names {rise cell_rise fall cell_fall}
        } else {
            set names {rise rise_constraint fall fall_constraint}
        }
        foreach {edge table} $names {
            if {![dict exists $tables $table]} {
                continue
            }
            set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
            set load [expr {$load + [dict get $ports $name capacitance $edge]}]
            set point [list related_pin_transition 0 constrained_pin_transition 0 \
                           input_net_transition 0 total_output_net_capacitance $load]
            if {[catch {lookup [dict get $tables $table] $point} value]} {
                lappend problems "$name $type on $clock $table: $value"
                continue
            }
            foreach kind $kinds {
                set time $value
                if {$kind in {late early}} {
                    set time [expr {$value * [dict get $derates $kind]}]
                }
                if {[dict exists $found $name $clock $kind $edge]} {
                    set old [dict get $found $name $clock $kind $edge]
                    set time [expr {$kind eq "early" ? min($time, $old) : max($time, $old)}]
                }
                dict set found $name $clock $kind $edge $time
            }
        }
    }
}

# COMPARISON
set differences {setup {} hold {} late {} early {}}
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    foreach clock [dict keys $periods] {
        foreach kind {setup hold late early} {
            foreach edge {rise fall} {
                set in_block [dict exists $expected $name $clock $kind $edge]
                set in_view [dict exists $found $name $clock $kind $edge]
                if {$in_block && !$in_view} {
                    lappend problems "$name has no $kind arc on $clock at $edge"
                } elseif {$in_view && !$in_block} {
                    lappend problems "$name has a $kind arc on $clock at $edge that the block does not time"
                } elseif {$in_block} {
                    set value [dict get $found $name $clock $kind $edge]
                    set timed [dict get $expected $name $clock $kind $edge]
                    set difference [expr {$value - $timed}]
                    dict lappend differences $kind [list $difference "$name $edge"]
                    set pessimism [expr {$kind eq "early" ? -$difference : $difference}]
                    if {$pessimism > $pessimism_tolerance || -$pessimism > $tolerance} {
                        lappend problems [format "%s %s on %s at %s: view %.4f, block %.4f" \
                                              $name $kind $clock $edge $value $timed]
                    }
                }
            }
        }
    }
}

# RESULT
# The log lists the five largest differences of each kind.
set figures {}
set compared 0
foreach {kind label} {setup setup hold hold late "output late" early "output early"} {
    set ranked [lsort -decreasing -command {apply {{a b} {
        expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}
    }}} [dict get $differences $kind]]
    if {[llength $ranked] == 0} {
        lappend problems "no $label arc compared"
        continue
    }
    incr compared [llength $ranked]
    foreach entry [lrange $ranked 0 4] {
        puts [format "largest %s: %+.1f ps %s" $label [expr {[lindex $entry 0] * 1000}] [lindex $entry 1]]
    }
    lassign [lindex $ranked 0] difference where
    lappend figures [format "%s %+.1f ps (%s)" $label [expr {$difference * 1000}] $where]
}
report_parasitic_annotation
foreach problem $problems {
    puts "problem: $problem"
}
set summary "[dict size $ports] ports, $compared values, worst [join $figures {, }]"
if {[llength $problems]} {
    finish "$summary, [llength $problems] problems, first: [lindex $problems 0] FAIL"
}
finish "$summary PASS"
