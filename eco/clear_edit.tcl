# RELEASE 2.1 EDIT
# The turnaround maximum of release 2.0 loads through seven a22o cells and
# one o21bai. Where the count enable u_ctl._0122_ is low, the a22o cells
# hold gap_max through their A1 input, which the inverted enable
# u_ctl._0123_ drives. A hold signal that is also low on a read-and-clear
# takes its place, so the register loads 0 there and the count keeps
# priority, as in the RTL. Bit 7 holds through the o21bai's B1_N input, which
# takes gap_max[7] gated by the hold signal from a spare mux2.

# BASE NETS
set status    [expect_net u_ctl._0914_ X u_ctl._0089_]
set space     [expect_net u_ctl._0815_ Y u_ctl._0007_]
set counter0  [expect_net u_ctl._0859_ Y u_ctl._0039_]
set low2_n    [expect_net u_ctl._0871_ Y u_ctl._0050_]
set count_n   [expect_net u_ctl._0948_ Y u_ctl._0123_]
set max7      [net_of u_ctl._0956_ B1_N]
if {[net_of u_ctl._0948_ A] ne "u_ctl._0122_"} {
    error "metal: the count enable is not u_ctl._0122_"
}
set loaders {u_ctl._0949_ u_ctl._0950_ u_ctl._0951_ u_ctl._0952_ u_ctl._0953_ u_ctl._0954_ u_ctl._0955_}
foreach cell $loaders {
    expect_net $cell A1 $count_n
}

# CLEAR DECODE
# STATUS at the head with room for its result, counter 0 and bit 2 set.
set decode [use_spare spare_33_nand3_0]
rewire $decode A $status
rewire $decode B $space
rewire $decode C $counter0
rewire $decode Y u_ctl.gap_clear_n

set write [use_spare spare_33_o21ai_0]
rewire $write A1 u_ctl.gap_clear_n
rewire $write A2 $low2_n
rewire $write B1 $count_n
rewire $write Y u_ctl.gap_write

set hold [use_spare spare_33_inv_0]
rewire $hold A u_ctl.gap_write
rewire $hold Y u_ctl.gap_hold

# HOLD SIGNAL
# Eight loads, so through a buffer.
set buffer [use_spare spare_33_buf_0]
rewire $buffer A u_ctl.gap_hold
rewire $buffer X u_ctl.gap_hold_buffered

foreach cell $loaders {
    rewire $cell A1 u_ctl.gap_hold_buffered
}

# BIT 7
# The mux2 keeps A0 on the cluster's tie LO net.
set gate7 [use_spare spare_33_mux2_0]
rewire $gate7 S u_ctl.gap_hold_buffered
rewire $gate7 A1 $max7
rewire $gate7 X u_ctl.gap_hold_max7
rewire u_ctl._0956_ B1_N u_ctl.gap_hold_max7

# REVISION 0x02
move_pin u_apb.u_revision.u_bit0 HI LO
move_pin u_apb.u_revision.u_bit1 LO HI
