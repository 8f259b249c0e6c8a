source flow/config.tcl
read_db $build/$::env(FINAL).odb

# Supply pins on every cell for the SoC's LVS. Fill cells hold no devices.
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(VIEW_NETLIST)
