source flow/config.tcl
set database $build/6_final.odb
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/open.tcl

foreach corner $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : $build}]

# NEW PCLK TREE
# Settled on routed and extracted trials (release 1.2 run record). Cells in
# microns, each driven by the pclk pin, another tree cell or a gate's output.
# One driver feeds u_apb.u_cg, the delayed branch to the one-gate groups and
# the delayed free leaf, so that the free, one-gate and two-gate registers
# arrive together at ff. The holding registers behind gates 1 and 2 come one
# stage later, since their paths from the APB inputs are long, while those
# behind gates 3 and 4 take pwdata through one gate and stay near the mean
# for input hold. Every gate drives its registers through clustered leaves,
# since a gate's own edge is too slow for the clock pin slew limit.
set tree_cells {
    pclk_tree_root         sky130_fd_sc_hd__clkbuf_8       2360.72 1656.48 pin
    pclk_tree_late         sky130_fd_sc_hd__clkbuf_8       2568.64 1659.20 pclk_tree_root
    pclk_tree_free_delay_0 sky130_fd_sc_hd__clkdlybuf4s25_1 2374.98 1645.60 pclk_tree_root
    pclk_tree_free_delay_1 sky130_fd_sc_hd__clkbuf_2       2373.14 1645.60 pclk_tree_free_delay_0
    pclk_tree_free         sky130_fd_sc_hd__clkbuf_8       2380.96 1645.60 pclk_tree_free_delay_1
    pclk_tree_holding      sky130_fd_sc_hd__clkbuf_16      2430.18 1615.68 u_apb.u_cg.u_cell
    pclk_tree_leaf_1_0     sky130_fd_sc_hd__clkbuf_8       2402.58 1612.96 u_apb.clockgate$_1
    pclk_tree_leaf_2_0     sky130_fd_sc_hd__clkbuf_8       2425.12 1615.68 u_apb.clockgate$_2
    pclk_tree_leaf_3_0     sky130_fd_sc_hd__clkbuf_8       2453.64 1637.44 u_apb.clockgate$_3
    pclk_tree_leaf_4_0     sky130_fd_sc_hd__clkbuf_8       2446.28 1640.16 u_apb.clockgate$_4
    pclk_tree_leaf_4_1     sky130_fd_sc_hd__clkbuf_8       2522.64 1648.32 u_apb.clockgate$_4
    pclk_tree_leaf_5_0     sky130_fd_sc_hd__clkbuf_8       2469.28 1653.76 u_apb.clockgate$_5
    pclk_tree_leaf_5_1     sky130_fd_sc_hd__clkbuf_8       2614.18 1651.04 u_apb.clockgate$_5
    pclk_tree_leaf_6_0     sky130_fd_sc_hd__clkbuf_8       2568.64 1656.48 u_apb.clockgate$_6
    pclk_tree_leaf_6_1     sky130_fd_sc_hd__clkbuf_8       2660.18 1651.04 u_apb.clockgate$_6
}

# Clock pins of the APB gates, by driver
set gate_clocks {
    u_apb.u_cg.u_cell   pclk_tree_root
    u_apb.clockgate$_1  pclk_tree_holding
    u_apb.clockgate$_2  pclk_tree_holding
    u_apb.clockgate$_3  u_apb.u_cg.u_cell
    u_apb.clockgate$_4  u_apb.u_cg.u_cell
    u_apb.clockgate$_5  pclk_tree_late
    u_apb.clockgate$_6  pclk_tree_late
}

# Registers behind each gate, and the free ones, split west to east over
# their leaves
set register_clocks {
    free                pclk_tree_free
    u_apb.clockgate$_1  pclk_tree_leaf_1_0
    u_apb.clockgate$_2  pclk_tree_leaf_2_0
    u_apb.clockgate$_3  pclk_tree_leaf_3_0
    u_apb.clockgate$_4  {pclk_tree_leaf_4_0 pclk_tree_leaf_4_1}
    u_apb.clockgate$_5  {pclk_tree_leaf_5_0 pclk_tree_leaf_5_1}
    u_apb.clockgate$_6  {pclk_tree_leaf_6_0 pclk_tree_leaf_6_1}
}
if {[info exists ::env(ECO_TREE)]} {
    source $::env(ECO_TREE)
}

# TIMING REPORT
# Mean arrivals, arrival by register group, and the worst APB port, pclk and
# clk paths at each corner.
proc corner_slack {paths} {
    set worst none
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne "none"} {
        set worst [format %.3f $worst]
    }
    return $worst
}
proc report_timing {channel label} {
    global corners registers
    foreach corner $corners {
        puts $channel [format "%s: mean arrival %s pclk %.3f clk %.3f" $label $corner \
                           [mean_clock_arrival pclk $corner] [mean_clock_arrival clk $corner]]
    }
    set group_of {}
    dict for {group iterms} $registers {
        foreach iterm $iterms {
            dict set group_of [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $group
        }
    }
    foreach corner $corners {
        set groups {}
        set slews {}
        foreach pin [all_registers -rise_clock pclk -edge_triggered -clock_pins] {
            set group [dict get $group_of [string map {\\ {}} [get_full_name $pin]]]
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {[regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                dict lappend groups $group [expr {($early + $late) / 2}]
            }
            with_output_to_variable text {report_slews -corner $corner -digits 4 $pin}
            if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
                dict lappend slews $group [expr {max($rise, $fall)}]
            }
        }
        foreach group [lsort [dict keys $groups]] {
            set values [dict get $groups $group]
            set count [llength $values]
            puts $channel [format "%s: arrival %s %-20s %3d registers mean %.3f min %.3f max %.3f, slew %.3f" $label $corner $group $count \
                [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [tcl::mathfunc::max {*}[dict get $slews $group]]]
        }
    }
    set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
    set apb_outputs [get_ports {prdata* pready pslverr}]
    foreach corner $corners {
        foreach side {max min} {
            set worst {}
            set pclk_pins [all_registers -clock pclk -data_pins]
            set clk_pins [all_registers -clock clk -data_pins]
            foreach {name from to} [list outputs [all_clocks] $apb_outputs \
                                        pclk [all_clocks] $pclk_pins pclk_async [all_clocks] [all_registers -clock pclk -async_pins] \
                                        clk [get_clocks clk] $clk_pins clk_async [all_clocks] [all_registers -clock clk -async_pins] \
                                        pclk_to_clk [get_clocks pclk] $clk_pins] {
                lappend worst "$name [corner_slack [find_timing_paths -from $from -to $to -corner $corner -path_delay $side \
                                                      -group_path_count 1000 -endpoint_path_count 1]]"
            }
            set inputs [corner_slack [find_timing_paths -from $apb_inputs -corner $corner -path_delay $side \
                                          -group_path_count 1000 -endpoint_path_count 1]]
            puts $channel "$label: slack $corner $side inputs $inputs, [join $worst {, }]"
        }
    }
}

# Nets, buffers, wire and levels from the pclk pin to the registers
proc tree_stats {channel label} {
    global block unit
    set nets 0
    set buffers 0
    set wire 0
    set levels {}
    set front [list [list [$block findNet pclk] 0]]
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net depth
        incr nets
        if {[$net getWire] ne "NULL"} {
            incr wire [[$net getWire] getLength]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend levels $depth
                continue
            }
            if {![is_gate $inst]} {
                incr buffers
            }
            lappend front [list [[output_of $inst] getNet] [expr {$depth + 1}]]
        }
    }
    puts $channel [format "%s: tree %d nets, %d buffers, %.0f um of wire, %d to %d levels, %d registers" $label \
                       $nets $buffers [expr {double($wire) / $unit}] [tcl::mathfunc::min {*}$levels] \
                       [tcl::mathfunc::max {*}$levels] [llength $levels]]
}

# RELEASE 1.1 TREE
# Buffers and inverters from the pin down to the registers, through the gates
proc is_gate {inst} {
    string match *clkp* [[$inst getMaster] getName]
}
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match *__sdf* $master] || [string match *__sedf* $master] || [string match *__df* $master]}
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "pclk tree: [$inst getName] has no output"
}

set old_cells {}
set gate_pins {}
set registers {}
proc walk {net gate} {
    global old_cells gate_pins registers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[is_gate $inst]} {
            dict set gate_pins $name $iterm
            walk [[output_of $inst] getNet] $name
        } elseif {[is_register $inst]} {
            dict lappend registers $gate $iterm
        } elseif {[regexp {__(clk)?(buf|inv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend old_cells $inst
            walk [[output_of $inst] getNet] $gate
        } else {
            error "pclk tree: unexpected load $name/[[$iterm getMTerm] getName]"
        }
    }
}
walk [$block findNet pclk] free
puts "pclk tree: [llength $old_cells] buffers and inverters, [dict size $gate_pins] gates"
dict for {group pins} $registers {
    puts "pclk tree: [llength $pins] registers behind $group"
}
set old_names [lmap inst $old_cells {$inst getName}]
set report [open $out/7_1_pclk_eco.rpt w]
tree_stats $report before
report_timing $report before

# Fillers go, and come back in the fill stage.
remove_fillers
global_route -start_incremental

# REMOVAL
set touched {}
set old_nets {}
foreach inst $old_cells {
    set net [[output_of $inst] getNet]
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
            dict set touched [$input getName] 1
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    lappend old_nets $net
}

# BUILDING
proc source_net {driver} {
    global block
    if {$driver eq "pin"} {
        return [$block findNet pclk]
    }
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        error "pclk tree: no driver $driver"
    }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} {
        error "pclk tree: $driver drives no net"
    }
    return $net
}
set new_cells {}
foreach {name master x y driver} $tree_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend new_cells $inst
}
foreach {name master x y driver} $tree_cells {
    [[$block findInst $name] findITerm A] connect [source_net $driver]
}
foreach {gate driver} $gate_clocks {
    set iterm [dict get $gate_pins $gate]
    $iterm disconnect
    $iterm connect [source_net $driver]
}
dict for {group leaves} $register_clocks {
    set pins [lsort -real -index 0 [lmap iterm [dict get $registers $group] {
        lassign [$iterm getAvgXY] found x y
        list $x $iterm
    }]]
    set count [llength $pins]
    set index 0
    foreach item $pins {
        set leaf [lindex $leaves [expr {$index * [llength $leaves] / $count}]]
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect [source_net $leaf]
        incr index
    }
}
foreach net [list [$block findNet pclk] {*}[lmap gate [dict keys $gate_pins] {[output_of [$block findInst $gate]] getNet}]] {
    dict set touched [$net getName] 1
}
foreach net $old_nets {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "pclk tree: [$net getName] still has pins"
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# PLACEMENT AND ROUTING
# Only new cells move. The placement is written before the route for the
# frozen check, and the nets at every changed pin are routed again.
proc place_new {new_cells} {
    global block out tie_cell
    set fixed {}
    foreach inst [$block getInsts] {
        if {$inst in $new_cells} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    check_placement
    npc_check
    write_def $out/7_1_pclk_placed.def
}

# Two abutted cells with NPC tabs can leave a notch under npc.2, which the
# router does not see. The fixed places were chosen clear of them, so a pair
# stops the stage.
proc npc_check {} {
    global block unit out cell_gds
    set file $out/7_1_placement.txt
    set channel [open $file w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        puts $channel [format "%s %s %.4f %.4f %s %.4f %.4f" [$inst getName] [$master getName] \
            [expr {double($x) / $unit}] [expr {double($y) / $unit}] [$inst getOrient] \
            [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]]
    }
    close $channel
    set pairs [exec python3 flow/npc_check.py --cells-gds $cell_gds --placement $file 2>@ stderr]
    if {$pairs ne ""} {
        error "pclk tree: npc.2 notches between [join [split $pairs "\n"] {, }]"
    }
}
proc route_touched {touched} {
    global block out
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $out/7_1_congestion.rpt
    detailed_route -output_drc $out/7_1_route_drc.rpt -verbose 1
    check_antennas -report_file $out/7_1_antennas.rpt
}
place_new $new_cells
route_touched $touched

# TIMING ON EXTRACTED WIRES
# The port budgets follow the new tree, so the constraints are read again
# after every change to it.
proc extract_and_read {prefix} {
    global rc_rules corners sdc_file
    foreach {rules corner} {max slow nom typical min fast} {
        extract_parasitics -ext_model_file $rc_rules.$rules.calibre
        write_spef ${prefix}_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
extract_and_read $out/7_1_pclk_eco

# PCLK REPAIR
# Only pclk paths are mended, so every instance outside their cones is
# dont_touch. Hold is padded to the ECO margin with a delay cell ahead of the
# capturing pin. The tree leaves pclk setup several ns to spare, so a setup
# miss stops the stage rather than being repaired.
proc worst_slack {pins side} {
    set worst ""
    foreach corner {slow fast} {
        foreach path [find_timing_paths -to $pins -corner $corner -path_delay $side \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
set pclk_pins [concat [all_registers -clock pclk -data_pins] [all_registers -clock pclk -async_pins]]
set apb_outputs [get_ports {prdata* pready pslverr}]
if {[worst_slack [concat $pclk_pins $apb_outputs] max] < 0} {
    error "pclk repair: a pclk path misses setup"
}
if {[worst_slack $apb_outputs min] < $eco_hold_margin} {
    error "pclk repair: an APB output is under the hold margin"
}
set pclk_cells {}
foreach cell [get_fanin -to [concat $pclk_pins $apb_outputs] -only_cells] {
    dict set pclk_cells [get_full_name $cell] 1
}
set short_pins {}
foreach pin [all_registers -clock pclk -data_pins] {
    set slack [worst_slack $pin min]
    if {$slack ne "" && $slack < $eco_hold_margin} {
        lappend short_pins $pin $slack
    }
}
set hold_cells {}
set touched {}
if {[llength $short_pins]} {
    set other_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $pclk_cells [string map {\\ {}} [$inst getName]]]} continue
        $inst setDoNotTouch 1
        lappend other_cells $inst
    }
    global_route -start_incremental
    foreach {pin slack} $short_pins {
        set name pclk_hold_[llength $hold_cells]
        dict set touched [get_full_name [get_nets -of_objects $pin]] 1
        set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
                      -buffer_name $name -net_name ${name}_net]
        lappend hold_cells $cell
        puts [format "pclk repair: %s ahead of %s at %.3f ns" [get_full_name $cell] [get_full_name $pin] $slack]
    }
    foreach inst $other_cells {
        $inst setDoNotTouch 0
    }
}
puts "pclk repair: [llength $hold_cells] hold cells"
if {[llength $hold_cells]} {
    set added [lmap name [lmap cell $hold_cells {get_full_name $cell}] {$block findInst $name}]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    place_new $added
    route_touched $touched
    extract_and_read $out/7_1_pclk_eco
    lappend new_cells {*}$added
}

# REPORT
puts $report "removed: [llength $old_names] ($old_names)"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "added: %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
tree_stats $report after
report_timing $report after
close $report
write_db $out/7_1_pclk_eco.odb
