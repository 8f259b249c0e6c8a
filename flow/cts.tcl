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
clock_tree_synthesis -max_slew $clock_slew -max_skew $clock_skew -buf_list $clock_tree_cells \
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

# The mean clk arrival is set later, on extracted wires, by delay cells
# behind the clk pin (flow/eco.tcl).
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

source flow/pclk_tree.tcl

# PORT BUDGETS
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 3 > $build/4_1_cts_latency.rpt
report_clock_skew -digits 3 >> $build/4_1_cts_latency.rpt
report_cts -out_file $build/4_1_cts.rpt

write_db $build/4_1_cts.odb
