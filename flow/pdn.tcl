source flow/config.tcl
set database $build/2_2_tapcell.odb
source flow/open.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails under the rows, met4 straps up and met5 straps across. The met5
# straps run through to the west and east edges, where the SoC feeds them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The met5 straps cross the SRAMs and drop onto their met4 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $top_store $fifo_store $flag_store] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# FEED PINS
# One pin on each end of every met5 strap, on the die edge.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
            set height [expr {[$box yMax] - [$box yMin]}]
            foreach x1 [list [$die xMin] [expr {[$die xMax] - $height}]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $x1 [$box yMin] [expr {$x1 + $height}] [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

write_db $build/2_3_pdn.odb
