source flow/config.tcl
set database $build/2_1_floorplan.odb
source flow/open.tcl

# TAP CELLS
# Rows are cut a halo's width from each macro. Macros stand at least 14 um
# from the core edge, so the rows beside them still get taps.
tapcell -tapcell_master $tap_cell -distance 14 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_2_tapcell.odb
