source flow/config.tcl
set database $build/3_5_place_detail.odb
set corners {slow fast}
source flow/open.tcl

# CLOCK ROOT
# The clk pin sits at the north-east end of the pin row, while the centre of
# its sinks lies in the middle channel. A root buffer at that centre starts
# the tree there, so the far south-west corner is 1.9 mm from the root in
# place of 2.9 mm from the pin.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set sum_x 0
set sum_y 0
set sinks [$clock_net getITerms]
foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_root_buffer]
$root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach sink $sinks {
    $sink disconnect
    $sink connect $root_net
}
[$root findITerm X] connect $root_net
[$root findITerm A] connect $clock_net
global_connect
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

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 3 > $build/4_1_cts_latency.rpt
report_clock_skew -digits 3 >> $build/4_1_cts_latency.rpt
report_cts -out_file $build/4_1_cts.rpt

write_db $build/4_1_cts.odb
