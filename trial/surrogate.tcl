# Surrogate on the release 1.3 base, which has no revision cells: the tie
# cell of one SRAM read address bit drives it high instead of low.
move_pin u_pred.u_mem_top.u_sram2_11303 LO HI
