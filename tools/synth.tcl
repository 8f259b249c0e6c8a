# SETTINGS FROM THE MAKE INCLUDE
set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set libs       $::env(SYNTH_LIBS)
set lefs       $::env(SYNTH_LEFS)
set lists      $::env(SYNTH_FILELISTS)
set sdc        $::env(SYNTH_SDC)
set units      $::env(SYNTH_UNITS)
set gate_cell  $::env(SYNTH_CLOCK_GATE)

# LIBRARIES
# The first Liberty sets the time unit, so the macros come last.
set_thread_count $::env(SYNTH_THREADS)
foreach lib $libs {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $lefs {
    read_lef $lef
}

# SOURCES
set files {}
foreach list $lists {
    set channel [open $list]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
        lappend files $line
    }
    close $channel
}
read_rtl -top $top {*}$files

# RULES
# Registers keep their names and their polarity, so the sign-off RTL check and
# the equivalence check can pair them, and scan can be stitched by name.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_keep_hierarchy $units
set_tie_cells -low $::env(SYNTH_TIE_LOW) -high $::env(SYNTH_TIE_HIGH) -per_port

# The wrappers' own gates stay as instantiated. Register enables that are wide
# enough get the test-enabled gate as well.
set_clock_gating -cells $gate_cell -min_bits 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out
synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells_by_unit.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.rpt
write_netlist -flat -paths $out/1_synth.v
write_register_record -flat $out/synth_registers.tsv
