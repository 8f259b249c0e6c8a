Release 6.0 sign-off
====================

Release 6.0 is a new base layout for the three grades and a drop-in for
release 5.0. Its RTL decodes two places as SMPTE 421M (*VC-1 Compressed
Video Bitstream Format and Decoding Process*) does, where the block had its
own rule: the DC prediction direction on a tie of the gradients and with no
neighbour, and the syntax of an AC escape in mode 3, which takes its level
size code from a new picture parameter, CODING bit 16 (``level_code``).
Sign-off's shift mode now leaves ``scan_en`` free, so the scan enable tree is
timed (*Timing scan_en at sign-off*). The three configurations judge the
one routed layout at 11.11, 12.0 and 13.33 ns, each with a frozen table
against the release 5.0 DEF.

RTL and cases
-------------

The mends are in ``puffin_pred`` (direction and predicted DC), in
``puffin_vlc`` (mode-3 header and fields) and in ``puffin_apb`` (the CODING
bit, its holding register and bit 23 of the parameter set). The decoder still
takes one symbol a cycle and two for an escape. A mode-3 header now takes the
escape code, the mode bits and last, and at the picture's first mode-3
escape the level size code (1 to 6 bits) and the run size. Their lengths come
from the window bits after the escape code, whose place the table select
gives ahead of the match, so the loop gains a small priority decode beside
the match and no stage.

The reference model and the cases were mended from the rules alone. New
segments of the edges run hold the tie, a tie with a corner, a tie made by
scaling, a chroma tie and the first AC-predicted block after reset, and the
escapes run holds one picture for each level size under both codes with the
four run sizes in turn, and the mode-3 block of the VC-1 example. On the
RTL of release 5.0 the bench failed 11 of its 12 runs, and each new item
failed alone as the old rule predicts (the tie's DC read -2 with the top's
row, the lone block's levels landed in row 0). On the mended RTL the bench
passes at the three grades. The workload and inter runs changed, so the gate
duty record was taken again. The timing case changed in 5 beats of its
stream, and its results, rows and cycles did not, so its cycle table holds
unchanged at the three periods.

The mutant draw of the mended RTL at 12.0 ns caught 96.7% of all mutants and
95.0% of the control ones, with the same two survivors as release 5.0 (27
and 96), and coverage is 99.8% of lines and 99.2% of branches.

Layout
------

The first layout of the mended RTL on the release 5.0 flow read +0.546 ns of
setup at 11.11 ns in sign-off's slack check, under the goal of +0.56 ns, and
every unit had lost about 0.25 ns against release 5.0, the bitplane unit,
whose RTL did not change, among them. Its mean ``clk`` arrival was 4.229 ns
at ss and 1.574 ns at ff, outside both windows. The tree builder had put a
``bufinv_16`` on the trunk, 0.69 ns at ss against about 0.25 ns for the
``clkinv_16`` of release 5.0, and the tree came out 0.48 ns later than the
insertion target, which the ECO's delay cells can only raise. The longer
tree also put more derated delay on the clock paths that launch and capture
apart, which took the setup.

Two ECO repairs on the routed wires were tried first and did not address
the cause. A setup margin of 0.5 ns in the ECO reached 0.499 ns in the flow,
lost 0.15 ns when the changed nets were routed again, and sign-off read
+0.5597 ns. A margin of 0.65 ns with area spent more freely left the flow's
loop paths at +0.073 ns after routing and was not signed off. Both were
taken back.

The tree is now built of single-stage buffers and inverters only. It came
out at 3.576 ns before the delay cells at ss, and one ``clkbuf_4`` behind
the ``clk`` pin took the means to 3.700 ns at ss and 1.394 ns at ff. The same
slack check read +0.573 ns at 11.11 ns, its worst endpoint a FIFO SRAM data
input.

============================== ============ ============ =============== ============
Run at 11.11 ns                Setup (ss)   Hold (ff)    ``clk`` mean    Worst unit
                                                         ss / ff
============================== ============ ============ =============== ============
release 5.0 layout             +0.801 ns    +0.112 ns    3.747 / 1.425   ``u_ctl``
mended RTL, 5.0 flow           +0.546 ns    +0.100 ns    4.229 / 1.574   ``u_vlc``
same, ECO setup margin 0.5 ns  +0.5597 ns   +0.100 ns    n/r             ``u_vlc``
single-stage tree cells        +0.573 ns    +0.112 ns    3.700 / 1.394   ``u_scan``
============================== ============ ============ =============== ============

The layout built again after the shift mode's change to the common SDC has
the same ``6_final.def`` bytes, since the layout's own mode did not change.
