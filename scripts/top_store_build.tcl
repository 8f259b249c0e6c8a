set case $::env(PROOF_CASE)

# The mutant reads the state of the original instead of its own, and its own
# registers are only compared. Both sides then share their logic, which keeps
# the solver clear of two copies of the lanes. capture and the macro read
# words are left to each side, since the mutant may change them.
proc side {name mutant} {
    global case
    # Arrays are read as registers. The column registers are written on six
    # gated clocks, which a memory cannot map to flops, and an unmapped
    # memory would keep a state of its own on each side.
    yosys read_slang -f $case/pred.f --top puffin_pred --no-implicit-memories
    yosys hierarchy -top puffin_pred
    yosys proc
    yosys flatten

    # STORE PORT
    yosys expose -input w:u_mem_top.u_sram0.stored w:u_mem_top.u_sram1.stored
    yosys expose w:u_mem_top.en w:u_mem_top.we w:u_mem_top.addr w:u_mem_top.wdata
    if {$mutant} {
        yosys expose -input w:u_mem_top.u_sram0.read_anyway w:u_mem_top.u_sram1.read_anyway
    }

    yosys memory_map
    yosys opt_clean
    yosys setundef -undriven -zero
    yosys setundef -zero

    # STATE
    set own "w:capture w:u_mem_top.u_sram0.read_word w:u_mem_top.u_sram1.read_word"
    yosys expose {*}$own
    if {$mutant} {
        yosys expose -cut -dff w:* {*}$own %u %u %d
    } else {
        yosys expose -dff w:* {*}$own %u %u %d
    }

    yosys rename puffin_pred $name
    yosys design -stash $name
}

side original 0
side mutant 1

yosys design -copy-from original -as original original
yosys design -copy-from mutant -as mutant mutant
yosys write_json $case/sides.json
yosys write_rtlil $case/sides.il
