source flow/config.tcl
set database $build/$::env(FINAL).odb
set ::clock_tree_built 1
source flow/open.tcl

# ABSTRACT
# Each used layer is blocked over the whole block, with the pins cut out.
write_abstract_lef -bloat_occupied_layers $build/$::env(FINAL).lef
