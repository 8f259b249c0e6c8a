source flow/config.tcl

# TIMING OF THE CHANGED REGISTERS
# Setup at the slow corner and hold at the fast one, at the D pin of each
# gap_max register, and the slew, load and fanout of the nets that the edit
# made, on the extraction of the layout in PATHS_DEF.
set layout_def $::env(PATHS_DEF)
set spef   $::env(PATHS_SPEF)
set table  $::env(PATHS_TABLE)
source eco/open_def.tcl
foreach corner {slow fast} {
    read_spef -corner $corner ${spef}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set channel [open $table w]
puts $channel "| pin | setup slow (ns) | hold fast (ns) |"
puts $channel "|---|---|---|"
foreach register [lsort [lmap cell [get_cells u_ctl.gap_max*] {get_full_name $cell}]] {
    set pin [get_pins $register/D]
    set setup [get_property [find_timing_paths -to $pin -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
    puts $channel [format "| %s/D | %.3f | %.3f |" $register $setup $hold]
}

# NEW NETS
close $channel
foreach name {u_ctl.gap_clear_n u_ctl.gap_write u_ctl.gap_hold u_ctl.gap_hold_buffered u_ctl.gap_hold_max7} {
    if {[llength [get_nets -quiet $name]] > 0} {
        report_net -digits 3 $name >> $table.nets
    }
}
