# Modes: flow (layout, scan_en and test_mode free), func and shift. Grades:
# 90 (11.11 ns), 83 (12.0 ns) and 75 (13.33 ns). The files of each mode and
# grade set sdc_mode and sdc_grade before they read this one. The layout is
# built at the 90 MHz grade.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {![info exists sdc_grade]} {
    set sdc_grade 90
}

# The 83 and 90 MHz budgets are those of 75 MHz times 12.0 / 13.33 and
# 11.11 / 13.33, rounded up to 10 ps, so the stream DMA and sequencer keep
# their share of the period.
set grades {
    75 {clk 13.33 stream 6.0  command 6.7  result 5.3  coefficients 6.7}
    83 {clk 12.0  stream 5.41 command 6.04 result 4.78 coefficients 6.04}
    90 {clk 11.11 stream 5.01 command 5.59 result 4.42 coefficients 5.59}
}
set grade [dict get $grades $sdc_grade]

if {$sdc_mode eq "shift"} {
    set clk_period  40.0
    set pclk_period 40.0
} else {
    set clk_period  [dict get $grade clk]
    set pclk_period 20.0
}

# KIT
set kit sky130
if {[llength [get_lib_cells -quiet */sg13g2_buf_2]]} {
    set kit ihp
}
if {$kit eq "ihp"} {
    set driver sg13g2_buf_2
} else {
    set driver sky130_fd_sc_hd__buf_2
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TEST PINS
# Functional mode holds both test pins low.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# The shift mode holds test_mode high and leaves scan_en free, so that its
# port budgets time the enable tree at the last shift edge and at the capture
# edge. Capture at the shift clock is timed in this mode too.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell $driver -pin X [all_inputs]
set_load 0.020 [all_outputs]
# The slew limit is the cell library's own at ss. A slower edge costs its
# load about 0.3 to 0.45 ns per ns, which setup repair takes back where the
# slack is short.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sky130 SRAMs have a typical view only, so they carry 10% in place of 5%.
if {$kit eq "sky130"} {
    set sram_cells [get_lib_cells */sky130_sram_*]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells

    # Their setup times come from the typical view as well, so the checks
    # carry the late derate too.
    set_timing_derate -late  1.10 -cell_check $sram_cells
}

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

if {$sdc_mode eq "shift"} {
    # Every port has 40% of the shift period outside. scan_en counts from
    # both clocks, since chain 0 shifts on pclk.
    set core_inputs  [get_ports {bs_valid bs_data* cmd_valid cmd_data* res_ready coef_ready rst_n scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set core_outputs [get_ports {bs_ready cmd_ready res_valid res_data* coef_valid coef_data* coef_last coef_tag* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set apb_inputs   [get_ports {paddr* psel penable pwrite pwdata* presetn scan_in[0]}]
    set apb_outputs  [get_ports {prdata* pready pslverr scan_out[0]}]
    set_input_delay {*}$core_edge -max 16.0 $core_inputs
    set_input_delay {*}$core_edge -min 0.0 $core_inputs
    set_output_delay {*}$core_edge -max 16.0 $core_outputs
    set_output_delay {*}$core_edge -min 0.0 $core_outputs
    set_input_delay {*}$apb_edge -max 16.0 $apb_inputs
    set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
    set_input_delay {*}$apb_edge -max 16.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]
    set_output_delay {*}$apb_edge -max 16.0 $apb_outputs
    set_output_delay {*}$apb_edge -min 0.0 $apb_outputs
} else {
    # Stream input
    set_input_delay {*}$core_edge -max [dict get $grade stream] [get_ports {bs_valid bs_data*}]
    set_input_delay {*}$core_edge -min 0.0 [get_ports {bs_valid bs_data*}]
    set_output_delay {*}$core_edge -max [dict get $grade stream] [get_ports bs_ready]
    set_output_delay {*}$core_edge -min 0.0 [get_ports bs_ready]

    # Command
    set_input_delay {*}$core_edge -max [dict get $grade command] [get_ports {cmd_valid cmd_data*}]
    set_input_delay {*}$core_edge -min 0.0 [get_ports {cmd_valid cmd_data*}]
    set_output_delay {*}$core_edge -max [dict get $grade command] [get_ports cmd_ready]
    set_output_delay {*}$core_edge -min 0.0 [get_ports cmd_ready]

    # Result
    set_input_delay {*}$core_edge -max [dict get $grade result] [get_ports res_ready]
    set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
    set_output_delay {*}$core_edge -max [dict get $grade result] [get_ports {res_valid res_data*}]
    set_output_delay {*}$core_edge -min 0.0 [get_ports {res_valid res_data*}]

    # Coefficient output
    set_input_delay {*}$core_edge -max [dict get $grade coefficients] [get_ports coef_ready]
    set_input_delay {*}$core_edge -min 0.0 [get_ports coef_ready]
    set_output_delay {*}$core_edge -max [dict get $grade coefficients] [get_ports {coef_valid coef_data* coef_last coef_tag*}]
    set_output_delay {*}$core_edge -min 0.0 [get_ports {coef_valid coef_data* coef_last coef_tag*}]

    # APB
    set_input_delay {*}$apb_edge -max 9.0 [get_ports {paddr* psel penable pwrite pwdata*}]
    set_input_delay {*}$apb_edge -min 0.0 [get_ports {paddr* psel penable pwrite pwdata*}]
    set_output_delay {*}$apb_edge -max 9.0 [get_ports {prdata* pready pslverr}]
    set_output_delay {*}$apb_edge -min 0.0 [get_ports {prdata* pready pslverr}]

    # Scan, 40% of the period outside. Chain 0 runs on pclk and chains 1 to 7
    # on clk. The functional mode holds scan_en low, so there its budget times
    # nothing. The layout bounds it below, and the shift mode times it.
    set clk_scan  [expr {0.4 * $clk_period}]
    set pclk_scan [expr {0.4 * $pclk_period}]
    set_input_delay {*}$core_edge -max $clk_scan [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
    set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
    set_output_delay {*}$core_edge -max $clk_scan [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_input_delay {*}$apb_edge -max $pclk_scan [get_ports scan_in[0]]
    set_input_delay {*}$apb_edge -min 0.0 [get_ports scan_in[0]]
    set_input_delay {*}$apb_edge -max $pclk_scan -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]
    set_output_delay {*}$apb_edge -max $pclk_scan [get_ports scan_out[0]]
    set_output_delay {*}$apb_edge -min 0.0 [get_ports scan_out[0]]
}

# CLOCK CROSSINGS
# The commit handshake and the pending set cross between clk and pclk through
# synchronizers and a qualified copy. Each path is bounded by one period of the
# capturing clock, with clock latency left out, and has no hold check.
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through synchronizers,
# so the port paths are bounded by one period of their clock and have no
# removal check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The layout leaves test_mode free, and it then reaches every reset pin
# through the synchronizer bypass. It is a static pin, bounded like a reset.
# scan_en is held low in the functional mode and changes only in test mode,
# so here it gets the room that the shift mode leaves it: 60% of the 40 ns
# period. At 12.0 ns a budget of 40% of the period left the enable tree of
# 8,000 scan inputs and the spare flops as the worst path of the layout, and
# repair then gave up on the rest. Its hold stays.
if {$sdc_mode eq "flow"} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
    set_max_delay -ignore_clock_latency 24.0 -from [get_ports scan_en]
}
