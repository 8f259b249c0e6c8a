source flow/config.tcl
set database $build/3_2_scan_stitch.odb
source flow/open.tcl

# GLOBAL PLACEMENT
# Timing driven, from scratch, now that the chains are stitched.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# REVISION BYTE
# Each bit's tie cell stands beside the read data register of its bit. The
# cell and its nets are dont_touch, so that repair leaves them and a metal
# change can later move a bit from one output of its cell to the other.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst "u_apb.u_revision.u_bit$bit"]
    set register [lsearch -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "^u_apb\\.prdata\\\\?\\\[$bit\\\\?\\\]"]
    if {$tie eq "NULL" || $register eq ""} {
        error "revision: no tie cell or read data register for bit $bit"
    }
    lassign [[$block findInst $register] getLocation] x y
    $tie setLocation [expr {$x - [[$tie getMaster] getWidth] - 460}] $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

write_db $build/3_3_place_global.odb
