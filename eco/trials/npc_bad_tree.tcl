# Bad input for the npc.2 check: the free leaf's clkbuf_2 becomes a clkbuf_1
# abutted east of u_apb._155_ (and2_0, mirrored), whose NPC tabs leave a
# notch under 0.27 um. The stage must stop after legalization.
set index [lsearch -exact $tree_cells pclk_tree_free_delay_1]
set tree_cells [lreplace $tree_cells $index [expr {$index + 4}] \
    pclk_tree_free_delay_1 sky130_fd_sc_hd__clkbuf_1 2401.20 1645.60 pclk_tree_free_delay_0]
