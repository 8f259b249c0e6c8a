# KIT
set pdk_libs    $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef    $pdk_libs/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set slow_lib    $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib    $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set site        unithd
set tap_cell    sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell    sky130_fd_sc_hd__conb_1
set diode_cell  sky130_fd_sc_hd__diode_2
set fill_cells  {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set rc_rules    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set dont_use    {*probe* *lpflow*}
set cell_gds    $pdk_libs/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# Run-time copies of the SRAM views and of the cell LEF, made by
# flow/macro_views.py
set build       $::env(BUILD)
set views       $build/views
set cell_lef    $views/cells/sky130_fd_sc_hd.lef
set top_store   sky130_sram_2kbyte_1rw1r_32x512_8
set fifo_store  sky130_sram_1kbyte_1rw1r_32x256_8
set flag_store  sky130_sram_1kbyte_1rw1r_8x1024_8

# FLOORPLAN
# Core of 7174 sites by 607 rows, 3300.04 x 1651.04 um, inside a margin of
# 22 sites and 4 rows.
set core_sites  7174
set core_rows   607
set margin_x    10.12
set margin_y    10.88

# Macro columns in core coordinates, west to east, with the instances of each
# store taken in name order. Every macro side with used pins faces a channel
# of at least 60 um. The lower row stands on the south band.
set band_height 519.52
set top_x       {60.26 803.62 1546.98}
set flag_x      {60.26 575.92 1091.58}
set fifo_x      {1679.92 2219.96 2760.00}
set macro_halo  2.0

# Pins on met2, 10 tracks apart, from the given x (die coordinates) eastwards.
set pin_layer   met2
set pin_pitch   4.6
set pin_width   0.28
set pin_length  1.0
set south_pins {
    {450.0  {bs_valid bs_ready bs_data}}
    {1150.0 {cmd_valid cmd_ready cmd_data}}
    {1500.0 {res_valid res_ready res_data}}
    {2250.0 {coef_valid coef_ready coef_last coef_tag coef_data}}
}
set north_pins {
    {2300.0 {scan_in scan_en test_mode clk rst_n pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr scan_out}}
}

# POWER GRID
set rail_width  0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 3.2
set strap5_pitch 54.4

# ROUTING
# Global-route capacity is cut by a fifth on met1, where the rails and cell
# pins take tracks, and by 0.15 on met2. The upper layers keep all of theirs.
# Cuts of 0.45 and 0.35, with 0.1 above, left some 1,400 tracks of overflow
# over the VLC tables, and 0.2, 0.2 and 0.05 left three. These leave none.
set signal_layers met1-met5
set layer_adjustments {met1 0.2 met2 0.15 met3 0.0 met4 0.0 met5 0.0}
set antenna_margin 30

# SCAN
set scan_chains 8
set scan_band   21.76
set sync_first_stage {*.stage1[$]*}
set scan_out_buffer sky130_fd_sc_hd__buf_2

# PLACEMENT
set place_density 0.45
set place_seed  1

# Setup is repaired to 0.3 ns at placement and on the tree, which the routed
# wires and the tree's final form take back in part, and again to 0.3 ns at
# global route and in the ECO on extracted wires. With the release 4.0 gates
# and repair to 0 at those two stages, sign-off read +0.49 ns at 12.0 ns, under
# the grade's goal of 0.6, on paths from gated registers to free-running ones.
set setup_margin 0.3
set place_setup_margin 0.3
set tree_setup_margin 0.3

# Extracted slews of the routed block stayed within 11% of the placement
# estimates on 99% of the nets above 0.4 ns, and the ECO repairs the rest on
# extracted wires.
set slew_margin 10
set cap_margin 20

# CLOCK TREE
# The slew aim at ss leaves the register clock pins near 110 ps at typical,
# under the limit of 150. The skew bound keeps the port registers near the
# mean arrival. At an aim of 0.17 ns the release 4.0 tree, whose gated
# branches set its depth, came out 0.07 ns above the insertion target at
# ss with no room for delay cells; at 0.15 ns it comes out below it, and the
# delay cells of the ECO bring it to the target.
set clock_slew  0.15
set clock_skew  0.15

# The tree is built of single-stage buffers and inverters. On the first
# release 6.0 placement the builder took a bufinv_16 (0.69 ns at ss) for the
# trunk, and the tree came out 0.48 ns later at ss than the insertion target,
# which the ECO's delay cells can only raise.
set clock_tree_cells {}
foreach cell {buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16
              inv_1 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16 clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16} {
    lappend clock_tree_cells sky130_fd_sc_hd__$cell
}

# Leaf clusters of at most 30 sinks within 80 um, which need fewer and
# smaller clock buffers than clusters bounded by count alone.
set clock_cluster_size 30
set clock_cluster_diameter 80

set sram_clock_buffer sky130_fd_sc_hd__buf_8

# Insertion target: the mean clk arrival of release 1.0 at sign-off, 3.762 ns
# at ss and 1.402 ns at ff, within 0.10 and 0.05 ns. Estimates on the placed
# tree missed sign-off by -0.005 to +0.341 ns from one build to the next, so
# the target is met in the ECO on extracted wires, which sign-off read 0.048
# ns (ss) and 0.044 ns (ff) later on the first release 4.0 layout. The aim is
# set off by as much.
set clock_arrival_aim    {slow 3.714 fast 1.358}
set clock_arrival_window {slow 0.10 fast 0.05}
set clock_delay_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4}
set clock_delay_limit 3

# The pclk tree is rebuilt on the structure of release 1.2. Cell kinds are
# fixed, places follow the sinks, and a leaf takes at most 12 registers. The
# registers named here come one stage later than the rest.
set pclk_root_cell        sky130_fd_sc_hd__clkbuf_8
set pclk_late_cell        sky130_fd_sc_hd__clkbuf_8
set pclk_holding_cell     sky130_fd_sc_hd__clkbuf_16
set pclk_leaf_cell        sky130_fd_sc_hd__clkbuf_8
set pclk_free_delay_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2}
set pclk_leaf_sinks       12
set pclk_holding_registers {u_apb.hold_*}

# Insertion target: the mean pclk arrival of release 1.0 at sign-off, 1.436
# ns at ss and 0.505 ns at ff, within 0.10 and 0.05 ns. On the release 1.3
# placement sign-off read the routed tree 0.004 ns earlier than the estimate
# at ss and 0.018 ns earlier at ff, so the aim is set off by as much. One
# delay cell behind the pin moves the means by about 0.16 and 0.06 ns.
set pclk_arrival_aim      {slow 1.440 fast 0.523}
set pclk_arrival_window   {slow 0.10 fast 0.05}
set pclk_delay_cells      {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set pclk_delay_limit      4

# TIMING REPAIR
# Hold is padded to 0.15 ns on estimated wires, and to 0.10 ns in the ECO on
# extracted ones. At 0.05 ns sign-off read 0.049 ns at a top store data
# input, 43 ps below the flow's extraction.
set hold_margin 0.15
set eco_hold_margin 0.10

# After the ECO's route, a hold buffer is taken out where the worst hold paths
# through it keep 0.12 ns without it.
set hold_trim_margin 0.12
