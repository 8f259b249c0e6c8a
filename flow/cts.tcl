source flow/config.tcl
set database $build/3_5_place_detail.odb
set corners {slow fast}
source flow/open.tcl

set block [ord::get_db_block]

# CLOCK GATES
# Each gate stands at the centre of the clock pins that it drives, so that
# its branch is short and a closed gate stops its buffers too. A second
# pass lets a gate that drives gates follow their new places.
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match *clkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate [concat $gates $gates] {
    set output [$gate findITerm GCLK]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach sink [[$output getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [pin_centre $sink] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    set box [$gate getBBox]
    set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# CLOCK TREES
# The SRAM clock pins are sinks of the register trees like any flop, so the
# macros are clocked close to the logic around them.
estimate_parasitics -placement
clock_tree_synthesis -max_slew $clock_slew -max_skew $clock_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# The channels beside the SRAMs are blocked for cells, so a leaf buffer can
# stand 240 um from the clock pin that it drives alone. With buf_4 that pin
# read 153 ps at typical, over the limit of 150, so these buffers get buf_8.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {[regexp {__(clk)?buf_[1-6]$} [[$buffer getMaster] getName]]} {
            replace_cell [$buffer getName] $sram_clock_buffer
        }
    }
}

# INSERTION TARGET
# The SoC balances its tree to the block's mean clk arrival, so the tree is
# built to a target. Delay cells go in right behind the clk pin one at a
# time, each the kind that brings the slow and fast means nearest to the
# aim, until none brings them nearer. The pin's net drives the tree through
# one buffer, so every register sees the shift at that buffer's output.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_net [$block findNet clk]
set port_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
if {[llength $port_loads] != 1} {
    error "insertion target: the clk pin drives [llength $port_loads] cells, not one buffer"
}
set first_buffer [[lindex $port_loads 0] getInst]
foreach iterm [$first_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set reference [$first_buffer getName]/[[$iterm getMTerm] getName]
    } elseif {[$iterm isInputSignal]} {
        set first_input [[$iterm getMTerm] getName]
    }
}

proc reference_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    # Behind an inverter the rising clock edge falls at the pin.
    if {[regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                return [expr {($early + $late) / 2}]
            }
        }
    }
    error "insertion target: no clk arrival at $pin in $corner"
}

proc target_error {shift} {
    global clock_arrival_aim clock_arrival_window base
    set error 0.0
    foreach corner {slow fast} {
        set miss [expr {[dict get $base $corner] + [dict get $shift $corner] - [dict get $clock_arrival_aim $corner]}]
        set error [expr {$error + pow($miss / [dict get $clock_arrival_window $corner], 2)}]
    }
    return $error
}

# The chain ends at the buffer's input, and each new cell goes in ahead of
# the buffer, next to it.
proc add_delay_cell {master index} {
    global block first_buffer first_input
    set input [$first_buffer findITerm $first_input]
    set source [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_delay_$index]
    $cell setLocation {*}[$first_buffer getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_delay_net_$index]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $source
    return [list $cell $net $source $input]
}

proc remove_delay_cell {added} {
    lassign $added cell net source input
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

set base {}
set reference_base {}
foreach corner {slow fast} {
    dict set base $corner [mean_clock_arrival clk $corner]
    dict set reference_base $corner [reference_arrival $reference $corner]
}
set shift {slow 0.0 fast 0.0}
set best [target_error $shift]
set delay_cells {}
for {set count 0} {$count < $clock_delay_limit} {incr count} {
    set choice ""
    foreach master $clock_delay_cells {
        set added [add_delay_cell $master $count]
        estimate_parasitics -placement
        set trial {}
        foreach corner {slow fast} {
            dict set trial $corner [expr {[reference_arrival $reference $corner] - [dict get $reference_base $corner]}]
        }
        set error [target_error $trial]
        puts [format "insertion target: %s as cell %d shifts ss %.3f ff %.3f, error %.2f" $master $count \
                  [dict get $trial slow] [dict get $trial fast] $error]
        if {$error < $best} {
            set best $error
            set choice $master
            set choice_shift $trial
        }
        remove_delay_cell $added
    }
    if {$choice eq ""} break
    add_delay_cell $choice $count
    lappend delay_cells $choice
    set shift $choice_shift
}
global_connect
detailed_placement
estimate_parasitics -placement
set report [open $build/4_1_cts_target.rpt w]
puts $report "delay cells behind the clk pin: [llength $delay_cells] ($delay_cells)"
foreach corner {slow fast} {
    puts $report [format "%s: mean clk arrival %.3f ns before, %.3f after, aim %.3f" $corner \
        [dict get $base $corner] [mean_clock_arrival clk $corner] [dict get $clock_arrival_aim $corner]]
}
close $report

source flow/pclk_tree.tcl

# PORT BUDGETS
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 3 > $build/4_1_cts_latency.rpt
report_clock_skew -digits 3 >> $build/4_1_cts_latency.rpt
report_cts -out_file $build/4_1_cts.rpt

write_db $build/4_1_cts.odb
