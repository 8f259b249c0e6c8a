source flow/config.tcl
set layout $::env(SRAM_LAYOUT)
set database $layout.odb
set corners $::env(SRAM_CORNERS)
set table_file $::env(SRAM_TABLE)
set ::clock_tree_built 1
# The grade comes from SRAM_SDC, 12.0 ns unless set.
set sdc_file constraints/func_83.sdc
if {[info exists ::env(SRAM_SDC)]} {
    set sdc_file $::env(SRAM_SDC)
}
source flow/open.tcl
foreach corner $corners {
    read_spef -corner $corner ${layout}_$corner.spef
}

set input_groups {addr0 addr1 din0 wmask0 csb0 csb1 web0}
set output_groups {dout0 dout1}
set setup_corner slow
set hold_corner fast

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# LIBERTY
# Smallest and largest table value of each pin group, by setup, hold and
# clock-to-output.
proc liberty_values {file} {
    set values {}
    set group ""
    set kind ""
    set table ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*([A-Za-z_]+[0-9]*)} $line -> name]} {
            set group $name
            set kind ""
        }
        if {[regexp {timing_type\s*:\s*"?(\w+)} $line -> type]} {
            set kinds {setup_rising setup hold_rising hold falling_edge output rising_edge output}
            set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : "other"}]
        }
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line]} {
            set table $kind
        } elseif {[regexp {^\s*\w+\s*\(} $line] && ![string match *values* $line]} {
            set table ""
        }
        if {$table ni {setup hold output} || ![string match *\"* $line]} continue
        foreach {- numbers} [regexp -all -inline {"([^"]*)"} $line] {
            foreach number [split $numbers ,] {
                set number [string trim $number]
                if {![string is double -strict $number]} {
                    error "$file: unparsed value '$number' in $group $table"
                }
                set key [list $group $table]
                if {[dict exists $values $key]} {
                    lassign [dict get $values $key] low high
                    set number [expr {double($number)}]
                    dict set values $key [list [expr {min($low, $number)}] [expr {max($high, $number)}]]
                } else {
                    dict set values $key [list $number $number]
                }
            }
        }
    }
    close $channel
    return $values
}

# PATH SPLIT
# Cell and wire delay of the worst path to one pin, from launch clock pin to
# the pin, taken from the report's lines. An output pin line (with a load)
# closes a cell arc and an input pin line a wire.
proc path_split {corner args} {
    with_output_to_variable report [list report_checks {*}$args -path_delay max -corner $corner \
                                        -digits 6 -fields {cap slew input_pins}]
    set cell 0.0
    set wire 0.0
    set first ""
    set last ""
    set launch ""
    set inside 0
    foreach line [split $report "\n"] {
        if {[string match "*data arrival time*" $line]} break
        if {[string match "*clock network delay*" $line]} {
            set inside 1
            continue
        }
        if {!$inside || ![regexp {^([-0-9.\s]+)\s[\^v]\s+\S+\s+\(} $line -> numbers]} continue
        set numbers [regexp -all -inline {\S+} $numbers]
        lassign [lrange $numbers end-1 end] delay time
        if {$first eq ""} {
            set first $time
        } elseif {[llength $numbers] == 4} {
            set cell [expr {$cell + $delay}]
            if {$launch eq ""} {set launch $delay}
        } elseif {[llength $numbers] == 3} {
            set wire [expr {$wire + $delay}]
        } else {
            error "unparsed path line ($args): $line"
        }
        set last $time
    }
    if {$first eq "" || $last eq "" || abs($cell + $wire - ($last - $first)) > 0.002} {
        error "path $args: cell and wire delay do not add up to the path"
    }
    list [expr {$last - $first}] $cell $wire $launch
}

# Worst path of each endpoint, the worst first
proc endpoint_paths {pins side corner} {
    find_timing_paths -to $pins -path_delay $side -corner $corner -sort_by_slack \
        -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1
}

# The port that drives a pin through buffers and inverters, if any
proc source_port {pin} {
    set net [get_nets -quiet -of_objects $pin]
    for {set step 0} {$step < 50 && $net ne ""} {incr step} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} {
            return [get_full_name [lindex $ports 0]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} [get_property $cell ref_name]] || [llength $input] != 1} {
            return ""
        }
        set net [get_nets -quiet -of_objects $input]
    }
    return ""
}

proc tied {pin} {
    global tie_cell
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "[get_full_name $pin] is not connected"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq $tie_cell} {
            return 1
        }
    }
    return 0
}

# MACROS
set masters [list $top_store $fifo_store $flag_store]
set liberty {}
foreach master $masters {
    set files [glob -nocomplain $views/${master}_*.lib]
    if {[llength $files] != 1} {
        error "expected one Liberty view of $master in $views, found [llength $files]"
    }
    dict set liberty $master [liberty_values [lindex $files 0]]
    set instances [get_cells -quiet -filter "ref_name == $master"]
    if {![llength $instances]} {
        error "no instance of $master"
    }
    dict set macros $master [lsort [lmap inst $instances {get_full_name $inst}]]
}

# INPUT PINS
set rows {}
foreach master $masters {
    foreach name [dict get $macros $master] {
        foreach group $input_groups {
            set pins [get_pins -quiet $name/$group*]
            if {![llength $pins]} {
                error "$name has no $group pins"
            }
            foreach check {setup hold} {
                if {![dict exists $liberty $master [list $group $check]]} {
                    error "no $check value for $group in the Liberty view of $master"
                }
            }
            set active {}
            foreach pin $pins {
                if {![tied $pin]} {lappend active $pin}
            }
            set row [dict create macro $name master $master group $group pins [llength $pins] \
                         tied [expr {[llength $pins] - [llength $active]}]]
            if {![llength $active]} {
                lappend rows $row
                continue
            }
            foreach {check corner side} [list setup $setup_corner max hold $hold_corner min] {
                if {$corner ni $corners} continue
                set paths [endpoint_paths $active $side $corner]
                set ends [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
                if {[llength $ends] != [llength $active]} {
                    error "$name $group: [llength $ends] of [llength $active] pins have a $check path at $corner"
                }
                set worst [lindex $paths 0]
                dict set row $check [get_property $worst slack]
                dict set row ${check}_used [ns [$worst margin]]
                if {$check eq "setup"} {
                    dict set row start [get_full_name [get_property $worst startpoint]]
                    dict set row end [get_full_name [get_property $worst endpoint]]
                    dict set row split [path_split $corner -to [get_property $worst endpoint]]
                }
            }
            lappend rows $row
        }
    }
}

# READ PATHS
set reads {}
foreach master $masters {
    foreach name [dict get $macros $master] {
        foreach group $output_groups {
            set pins [get_pins -quiet $name/$group*]
            set row [dict create macro $name master $master group $group]
            foreach {check corner side} [list setup $setup_corner max hold $hold_corner min] {
                if {$corner ni $corners} continue
                set paths [find_timing_paths -through $pins -path_delay $side -corner $corner \
                               -sort_by_slack -group_path_count 1]
                if {![llength $paths]} continue
                set worst [lindex $paths 0]
                dict set row $check [get_property $worst slack]
                if {$check eq "setup"} {
                    dict set row end [get_full_name [get_property $worst endpoint]]
                    dict set row split [path_split $corner -through $pins -to [get_property $worst endpoint]]
                }
            }
            if {[dict size $row] > 3} {
                lappend reads $row
            }
        }
    }
}

# CLOCK GATE ENABLES
# Setup at ss and hold at ff at the enable pin of every clock gate, with the
# flops and SRAM clock pins behind it.
set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ *clkp*"] {
    set name [get_full_name $cell]
    set pin [get_pins -quiet $name/GATE]
    if {![llength $pin]} {
        error "clock gate $name has no GATE pin"
    }
    set row [dict create gate $name master [get_property $cell ref_name]]
    if {[tied $pin]} {
        dict set row tied 1
        lappend gates $row
        continue
    }

    # The spare clock gate takes scan_en as its enable, which the functional
    # mode holds low, so it has no path to time there.
    if {[source_port $pin] eq "scan_en"} {
        dict set row scan_en 1
        lappend gates $row
        continue
    }
    foreach {check corner side} [list setup $setup_corner max hold $hold_corner min] {
        if {$corner ni $corners} continue
        set paths [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            error "clock gate $name: no $check path to its enable at $corner"
        }
        dict set row $check [get_property [lindex $paths 0] slack]
        if {$check eq "setup"} {
            dict set row start [get_full_name [get_property [lindex $paths 0] startpoint]]
        }
    }
    lappend gates $row
}
if {![llength $gates]} {
    error "no clock gate in the layout"
}

# INPUT SLEW
# The project's own limit for the SRAM inputs, because their Liberty is
# characterized to 0.04 ns input slew only.
set sram_slew_limit 0.5
set slew_corners {slow typical fast}
set corner_labels {slow ss typical tt fast ff}
set clock_groups {clk0 clk1}

proc lef_inputs {file} {
    set pins {}
    set name ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} continue
        if {[regexp {^\s*END\s+(\S+)} $line -> end] && $end eq $name} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend pins $name
        }
    }
    close $channel
    return $pins
}

# Worst of the rising and falling slew at one pin, empty if unread
proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 6 $pin]
    set number {([0-9]+\.[0-9]+)}
    if {![regexp "^\\s*(\\S+) \\^ $number:$number v $number:$number\\s*\$" $text -> name - rise - fall]
        || $name ne [get_full_name $pin]} {
        return ""
    }
    expr {max($rise, $fall)}
}

set failures {}
foreach corner $slew_corners {
    if {$corner ni $corners} {
        lappend failures "corner $corner is not in the session"
    }
}

set lef_count {}
foreach master $masters {
    set files [glob -nocomplain $views/$master.lef]
    if {[llength $files] != 1} {
        error "expected one LEF view of $master in $views, found [llength $files]"
    }
    set count 0
    foreach pin [lef_inputs [lindex $files 0]] {
        set group [regsub {\[[0-9]+\]$} $pin ""]
        if {$group in $input_groups} {
            incr count
        } elseif {$group ni $clock_groups} {
            error "input $pin of the LEF view of $master is in no pin group of the report"
        }
    }
    dict set lef_count $master $count
}

# The first slew read before the delays are found can read zero.
sta::find_delays

set slews {}
set above {}
set worst_slew {}
set found_pins 0
set lef_pins 0
set readings 0
foreach master $masters {
    foreach name [dict get $macros $master] {
        set found 0
        foreach group $input_groups {
            set pins [get_pins -quiet $name/$group*]
            incr found [llength $pins]
            set tied_pins [lmap pin $pins {expr {[tied $pin] ? $pin : [continue]}}]
            set row [dict create macro $name group $group pins [llength $pins] tied [llength $tied_pins]]
            foreach corner $slew_corners {
                if {$corner ni $corners} continue
                foreach pin $pins {
                    set pin_name [get_full_name $pin]
                    set slew [pin_slew $pin $corner]

                    # An undriven pin reads zero, a tied one may.
                    if {$slew eq "" || ($slew <= 0.0 && $pin ni $tied_pins)} {
                        lappend failures "no slew at $pin_name at $corner"
                        continue
                    }
                    incr readings
                    if {$slew > $sram_slew_limit} {
                        lappend above [list $corner $pin_name $slew]
                    }
                    if {![dict exists $row $corner] || $slew > [lindex [dict get $row $corner] 0]} {
                        dict set row $corner [list $slew [lindex [split $pin_name /] end]]
                    }
                    if {![dict exists $worst_slew $corner] || $slew > [lindex [dict get $worst_slew $corner] 0]} {
                        dict set worst_slew $corner [list $slew $pin_name]
                    }
                }
            }
            lappend slews $row
        }
        set expected [dict get $lef_count $master]
        if {$found != $expected} {
            lappend failures "$name has $found input pins, its LEF view $expected"
        }
        incr found_pins $found
        incr lef_pins $expected
    }
}

# TABLES
proc slack_text {row key} {
    if {[dict exists $row $key]} {
        return [format %+.3f [dict get $row $key]]
    }
    return n/r
}

proc limit {row check} {
    if {![dict exists $row $check]} {
        return n/r
    }
    format %.3f [expr {[dict get $row ${check}_used] + [dict get $row $check]}]
}

proc rule {widths} {
    join [lmap width $widths {string repeat = $width}] " "
}

proc line {widths values} {
    string trimright [join [lmap width $widths value $values {format %-*s $width $value}] " "]
}

# Row of rows with the lowest value of key
proc worst {rows key} {
    set found {}
    foreach row $rows {
        if {[dict exists $row $key] && ($found eq "" || [dict get $row $key] < [dict get $found $key])} {
            set found $row
        }
    }
    return $found
}

set output {}
lappend output "Layout $database, func mode, setup at $setup_corner, hold at $hold_corner, corners in session: $corners"
lappend output "Limits (max) are the largest SRAM setup (ss), hold (ff) or clock-to-output (ss) time at zero slack."
lappend output ""

set widths {33 26 6 8 8 26 6 8 8 26 8 8}
lappend output [rule $widths]
lappend output [line $widths {"Macro kind" "Worst setup" Group "Setup" "t_su max" "Worst hold" Group "Hold" "t_h max" "Worst read" "Setup" "t_co max"}]
lappend output [rule $widths]
foreach master $masters {
    set kind_rows [lmap row $rows {expr {[dict get $row master] eq $master ? $row : [continue]}}]
    set kind_reads [lmap row $reads {expr {[dict get $row master] eq $master ? $row : [continue]}}]
    set values [list $master]
    foreach check {setup hold} {
        set row [worst $kind_rows $check]
        if {$row eq ""} {
            lappend values n/r n/r n/r n/r
        } else {
            lappend values [dict get $row macro] [dict get $row group] [slack_text $row $check] [limit $row $check]
        }
    }
    set row [worst $kind_reads setup]
    if {$row eq ""} {
        lappend values n/r n/r n/r
    } else {
        lappend values [dict get $row macro] [slack_text $row setup] \
            [format %.3f [expr {[lindex [dict get $row split] 3] + [dict get $row setup]}]]
    }
    lappend output [line $widths $values]
}
lappend output [rule $widths]
set row [worst $rows setup]
if {$row ne ""} {
    lappend output "Worst setup into an SRAM: [slack_text $row setup] ns from [dict get $row start] to [dict get $row end]"
}
lappend output ""

set widths {26 6 9 9 8 8 8 6 6 9 8 8}
lappend output [rule $widths]
lappend output [line $widths {Macro Group Pins "Setup ss" "t_su now" "t_su max" "Path ns" "Cell%" "Wire%" "Hold ff" "t_h now" "t_h max"}]
lappend output [rule $widths]
foreach row $rows {
    set pins [dict get $row pins]
    set tied [dict get $row tied]
    if {$tied == $pins} {
        set count "tied $pins"
    } elseif {$tied} {
        set count "$pins, $tied tied"
    } else {
        set count $pins
    }
    set values [list [dict get $row macro] [dict get $row group] $count]
    if {$tied == $pins} {
        lappend values - - - - - - - - -
    } else {
        lappend values [slack_text $row setup] [expr {[dict exists $row setup_used] ? [dict get $row setup_used] : "n/r"}] [limit $row setup]
        if {[dict exists $row split]} {
            lassign [dict get $row split] total cell wire
            lappend values [format %.3f $total] [format %.1f [expr {100.0 * $cell / $total}]] [format %.1f [expr {100.0 * $wire / $total}]]
        } else {
            lappend values n/r n/r n/r
        }
        lappend values [slack_text $row hold] [expr {[dict exists $row hold_used] ? [dict get $row hold_used] : "n/r"}] [limit $row hold]
    }
    lappend output [line $widths $values]
}
lappend output [rule $widths]
lappend output ""

set widths {26 6 9 9 9 8 6 6 9 44}
lappend output [rule $widths]
lappend output [line $widths {Macro Port "Setup ss" "t_co now" "t_co max" "Path ns" "Cell%" "Wire%" "Hold ff" "Worst setup endpoint"}]
lappend output [rule $widths]
foreach row $reads {
    set values [list [dict get $row macro] [dict get $row group] [slack_text $row setup]]
    if {[dict exists $row split]} {
        lassign [dict get $row split] total cell wire launch
        lappend values [format %.3f $launch] [format %.3f [expr {$launch + [dict get $row setup]}]] \
            [format %.3f $total] [format %.1f [expr {100.0 * $cell / $total}]] [format %.1f [expr {100.0 * $wire / $total}]]
    } else {
        lappend values n/r n/r n/r n/r n/r
    }
    lappend values [slack_text $row hold] [expr {[dict exists $row end] ? [dict get $row end] : "n/r"}]
    lappend output [line $widths $values]
}
lappend output [rule $widths]
lappend output ""

set widths {34 6 15 15 15}
lappend output [rule $widths]
lappend output [line $widths {"Macro (typical Liberty)" Group "Setup ns" "Hold ns" "Clock-to-out ns"}]
lappend output [rule $widths]
foreach master $masters {
    foreach group [concat $input_groups $output_groups] {
        set values [list $master $group]
        foreach check {setup hold output} {
            set key [list $group $check]
            if {[dict exists $liberty $master $key]} {
                lassign [dict get $liberty $master $key] low high
                lappend values [expr {$low == $high ? $low : "$low to $high"}]
            } else {
                lappend values -
            }
        }
        lappend output [line $widths $values]
    }
}
lappend output [rule $widths]

lappend output ""
set widths {48 26 9 9 50}
lappend output [rule $widths]
lappend output [line $widths {"Clock gate" Cell "Setup ss" "Hold ff" "Worst setup startpoint"}]
lappend output [rule $widths]
foreach row [lsort -command {apply {{a b} {
        expr {[dict exists $a setup] && [dict exists $b setup] ? ([dict get $a setup] < [dict get $b setup] ? -1 : 1) : 0}}}} $gates] {
    if {[dict exists $row tied]} {
        lappend output [line $widths [list [dict get $row gate] [dict get $row master] tied tied -]]
        continue
    }
    if {[dict exists $row scan_en]} {
        lappend output [line $widths [list [dict get $row gate] [dict get $row master] scan_en scan_en scan_en]]
        continue
    }
    lappend output [line $widths [list [dict get $row gate] [dict get $row master] [slack_text $row setup] \
        [slack_text $row hold] [expr {[dict exists $row start] ? [dict get $row start] : "n/r"}]]]
}
lappend output [rule $widths]
set row [worst $gates setup]
if {$row ne ""} {
    lappend output "Worst setup at a clock gate enable: [slack_text $row setup] ns at [dict get $row gate], [llength $gates] gates"
}

lappend output ""
lappend output "SRAM input slew, the worst of rise and fall in each pin group, against the limit of [format %.3f $sram_slew_limit] ns"
set widths {26 6 9 8 10 8 10 8 10}
set heading {Macro Group Pins}
foreach corner $slew_corners {
    lappend heading "Slew [dict get $corner_labels $corner]" Pin
}
lappend output [rule $widths]
lappend output [line $widths $heading]
lappend output [rule $widths]
foreach row $slews {
    set pins [dict get $row pins]
    set tied [dict get $row tied]
    set values [list [dict get $row macro] [dict get $row group] \
                    [expr {$tied == $pins ? "tied $pins" : ($tied ? "$pins, $tied tied" : $pins)}]]
    foreach corner $slew_corners {
        if {[dict exists $row $corner]} {
            lassign [dict get $row $corner] slew pin
            lappend values [format %.3f $slew] $pin
        } else {
            lappend values n/r n/r
        }
    }
    lappend output [line $widths $values]
}
lappend output [rule $widths]

# VERDICT
set summary {}
foreach corner $slew_corners {
    if {[dict exists $worst_slew $corner]} {
        lassign [dict get $worst_slew $corner] slew pin
        lappend summary "Worst SRAM input slew at [dict get $corner_labels $corner]: [format %.3f $slew] ns at $pin"
    }
}
foreach item [lsort -real -decreasing -index 2 $above] {
    lassign $item corner pin slew
    lappend summary "Above [format %.3f $sram_slew_limit] ns at [dict get $corner_labels $corner]: $pin [format %.3f $slew] ns"
}
if {$found_pins != $lef_pins} {
    lappend failures "$found_pins SRAM input pins found, $lef_pins in the LEF views"
}
foreach failure $failures {
    lappend summary "Incomplete: $failure"
}
set labels [join [lmap corner $slew_corners {dict get $corner_labels $corner}] ", "]
if {![llength $above] && ![llength $failures]} {
    lappend summary "SRAM input slew PASS: $found_pins input pins of [llength [concat {*}[dict values $macros]]] macros, as in their LEF views, none above [format %.3f $sram_slew_limit] ns at $labels"
} else {
    lappend summary "SRAM input slew FAIL: [llength $above] of $readings readings above [format %.3f $sram_slew_limit] ns ($found_pins pins at $labels), [llength $failures] incomplete"
}
lappend output {*}$summary

set channel [open $table_file w]
puts $channel [join $output "\n"]
close $channel
puts [join $summary "\n"]
if {[llength $above] || [llength $failures]} {
    exit 1
}
