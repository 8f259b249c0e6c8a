source flow/config.tcl

# MARKS OF THE BASE
# The dont_touch marks and the LOCKED cells of the base database, which its
# DEF does not carry.
read_db $build/6_final.odb
set block [ord::get_db_block]
set channel [open $::env(MARKS) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel "dont_touch_inst [$inst getName]"
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        puts $channel "locked [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "dont_touch_net [$net getName]"
    }
}
close $channel
