// Revision byte of the ID register, one sky130 tie cell a bit.
module puffin_revision (
    output wire [7:0] revision
);

    // Each bit takes the HI or the LO output of its own cell, so a change of
    // the metal layers alone can set the byte. The byte reads 0x03.
    sky130_fd_sc_hd__conb_1 u_bit0 (.HI (revision[0]), .LO ());
    sky130_fd_sc_hd__conb_1 u_bit1 (.HI (revision[1]), .LO ());
    sky130_fd_sc_hd__conb_1 u_bit2 (.HI (), .LO (revision[2]));
    sky130_fd_sc_hd__conb_1 u_bit3 (.HI (), .LO (revision[3]));
    sky130_fd_sc_hd__conb_1 u_bit4 (.HI (), .LO (revision[4]));
    sky130_fd_sc_hd__conb_1 u_bit5 (.HI (), .LO (revision[5]));
    sky130_fd_sc_hd__conb_1 u_bit6 (.HI (), .LO (revision[6]));
    sky130_fd_sc_hd__conb_1 u_bit7 (.HI (), .LO (revision[7]));

endmodule
