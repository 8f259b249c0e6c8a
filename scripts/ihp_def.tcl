# Sign-off reads the final netlist from a database. The IHP reference is
# never placed, so its synthesized netlist is written as a DEF without
# outline or placement.
foreach lef $::env(IHP_DEF_LEFS) {
    read_lef $lef
}
read_verilog $::env(IHP_DEF_NETLIST)
link_design $::env(IHP_DEF_TOP)
write_def $::env(IHP_DEF_OUT)
