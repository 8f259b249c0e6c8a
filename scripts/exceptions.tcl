source flow/config.tcl
set database $build/$::env(FINAL).odb
set mode $::env(EXCEPTION_MODE)
set table_file $::env(EXCEPTION_TABLE)
if {[info exists ::env(EXCEPTION_SDC)] && $::env(EXCEPTION_SDC) ne ""} {
    set sdc_file $::env(EXCEPTION_SDC)
} else {
    set sdc_file constraints/$mode.sdc
}
set corners {slow fast}
set setup_corner slow
set hold_corner fast
set ::clock_tree_built 1

# COMMAND KINDS
set path_exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set mode_exceptions {set_case_analysis}
set other_exceptions {set_clock_groups set_disable_timing set_data_check set_clock_sense set_sense group_path}
set settings {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_driving_cell set_drive
    set_load set_max_transition set_max_capacitance set_max_fanout set_timing_derate
    set_input_delay set_output_delay set_input_transition set_units current_design
}

# SDC TEXT
# Every command line of the mode file and of the project files it sources is
# classified, and a line that fits no kind stops the run. Files outside the
# repository (the port budget helper) are not parsed, so the calls recorded
# below must show that no exception comes from them.
proc logical_lines {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set lines {}
    set number 0
    set pending ""
    set start 0
    foreach line [split $text "\n"] {
        incr number
        if {$pending eq ""} {
            set start $number
        }
        if {[regexp {^(.*)\\$} $line -> body]} {
            append pending "$body "
            continue
        }
        append pending $line
        lappend lines $start [string trim $pending]
        set pending ""
    }
    if {$pending ne ""} {
        error "$file: line $start ends in a continuation"
    }
    return $lines
}

proc parse_sdc {file} {
    global path_exceptions mode_exceptions other_exceptions settings sdc_text helper_files
    set file [file normalize $file]
    if {[dict exists $sdc_text $file]} return
    if {![file readable $file]} {
        error "cannot read $file"
    }
    dict set sdc_text $file {}
    set names [join [concat $path_exceptions $mode_exceptions $other_exceptions] |]
    foreach {number line} [logical_lines $file] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set body [string trim [regsub {^\}\s*(else\s*\{|elseif\s.*\{)?} $line ""]]
        set word [lindex [regexp -inline {^[A-Za-z_]\w*} $body] 0]
        if {$word in $path_exceptions || $word in $mode_exceptions || $word in $other_exceptions} {
            dict set sdc_text $file $number [dict create command $word text $body]
            continue
        }
        if {[regexp "\\m($names)\\M" $body]} {
            error "$file:$number: exception inside another command: $line"
        }
        if {$body eq "" || [regexp {^if\s.*\{$} $body] || $word eq "set" || $word in $settings} continue
        if {$word eq "source"} {
            set target [lindex $body 1]
            if {[regexp {[$\[]} $target]} {
                error "$file:$number: source of a computed path: $line"
            }
            if {[file pathtype $target] eq "relative"} {
                parse_sdc $target
            } else {
                lappend helper_files [file normalize $target]
            }
            continue
        }
        error "$file:$number: cannot classify SDC line: $line"
    }
}

set sdc_text {}
set helper_files {}
parse_sdc $sdc_file
set written {}
set case_lines {}
dict for {file lines} $sdc_text {
    dict for {number entry} $lines {
        if {[dict get $entry command] in $mode_exceptions} {
            lappend case_lines [list $file $number]
            continue
        }
        if {[dict get $entry command] ni $path_exceptions} {
            error "$file:$number: [dict get $entry command] is an exception this report cannot count"
        }
        lappend written [list $file $number]
    }
}

# CALLS
# The exception commands are wrapped while the SDC is read, so that each call
# of this mode is tied to its file and line, with its objects resolved.
set calls {}
foreach command [concat $path_exceptions $mode_exceptions $other_exceptions] {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set frame [info frame -1]
        set file -
        set line -
        if {[dict exists $frame file]} {
            set file [file normalize [dict get $frame file]]
            set line [dict get $frame line]
        }
        lappend ::calls [list @COMMAND@ $file $line $args]
        uplevel 1 [list ::recorded_@COMMAND@ {*}$args]
    }]
}

source flow/open.tcl
foreach corner $corners {
    read_spef -corner $corner $build/$::env(FINAL)_$corner.spef
}

proc object_list {values} {
    set objects {}
    foreach value $values {
        if {[catch {sta::object_type $value} type]} {
            error "unresolved exception object '$value'"
        }
        switch $type {
            Clock {lappend objects [list clock [get_name $value]]}
            Port {lappend objects [list pin [get_full_name $value]]}
            Pin {lappend objects [list pin [get_full_name $value]]}
            default {error "exception object of type $type"}
        }
    }
    return $objects
}

# Options of one call: sides, from and to objects, value.
proc exception_spec {command arguments} {
    set spec [dict create command $command setup 0 hold 0 from {} to {} value "" \
                  latency 1 raw_from {} raw_to {}]
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -setup {dict set spec setup 1}
            -hold {dict set spec hold 1}
            -ignore_clock_latency {dict set spec latency 0}
            -from - -to {
                set values [lindex $arguments [incr index]]
                dict set spec [string range $word 1 end] [object_list $values]
                dict set spec raw_[string range $word 1 end] $values
            }
            -comment {incr index}
            default {
                if {[string index $word 0] eq "-"} {
                    error "$command: option $word is not handled by this report"
                }
                dict set spec value $word
            }
        }
    }
    set sides {}
    switch $command {
        set_max_delay {set sides setup}
        set_min_delay {set sides hold}
        default {
            if {[dict get $spec setup]} {lappend sides setup}
            if {[dict get $spec hold]} {lappend sides hold}
            if {![llength $sides]} {set sides {setup hold}}
        }
    }
    dict set spec sides $sides
    set kinds {set_false_path 3 set_max_delay 2 set_min_delay 2 set_multicycle_path 1}
    set rank [expr {[dict get $kinds $command] << 8}]
    if {[llength [lsearch -all -inline -not -index 0 [dict get $spec from] clock]]} {incr rank 64}
    if {[llength [lsearch -all -inline -not -index 0 [dict get $spec to] clock]]} {incr rank 32}
    if {[llength [lsearch -all -inline -index 0 [dict get $spec from] clock]]} {incr rank 8}
    if {[llength [lsearch -all -inline -index 0 [dict get $spec to] clock]]} {incr rank 4}
    dict set spec rank $rank
    return $spec
}

set exceptions {}
set case_calls {}
foreach call $calls {
    lassign $call command file line arguments
    set key [list $file $line]

    # Case analysis holds ports of the mode and is counted as a line, with
    # no endpoints under it.
    if {$command in $mode_exceptions} {
        if {[lsearch -exact $case_lines $key] < 0} {
            error "$command called from $file:$line, which is no case analysis line of the parsed SDC"
        }
        if {[dict exists $case_calls $key]} {
            error "$file:$line runs more than once"
        }
        if {[llength $arguments] != 2 || [lindex $arguments 0] ni {0 1 zero one}} {
            error "$file:$line: $command [join $arguments] is not a constant on objects"
        }
        dict set case_calls $key [list [lindex $arguments 0] \
                                      [lmap object [lindex $arguments 1] {get_full_name $object}]]
        continue
    }

    if {[lsearch -exact $written [list $file $line]] < 0} {
        error "$command called from $file:$line, which is no exception line of the parsed SDC"
    }
    if {$command ni $path_exceptions} {
        error "$file:$line: $command is an exception this report cannot count"
    }
    if {[dict exists $exceptions $key]} {
        error "$file:$line runs more than once"
    }
    dict set exceptions $key [exception_spec $command $arguments]
}

# ENDPOINTS
# Each endpoint is split by the start of its paths: a port or pin that an
# exception names, or else the launching clock. The capturing clock completes
# the group.
set named_starts {}
dict for {key spec} $exceptions {
    foreach object [dict get $spec from] {
        if {[lindex $object 0] ne "clock"} {
            dict set named_starts [lindex $object 1] 1
        }
    }
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    get_name $clock
}

proc endpoint_kind {path_end} {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell ne "" && ([get_property $cell is_macro] || [get_property $cell is_memory])} {
        return "SRAM pin"
    }
    if {$cell ne "" && [get_property $cell is_clock_gate]} {
        return "clock gate enable"
    }
    set role [$path_end check_role]
    set sequential [expr {$cell ne "" && [get_property $cell is_sequential]}]
    if {$sequential && $role in {recovery removal}} {
        return "register async"
    }
    if {$sequential && $role in {setup hold}} {
        return "register data"
    }
    if {!$sequential && [$path_end is_path_delay] && ![$path_end is_output_delay]} {
        return "internal pin"
    }
    error "[get_full_name $pin]: endpoint of no known kind (check role '$role')"
}

# Record of one start: {start capture slack kind path_delay required margin launch}
proc path_record {path_end start} {
    list $start [clock_name [get_property $path_end endpoint_clock]] \
        [get_property $path_end slack] [endpoint_kind $path_end] [$path_end is_path_delay] \
        [expr {[$path_end data_required_time] * 1e9}] [expr {[$path_end margin] * 1e9}] \
        [clock_name [get_property $path_end startpoint_clock]]
}

proc path_ends {side corner args} {
    find_timing_paths {*}$args -path_delay $side -corner $corner \
        -group_path_count 100000000 -endpoint_path_count 1
}

# {endpoint {start record}} of one side, every start kept apart
proc endpoint_starts {side corner} {
    global named_starts
    set found {}
    foreach path_end [path_ends $side $corner] {
        dict set found [get_full_name [get_property $path_end endpoint]] {}
    }
    set timed [dict keys $found]

    foreach start [dict keys $named_starts] {
        set object [get_ports -quiet $start]
        if {$object eq ""} {
            set object [get_pins $start]
        }
        foreach path_end [path_ends $side $corner -from $object] {
            set end [get_full_name [get_property $path_end endpoint]]
            dict set found $end "port $start" [path_record $path_end "port $start"]
        }
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set again {}
        foreach path_end [path_ends $side $corner -from $clock] {
            set end [get_full_name [get_property $path_end endpoint]]
            if {[dict exists $named_starts [get_full_name [get_property $path_end startpoint]]]} {
                lappend again [get_property $path_end endpoint]
                continue
            }
            dict set found $end $name [path_record $path_end $name]
        }

        # Where the worst path of a clock starts at a named port, the next
        # paths are searched for one that does not.
        if {![llength $again]} continue
        set depth 25
        set seen {}
        foreach path_end [find_timing_paths -from $clock -to $again -path_delay $side -corner $corner \
                              -group_path_count 100000000 -endpoint_path_count $depth -unique_paths_to_endpoint] {
            set end [get_full_name [get_property $path_end endpoint]]
            dict incr seen $end
            if {[dict exists $found $end $name]} continue
            if {[dict exists $named_starts [get_full_name [get_property $path_end startpoint]]]} continue
            dict set found $end $name [path_record $path_end $name]
        }
        dict for {end count} $seen {
            if {$count >= $depth && ![dict exists $found $end $name]} {
                error "$end: $depth paths from $name all start at named ports; cannot split the rest"
            }
        }
    }

    foreach end $timed {
        if {![dict size [dict get $found $end]]} {
            error "$end is timed ($side) but no start of its paths was found"
        }
    }
    foreach end [dict keys $found] {
        if {$end ni $timed} {
            error "$end has a $side path by start but none in the full search"
        }
    }
    return $found
}

proc matches {spec end record} {
    lassign $record start capture - - - - - launch
    set from [dict get $spec from]
    if {[llength $from] && [list clock $launch] ni $from
        && !([string match "port *" $start] && [list pin [string range $start 5 end]] in $from)} {
        return 0
    }
    set to [dict get $spec to]
    if {[llength $to] && [list clock $capture] ni $to && [list pin $end] ni $to} {
        return 0
    }
    return 1
}

# Exception that governs the paths of one record on one side, by kind first
# and the objects named after.
proc governing {side end record} {
    global exceptions
    set best ""
    set best_rank -1
    set tied 0
    dict for {key spec} $exceptions {
        if {$side ni [dict get $spec sides] || ![matches $spec $end $record]} continue
        set rank [dict get $spec rank]
        if {$rank > $best_rank} {
            set best $key
            set best_rank $rank
            set tied 0
        } elseif {$rank == $best_rank} {
            set tied 1
        }
    }
    if {$tied} {
        error "$end from [lindex $record 0]: two exceptions of equal rank apply ($side)"
    }
    return $best
}

proc group_name {start capture} {
    if {$capture eq ""} {
        set capture "no clock"
    }
    return "$start->$capture"
}

# TIMING
# First as constrained, then with every false path taken out, so that the
# paths that a false path removes can be counted.
set sides [list setup max $setup_corner hold min $hold_corner]
set constrained {}
foreach {check side corner} $sides {
    dict set constrained $check [endpoint_starts $side $corner]
}

set false_paths {}
dict for {key spec} $exceptions {
    if {[dict get $spec command] ne "set_false_path"} continue
    lappend false_paths $key
    set options {}
    if {[dict get $spec setup] && ![dict get $spec hold]} {lappend options -setup}
    if {[dict get $spec hold] && ![dict get $spec setup]} {lappend options -hold}
    if {[llength [dict get $spec raw_from]]} {lappend options -from [dict get $spec raw_from]}
    if {[llength [dict get $spec raw_to]]} {lappend options -to [dict get $spec raw_to]}
    unset_path_exceptions {*}$options
}
set released {}
foreach {check side corner} $sides {
    if {[llength $false_paths]} {
        dict set released $check [endpoint_starts $side $corner]
    } else {
        dict set released $check [dict get $constrained $check]
    }
}

# ATTRIBUTION
# rows: {exception {check {group {endpoint record}}}}
set rows {}
set cover {}
foreach {check side corner} $sides {
    dict for {end starts} [dict get $released $check] {
        dict for {start record} $starts {
            lassign $record - capture slack kind
            set key [governing $check $end $record]
            set timed [dict exists $constrained $check $end $start]
            set command [expr {$key eq "" ? "" : [dict get $exceptions $key command]}]

            # The timer's view and this attribution must agree.
            if {$command eq "set_false_path" && $timed} {
                error "$end from $start ($check): timed, though $key makes it false"
            }
            if {$command ne "set_false_path" && !$timed} {
                error "$end from $start ($check): not timed, though no false path covers it"
            }
            if {$timed} {
                set record [dict get $constrained $check $end $start]
                lassign $record - - slack kind path_delay required margin
                set is_delay [expr {$command in {set_max_delay set_min_delay}}]
                if {$path_delay != $is_delay} {
                    error "$end from $start ($check): timer path delay $path_delay, attributed to '$command'"
                }
                if {$is_delay && ![dict get $exceptions $key latency]} {
                    set value [dict get $exceptions $key value]
                    if {abs($required + ($check eq "setup" ? $margin : -$margin) - $value) > 0.001} {
                        error "$end from $start ($check): required [format %.4f $required] does not follow from $value"
                    }
                }
            }
            if {$key ne ""} {
                dict set rows $key $check [group_name $start $capture] $end [list $slack $kind $timed]
                set keys [expr {[dict exists $cover $check $end] ? [dict get $cover $check $end] : {}}]
                dict set cover $check $end [lsort -unique [concat $keys [list $key]]]
            }
        }
    }
}

# A false path removes the same pairs on the hold side as the same objects
# reach on the setup side, since both sides follow the same arcs. Starts
# without a clock are left out, because only a set_max_delay times them.
foreach key $false_paths {
    set spec [dict get $exceptions $key]
    if {[dict get $spec sides] ne "hold"} continue
    set pairs {}
    foreach check {setup hold} {
        dict set pairs $check {}
        dict for {end starts} [dict get $released $check] {
            dict for {start record} $starts {
                if {[lindex $record 7] eq "" || ![matches $spec $end $record]} continue
                dict lappend pairs $check [list [group_name $start [lindex $record 1]] $end]
            }
        }
    }
    set hold_pairs [dict get $pairs hold]
    set setup_pairs [dict get $pairs setup]
    if {[lsort $hold_pairs] ne [lsort $setup_pairs]} {
        error "[lindex $key 0]:[lindex $key 1]: [llength $hold_pairs] hold pairs against [llength $setup_pairs] on the setup side"
    }
}

# TABLE
proc kinds_text {records} {
    set counts {}
    foreach record $records {
        dict incr counts [lindex $record 1]
    }
    join [lmap {kind count} $counts {expr {"$count $kind"}}] ", "
}

proc slack_text {value} {
    format %+.3f $value
}

set output {}
lappend output "Timing exceptions, mode $mode ([file tail $sdc_file]), layout $database"
lappend output "Setup at $setup_corner, hold at $hold_corner, worst slack in ns."
lappend output "Path exception lines in the SDC: [llength $written], run in this mode: [dict size $exceptions]"
lappend output "Case analysis lines in the SDC: [llength $case_lines], run in this mode: [dict size $case_calls]"
lappend output ""

set index 0
set row_sums {setup 0 hold 0}
foreach entry $written {
    lassign $entry file line
    incr index
    set text [dict get $sdc_text $file $line text]
    lappend output "E$index [file tail $file]:$line $text"
    if {![dict exists $exceptions $entry]} {
        lappend output "    not run in mode $mode"
        continue
    }
    set spec [dict get $exceptions $entry]
    foreach check [dict get $spec sides] {
        if {![dict exists $rows $entry $check]} {
            lappend output [format "    %-6s %-28s %6d" $check "(no path)" 0]
            continue
        }
        dict for {group ends} [dict get $rows $entry $check] {
            set records [dict values $ends]
            set worst [tcl::mathfunc::min {*}[lmap record $records {lindex $record 0}]]
            set label [slack_text $worst]
            if {[dict get $spec command] eq "set_false_path"} {
                set label "not timed"
            }
            lappend output [format "    %-6s %-28s %6d  %-22s %s" $check $group [llength $records] $label [kinds_text $records]]
            dict incr row_sums $check [llength $records]
        }
    }
}

set index 0
foreach entry $case_lines {
    lassign $entry file line
    incr index
    lappend output "C$index [file tail $file]:$line [dict get $sdc_text $file $line text]"
    if {![dict exists $case_calls $entry]} {
        lappend output "    not run in mode $mode"
        continue
    }
    lassign [dict get $case_calls $entry] value objects
    lappend output "    holds [join $objects {, }] at $value, no endpoint counted"
}
lappend output ""

# TOTALS
# Every endpoint with a path on a side is either under no exception or under
# one or more; an endpoint under two rows is counted once per row.
set all_timed {}
lappend output [format "%-6s %9s %9s %10s %9s %9s %9s %10s" Check Endpoints Timed "No timing" Excepted "Under no" "Row sum" "In 2 rows"]
foreach {check side corner} $sides {
    set universe [dict keys [dict get $released $check]]
    set timed [dict keys [dict get $constrained $check]]
    foreach end $timed {dict set all_timed $end 1}
    set excepted [expr {[dict exists $cover $check] ? [dict size [dict get $cover $check]] : 0}]
    set extra 0
    if {[dict exists $cover $check]} {
        dict for {end keys} [dict get $cover $check] {
            incr extra [expr {[llength $keys] - 1}]
        }
    }
    set none [expr {[llength $universe] - $excepted}]
    set untimed [expr {[llength $universe] - [llength $timed]}]
    set none_count 0
    set fully_false 0
    foreach end $universe {
        if {![dict exists $cover $check $end]} {
            incr none_count
        }
        if {![dict exists $constrained $check $end]} {
            incr fully_false
        }
    }
    if {$none_count != $none || $excepted + $none != [llength $universe]} {
        error "$check: $excepted under exceptions and $none under none do not make [llength $universe]"
    }
    if {[dict get $row_sums $check] != $excepted + $extra} {
        error "$check: rows sum to [dict get $row_sums $check], not $excepted endpoints plus $extra repeats"
    }
    if {$fully_false != $untimed} {
        error "$check: $untimed endpoints lost their check, $fully_false counted"
    }
    lappend output [format "%-6s %9d %9d %10d %9d %9d %9d %10d" $check [llength $universe] [llength $timed] \
                        $untimed $excepted $none [dict get $row_sums $check] $extra]
}
lappend output ""
lappend output "Endpoints timed in mode $mode, setup or hold: [dict size $all_timed]"
lappend output "Endpoints: endpoints with a path on that side, false paths included. Timed: with a check. No timing: every path false."
lappend output "Excepted: under one or more exceptions. Row sum: the counts of the rows above, an endpoint in two rows twice."

set channel [open $table_file w]
puts $channel [join $output "\n"]
close $channel
puts [join $output "\n"]

# LINES RUN
# The exception lines that ran in this mode and the row sum of both sides,
# which the report of all modes adds up.
if {[info exists ::env(EXCEPTION_LINES)] && $::env(EXCEPTION_LINES) ne ""} {
    set channel [open $::env(EXCEPTION_LINES) w]
    foreach key [concat [dict keys $exceptions] [dict keys $case_calls]] {
        lassign $key file line
        puts $channel "line [file tail $file]:$line [dict get $sdc_text $file $line command]"
    }
    puts $channel "rows [expr {[dict get $row_sums setup] + [dict get $row_sums hold]}]"
    close $channel
}
