source flow/config.tcl
set database $build/2_3_pdn.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flip-flop becomes its scan twin (dfrtp to sdfrtp, edfxtp to
# sedfxtp). The twin has two more pins, so odb can't swap the master in place:
# the instance is made anew under its own name with the same connections.
# SCE goes to scan_en and SCD to the flop's own Q until the chains are
# stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {__(e?df[a-z]+_[0-9]+)$} $name {__s\1} scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "[$inst getName]: $name has no scan twin $scan_name"
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    dict set pins SCE $scan_en
    dict set pins SCD [dict get $pins Q]

    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flops"

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low. They take
# scan_en too, so the shift clock reaches every register behind them.
set tied {}
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || ![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set net [$sce getNet]
    if {$net eq $scan_en} continue
    $sce disconnect
    $sce connect $scan_en
    dict set tied [$net getName] $net
}
foreach net [dict values $tied] {
    if {[llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}
puts "scan: [dict size $tied] tied test enables moved to scan_en"

global_connect

# STARTING UTILIZATION
# Cells, taps and macros of the scan netlist over the core, before any
# repair, for the floorplan check.
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set channel [open $build/2_4_utilization.txt w]
puts $channel [format %.4f [expr {$area / ([$core dx] * double([$core dy]))}]]
close $channel

write_db $build/2_4_scan_swap.odb
