source flow/config.tcl
set database $build/4_1_cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# SPARES
# Spare clusters are added once the clock tree is built, since with them in
# place the builder's clk tree came out 0.5 to 1.8 ns later. Lattice points
# stand spare_pitch apart along the diagonals, which covers the plane within
# spare_pitch (Manhattan). A free area farther than spare_reach from every
# point gets a point of its own. The rest of the 200 um budget is for the
# spread of a cluster.
set spare_pitch  170.0
set spare_reach  175.0
set spare_sample 10.0
set large_units  {u_bpl u_ctl u_vlc u_apb}
set apb_registers {u_apb.prdata*}
set standard_cells {
    {inv inv_2 2} {nand2 nand2_1 1} {nor2 nor2_1 1} {nand3 nand3_1 1} {nor3 nor3_1 1}
    {a21oi a21oi_1 1} {o21ai o21ai_1 1} {o22ai o22ai_1 1} {mux2 mux2_1 1} {buf buf_4 2}
    {flop sdfrtp_1 1}
}
set large_cells {
    {inv inv_2 4} {nand2 nand2_1 3} {nor2 nor2_1 3} {nand3 nand3_1 2} {nor3 nor3_1 2}
    {a21oi a21oi_1 2} {o21ai o21ai_1 2} {o22ai o22ai_1 2} {mux2 mux2_1 2} {buf buf_4 3}
    {flop sdfrtp_1 3}
}
set spare_library sky130_fd_sc_hd__
set spare_clock_gate sdlclkp_2
set spare_delay_cell dlygate4sd3_1
set spare_delay_step 0.8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# FREE AREA
# Samples on a grid of spare_sample. Every sample on a row is to be covered,
# and one outside every blockage can also hold a cluster. The rows are
# already cut around the macros and their halos. Repair puts buffers into
# the soft-blocked channels too, so they are covered as well.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([$box yMin] / double($dbu) - $core_y1) / $row_height))}]
    dict lappend row_spans $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc on_row {x y} {
    global row_spans core_y1 row_height
    set index [expr {int(floor(($y - $core_y1) / $row_height))}]
    if {![dict exists $row_spans $index]} {
        return 0
    }
    foreach span [dict get $row_spans $index] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc in_blockage {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

set rows {}
set sites {}
for {set y [expr {$core_y1 + $spare_sample / 2}]} {$y < $core_y2} {set y [expr {$y + $spare_sample}]} {
    for {set x [expr {$core_x1 + $spare_sample / 2}]} {$x < $core_x2} {set x [expr {$x + $spare_sample}]} {
        if {![on_row $x $y]} continue
        lappend rows $x $y
        if {![in_blockage $x $y]} {
            lappend sites $x $y
        }
    }
}
puts [format "spares: %d samples on rows, %d free" [expr {[llength $rows] / 2}] [expr {[llength $sites] / 2}]]

# LATTICE
# The lattice offset that needs the fewest points is searched, points on a
# macro or a blockage move to the nearest free sample, points that only
# cover what others cover are dropped, and samples left farther than
# spare_reach get points of their own.
set samples_file $build/4_2_spare_samples.txt
set channel [open $samples_file w]
foreach {x y} $rows {
    puts $channel [format "%.2f %.2f %d" $x $y [expr {![in_blockage $x $y]}]]
}
close $channel
puts [exec python3 flow/spare_points.py --samples $samples_file --box $core_x1 $core_y1 $core_x2 $core_y2 \
          --pitch $spare_pitch --reach $spare_reach --step $spare_sample --out $build/4_2_spare_points.txt 2>@ stderr]
set points {}
set channel [open $build/4_2_spare_points.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    lappend points [lrange $line 0 1]
}
close $channel

# CLUSTER KINDS
# A point is large where the cells of the large units are the majority of
# the logic cells within its pitch.
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    expr {![regexp {__(tapvpwrvgnd|fill|decap|conb)_} [$master getName]]}
}

set cells {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [lindex [split [$inst getName] .] 0]
}

set kinds {}
foreach point $points {
    lassign $point x y
    set counts {}
    set total 0
    foreach {cx cy unit} $cells {
        if {abs($cx - $x) + abs($cy - $y) <= $spare_pitch} {
            dict incr counts $unit
            incr total
        }
    }
    set large 0
    foreach unit $large_units {
        if {[dict exists $counts $unit]} {
            incr large [dict get $counts $unit]
        }
    }
    lappend kinds [expr {2 * $large > $total ? "large" : "standard"}]
}

# The cluster nearest the APB read data registers clocks its flops on pclk.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    foreach pattern $apb_registers {
        if {[string match $pattern [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x / double($dbu)}]
            set sum_y [expr {$sum_y + $y / double($dbu)}]
            incr count
        }
    }
}
if {$count == 0} {
    error "spares: no register matches $apb_registers"
}
set apb_x [expr {$sum_x / $count}]
set apb_y [expr {$sum_y / $count}]
set best Inf
set index 0
foreach point $points {
    set distance [expr {abs([lindex $point 0] - $apb_x) + abs([lindex $point 1] - $apb_y)}]
    if {$distance < $best} {
        set best $distance
        set apb_index $index
    }
    incr index
}
lset kinds $apb_index apb

# SCAN CHAINS
# The chains are traced from the scan_in ports through the SCD pins, and
# through the buffers and inverter pairs of placement, to the scan_out
# ports. Placement may have replaced a scan_out buffer by an inverter pair.
proc through {inst} {
    if {![regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc follow {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[set output [through $inst]] ne "NULL"} {
            lappend found {*}[follow $output]
        }
    }
    return $found
}

proc drives {net port} {
    if {[$port getNet] eq $net} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [through [$iterm getInst]]
        if {$output ne "NULL" && [drives $output $port]} {
            return 1
        }
    }
    return 0
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [follow $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "spares: chain $chain forks after [llength $order] flops"
        }
        set inst [lindex $next 0]
        lappend order [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $order] == 0 || ![drives $net [$block findBTerm "scan_out\[$chain\]"]]} {
        error "spares: chain $chain does not end at scan_out\[$chain\]"
    }
    lappend chains $order
}

# CELLS
proc spare_master {name} {
    global spare_library
    set master [[ord::get_db] findMaster $spare_library$name]
    if {$master eq "NULL"} {
        error "spares: no master $spare_library$name"
    }
    return $master
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Each cell takes the free stretch of row nearest to the point, the largest
# cells first, so that a cluster stays compact where placement is dense.
# Tie cells keep a site free on each side.
set occupied {}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
proc occupy {inst} {
    global occupied tie_cell
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq $tie_cell ? [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth] : 0}]
    dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    occupy $inst
}
dict for {row_y intervals} $occupied {
    dict set occupied $row_y [lsort -integer -index 0 $intervals]
}

proc free_spot {row_y width target_x} {
    global occupied row_spans core_y1 row_height dbu site
    set index [expr {int(round(($row_y / double($dbu) - $core_y1) / $row_height))}]
    if {![dict exists $row_spans $index]} {
        return {}
    }
    set intervals [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set best {}
    foreach span [dict get $row_spans $index] {
        set left [expr {round([lindex $span 0] * $dbu)}]
        set right [expr {round([lindex $span 1] * $dbu)}]
        set edges [list $left]
        foreach interval $intervals {
            lassign $interval x1 x2
            if {$x2 <= $left || $x1 >= $right} continue
            lappend edges $x1 $x2
        }
        lappend edges $right
        foreach {gap_left gap_right} $edges {
            set gap_left [expr {$left + int(ceil(double($gap_left - $left) / $site)) * $site}]
            if {$gap_right - $gap_left < $width} continue
            set x [expr {$left + int(round(double($target_x - $left) / $site)) * $site}]
            set x [expr {max($gap_left, min($x, $left + int(floor(double($gap_right - $width - $left) / $site)) * $site))}]
            set cost [expr {abs($x - $target_x)}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $x $cost]
            }
        }
    }
    return $best
}

proc place_cluster {insts x y} {
    global dbu row_height core_y1 row_orient occupied tie_cell site
    set target_x [expr {round($x * $dbu)}]
    set target_row [expr {round($core_y1 * $dbu) + int(floor(($y - $core_y1) / $row_height)) * round($row_height * $dbu)}]
    set row_step [expr {round($row_height * $dbu)}]
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set pad [expr {[[$inst getMaster] getName] eq $tie_cell ? $site : 0}]
        set best {}
        for {set step 0} {$step < 40} {incr step} {
            if {$best ne "" && $step * $row_step >= [lindex $best 2]} break
            foreach row_y [lsort -unique [list [expr {$target_row + $step * $row_step}] [expr {$target_row - $step * $row_step}]]] {
                set spot [free_spot $row_y [expr {$width + 2 * $pad}] [expr {$target_x - $width / 2 - $pad}]]
                if {$spot eq ""} continue
                set cost [expr {[lindex $spot 1] + abs($row_y - $target_row)}]
                if {$best eq "" || $cost < [lindex $best 2]} {
                    set best [list [expr {[lindex $spot 0] + $pad}] $row_y $cost]
                }
            }
        }
        if {$best eq ""} {
            error "spares: no free row near ($x, $y) for [$inst getName]"
        }
        lassign $best cell_x row_y
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        occupy $inst
        dict set occupied $row_y [lsort -integer -index 0 [dict get $occupied $row_y]]
    }
}

set plan [open $build/spares.txt w]
set spare_flops {}
set cell_count 0
set cluster 0
foreach point $points kind $kinds {
    lassign $point x y
    set contents [expr {$kind eq "standard" ? $standard_cells : $large_cells}]
    set clock [expr {$kind eq "apb" ? "pclk" : "clk"}]

    set tie [odb::dbInst_create $block [spare_master conb_1] spare_${cluster}_tie]
    set low [new_net spare_${cluster}_tie_lo]
    set high [new_net spare_${cluster}_tie_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    set insts [list $tie]
    set names [list [list spare_${cluster}_tie conb_1]]

    foreach item $contents {
        lassign $item name master_name number
        set master [spare_master $master_name]
        for {set n 0} {$n < $number} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${name}_$n]
            if {$name eq "flop"} {
                [$inst findITerm D] connect $low
                [$inst findITerm RESET_B] connect $high
                lappend spare_flops [list $inst $clock]
            } else {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $low
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend insts $inst
            lappend names [list [$inst getName] $master_name]
        }
    }
    set insts [concat [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} [lrange $insts 1 end]] [list $tie]]
    place_cluster $insts $x $y

    # A net that is dont_touch takes no new pins, so the tie nets are set last.
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    foreach item $names {
        lassign $item name master_name
        puts $plan [format "%d %s %.2f %.2f %s %s" $cluster $kind $x $y $name $spare_library$master_name]
        incr cell_count
    }
    incr cluster
}
close $plan

# STITCHING
# A spare flop joins the chain of its own clock next to the nearest chain
# flop, after it where it can. It goes before that flop where the flop ends
# the chain, so that every chain still ends on a flop with a reset, or where
# the flop is a synchronizer's first stage, whose second stage must follow
# it. SCE takes the scan enable net of that chain flop.
proc insert_before {chain position inst} {
    global chains block
    set order [lindex $chains $chain]
    set next [$block findInst [lindex $order $position]]
    set scd [$next findITerm SCD]
    set net [$scd getNet]
    set q [new_net "[$inst getName]_q"]
    $scd disconnect
    $scd connect $q
    [$inst findITerm Q] connect $q
    [$inst findITerm SCD] connect $net
    lset chains $chain [linsert $order $position [$inst getName]]
}

foreach item $spare_flops {
    lassign $item inst clock
    lassign [$inst getLocation] x y
    set candidates {}
    set chain_list 0
    if {$clock eq "clk"} {
        set chain_list {}
        for {set chain 1} {$chain < $scan_chains} {incr chain} {
            lappend chain_list $chain
        }
    }
    foreach chain $chain_list {
        set position 0
        foreach name [lindex $chains $chain] {
            lassign [[$block findInst $name] getLocation] fx fy
            lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $chain $position]
            incr position
        }
    }
    set done 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance chain position
        set order [lindex $chains $chain]
        set name [lindex $order $position]
        set first_stage [string match $sync_first_stage $name]
        if {$position < [llength $order] - 1 && !$first_stage} {
            set target [expr {$position + 1}]
        } elseif {$position == 0 || ![string match $sync_first_stage [lindex $order $position-1]]} {
            set target $position
        } else {
            continue
        }
        [$inst findITerm SCE] connect [[[$block findInst $name] findITerm SCE] getNet]
        insert_before $chain $target $inst
        set done 1
        break
    }
    if {!$done} {
        error "spares: no place in a $clock chain for [$inst getName]"
    }
}

set report [open $build/scan_chains.txt w]
set chain 0
foreach order $chains {
    foreach name $order {
        puts $report "$chain $name"
    }
    puts "spares: chain $chain has [llength $order] flops"
    incr chain
}
close $report

# LEGALIZING
# Only the spares move. Every other cell, the clock tree too, is locked.
set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCKS
# The main tree is built without the spares, since the builder balanced
# every register to the far ones and came out up to 1.8 ns later. Most
# registers sit behind clock gates, so the free-running tree does not reach
# the spares either. The clk spares get a tree of their own from the clk pin,
# with delay cells ahead of its root that bring their mean arrival to that of
# the registers. That tree cost 2.9 mW of clock power against a goal with
# 0.6 mW to spare, so its root is a clock gate enabled by scan_en alone,
# with its test enable tied low: the spares shift with the chains, and a
# metal change that moves the enable to the HI output of the tie beside the
# gate clocks them in the functional mode. With the enable tied and scan_en
# on the test enable, sign-off's timer found the spares clocked in no mode. The pclk spares stand beside the APB unit and take
# the nearest pin of its free-running leaf net.
proc free_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[free_pins [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
            lappend found [list $net {*}[$inst getLocation]]
        }
    }
    return $found
}

set pclk_pins [free_pins [[$block findBTerm pclk] getNet]]
set clk_spares {}
foreach item $spare_flops {
    lassign $item inst clock
    if {$clock eq "clk"} {
        lappend clk_spares $inst
        continue
    }
    lassign [$inst getLocation] x y
    set best Inf
    foreach pin $pclk_pins {
        lassign $pin net pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    if {$best == Inf} {
        error "spares: no free-running pclk register for [$inst getName]"
    }
    [$inst findITerm CLK] connect $nearest
    puts [format "spares: %s on %s, %.0f um from its nearest register" [$inst getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

set clk_port [[$block findBTerm clk] getNet]
lassign [[[lindex [$clk_port getITerms] 0] getInst] getLocation] x y
set spare_gate [odb::dbInst_create $block [spare_master $spare_clock_gate] clk_spare_gate]
$spare_gate setLocation $x $y
$spare_gate setPlacementStatus PLACED
set enable_tie [odb::dbInst_create $block [spare_master conb_1] clk_spare_enable]
$enable_tie setLocation $x $y
$enable_tie setPlacementStatus PLACED
set enable [new_net clk_spare_enable_lo]
[$enable_tie findITerm LO] connect $enable
[$spare_gate findITerm SCE] connect $enable
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]] && $inst ne $spare_gate} {
        set scan_enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {$scan_enable eq ""} {
    error "spares: no clock gate to take the scan enable from"
}
[$spare_gate findITerm GATE] connect $scan_enable
set spare_root $spare_gate
set spare_clock [odb::dbNet_create $block clk_spare]
$spare_clock setSigType CLOCK
[$spare_gate findITerm CLK] connect $clk_port
[$spare_gate findITerm GCLK] connect $spare_clock
foreach inst $clk_spares {
    [$inst findITerm CLK] connect $spare_clock
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets clk_spare -max_slew $clock_slew -max_skew $clock_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

proc spare_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
            error "spares: no clk arrival at $pin in $corner"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [llength $pins]}
}
set spare_pins [lmap inst $clk_spares {string cat [$inst getName] /CLK}]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set delays 0
while {1} {
    set spare_mean [spare_arrival $spare_pins slow]
    puts [format "spares: mean clk arrival %.3f ns at the spares, %.3f at all registers, ss" $spare_mean $register_mean]
    if {$spare_mean + $spare_delay_step / 2 > $register_mean || $delays >= 12} break
    set input [$spare_root findITerm CLK]
    set source [$input getNet]
    set cell [odb::dbInst_create $block [spare_master $spare_delay_cell] clk_spare_delay_$delays]
    $cell setLocation {*}[$spare_root getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_spare_delay_net_$delays]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $source
    incr delays
    estimate_parasitics -placement
}

# The gate and its tie keep their connections for a metal change to move.
foreach inst [list $spare_gate $enable_tie] {
    $inst setDoNotTouch 1
}
$enable setDoNotTouch 1

# The spare tree's cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
    if {[string match clk_spare_* [$inst getName]] || [string match *clk_spare* [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set large_count [llength [lsearch -all $kinds large]]
puts [format "spares: %d clusters (%d standard, %d large, 1 apb), %d cells, %d flops" [llength $points] \
    [llength [lsearch -all $kinds standard]] $large_count $cell_count [llength $spare_flops]]

# The spares keep their places from here on. Repair had moved a free flop
# by 150 um towards its scan neighbours.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

global_connect
write_db $build/4_2_spares.odb
