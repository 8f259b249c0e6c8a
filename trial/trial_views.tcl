source flow/config.tcl
set views $::env(TRIAL_VIEWS)
set out   $::env(TRIAL_OUT)

# TRIAL LAYOUT
# The spliced DEF is read back, so that its netlist and antenna check come
# from the file that sign-off judges.
read_lef $tech_lef
read_lef $views/cells/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_def $out/trial.def

write_verilog -remove_cells $fill_cells $out/trial.v
check_antennas -report_file $out/trial_antennas.rpt
