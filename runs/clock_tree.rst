Clock tree of clk
=================

The fourth sign-off layout (RTL d7ec242, flow ee8e4ae) had a clk tree of
876 buffers with a mean latency of 4.49 ns at ss and 1.66 ns at ff, as
sign-off read them. Every
port budget counts from that arrival, so the SoC has to deliver its clock
that much earlier at each neighbour. The tree came from one call of the tree
builder, with a slew aim of 0.17 ns and a skew bound of 0.15 ns, started at
the clk pin on the north edge (x = 2346 um).

Where the time goes
-------------------

The sinks of clk (7,871 flops, 9 gates and the 9 SRAM clock pins) are spread
over three bands: the north-east logic beside the third top-predictor SRAM,
the middle channel between the SRAM rows and the south band. The window
registers sit in the south-west corner beside the stream pins, 2.9 mm from
the clk pin. The slow corner's clock path to them on the fourth layout:

::

   clk (in)                                0.113   0.113
   clkbuf_0_clk/X      (buf_16)            0.333   0.447
   clkbuf_1_0_0_clk/X  (buf_16)            0.375   0.822
   ...                 (ten more levels)
   clkbuf_13_10__f_clk/X (buf_16, 13 loads) 0.334  4.392
   clkbuf_leaf_174_clk/X (buf_6, 11 loads)  0.332  4.724

Fifteen levels at 0.2 to 0.37 ns each. Several carry one light load, and
are there to balance the branch against a later one. The latest branches are
those behind the clock gates of the window and of the three block-register
banks: each gate adds about 0.4 ns and its own subtree of up to 832 sinks
another 1.1 to 1.3 ns, and the builder balances every other branch to them.

What was tried
--------------

Each try ran from the placed database through routing, ECO and the final
extraction. Figures are the flow's own, on its extraction with the kit's RC
rules: the mean clk arrival at the registers and the range over them (OCV
derates included), the clock buffers of both clocks (the root buffer
aside) and their area, the
clock-network power of OpenSTA with the clocks toggling and 10% activity on
the inputs at ss, and setup at ss and hold at ff after the ECO. Placement A
is that of the fourth sign-off. Placement B is the same RTL synthesized
with the SRAM setup derate of d086dab, which changed synthesis a little
(37,915 cells in place of 37,763).

============================================ ===== ===================== ===================== ====== ====== ======= ====== ====== ====
Tree                                         Plac. clk at ss (ns)        clk at ff (ns)        Clock  Area   Clock   Setup  Hold   Hold
                                                                                               bufs.  (um2)  pwr mW  (ns)   (ns)   bufs.
============================================ ===== ===================== ===================== ====== ====== ======= ====== ====== ====
builder from the pin (fourth sign-off)       A     4.48 (4.13 - 4.81)    1.63 (1.51 - 1.77)    897    14,121 9.59    +0.146 +0.147 448
clock buffer family (clkbuf, clkinv only)    A     3.92 (3.62 - 4.47)    1.44 (1.32 - 1.64)    792    15,749 9.25    +0.253 +0.148 953
leaf clusters of 30 sinks within 80 um       A     3.29 (3.06 - 3.63)    1.21 (1.11 - 1.33)    1,383  15,007 9.46    +0.294 +0.140 409
leaf clusters of 20 within 50 um             A     3.35 (3.08 - 3.74)    1.24 (1.14 - 1.36)    1,853  16,089 9.40    +0.144 +0.141 195
clusters 30/80 and clkbuf family             A     4.43 (4.09 - 4.78)    1.63 (1.50 - 1.77)    1,079  15,003 8.95    +0.278 +0.141 383
clusters 30/80, slew aim 0.20 ns at ss       A     3.60 (3.27 - 3.91)    1.36 (1.22 - 1.48)    1,152  13,009 8.82    +0.313 +0.132 277
upper levels on met4-met5, double width      A     4.95 (4.43 - 5.45)    1.75 (1.58 - 1.91)    989    16,536 9.72    +0.366 +0.091 347
and spacing, repeaters 600 um apart
own trunk: root at the pin, six taps by      A     3.78 (2.64 - 5.34)    1.30 (0.89 - 1.87)    1,005  14,957 8.78    -0.960 +0.125 1,049
k-means, wide met4-met5 trunk
root buffer at the sinks' centre, 30/80      A     4.27 (3.93 - 4.66)    1.56 (1.44 - 1.68)    1,312  14,349 9.08    +0.228 +0.138 283
builder from the pin                         B     3.99 (3.66 - 4.30)    1.46 (1.33 - 1.57)    1,146  15,427 9.63    +0.600 +0.117 220
leaf clusters 30/80                          B     4.00 (3.62 - 4.37)    1.48 (1.33 - 1.60)    1,303  12,984 8.88    +0.541 +0.145 336
leaf clusters 50/150                         B     3.98 (3.60 - 4.26)    1.49 (1.30 - 1.62)    1,085  13,713 9.12    +0.351 +0.137 291
root buffer at the sinks' centre             B     3.76 (3.38 - 4.07)    1.39 (1.25 - 1.50)    1,168  15,419 9.55    +0.529 +0.141 226
root buffer at the sinks' centre, 30/80      B     3.73 (3.43 - 4.02)    1.37 (1.26 - 1.49)    1,080  13,953 9.26    +0.410 +0.137 178
root buffer at the sinks' centre, 50/150     B     3.87 (3.55 - 4.18)    1.44 (1.30 - 1.56)    861    14,207 9.21    +0.598 +0.128 166
============================================ ===== ===================== ===================== ====== ====== ======= ====== ====== ====

What we read from it:

* The builder's result moves by up to 1 ns between settings that should
  change little, and between two placements of nearly the same netlist.
  Leaf clusters of 30 within 80 um gave 3.29 ns on placement A and nothing
  (4.00 against 3.99) on placement B. A single try on one placement proves
  nothing, and the first commit of the cluster setting (98ef9e0) claimed
  too much from one.
* Only the root buffer gained on both placements, and with both cluster
  settings: 0.21 ns on A and 0.11 to 0.26 ns on B. It is the one change
  that follows from the floorplan. The clk pin sits at the north-east end
  of the north pin row, while the centre of the sinks lies in the middle
  channel above the first FIFO SRAM, so a tree grown from there reaches the
  south-west corner over 1.9 mm in place of 2.9 mm.
* Wider and farther-spaced wires on the upper levels lost 0.5 ns. The
  trunk nets are limited by their capacitance, not their resistance, at ss:
  a wider met4 or met5 wire loads the driver more, and repeaters 600 um
  apart gave slower edges that the builder made up with more levels.
* The own trunk lost. Six taps on one trunk net loaded the root clkbuf_16
  with 1.03 pF (0.99 pF of it wire), which gave 1.27 ns and a 1.5 ns edge at
  the root and
  0.78 ns at each tap. The trees under the taps and behind the gates were
  built apart and not balanced, so the arrivals spread over 2.7 ns and
  setup failed by 0.96 ns. A trunk of several buffered levels, with the
  gates fed from the trunk, would be needed to try it fairly, and the
  builder's own balance across gated branches would then be lost.
* The clock buffer family alone gained on A but doubled the hold buffers,
  and with the clusters it lost. A higher slew aim cut the clock area by a
  tenth but brought the register pins to 200 ps at ss, close to the 150 ps
  limit at typical.
* Clock power moves by less than 10% over every try.

What we kept
------------

The root buffer at the centre of the clk sinks, found by query and placed
legally in the middle channel, with leaf clusters of 30 within 80 um
(afca0f6). On placement B it gives 3.73 ns at ss and 1.37 ns at ff against
3.99 and 1.46 from the pin, with fewer clock buffers (1,080 against 1,146),
less clock-buffer area (13,953 against 15,427 um2) and fewer hold buffers
(178 against 220), for 0.19 ns less setup slack, which stays above +0.4 ns.
Clock gates stay where placement puts them, beside their enable logic, and
the SRAM clock pins stay sinks of the register tree, clocked 0.1 to 0.2 ns
after the mean. The pclk tree is unchanged.

Not tried: a shorter path from the pin to the root. The pin's port driver
(a buf_2 in the constraints) and one buffer drive 1.2 mm of wire to the
root in 0.8 ns, and the root itself adds 0.45 ns on a light load. A root
fed over a met5 wire from a large driver at the pin could take some of
that back.

Sign-off figures
----------------

The closure sign-off (make signoff from a clean checkout of 834e947, RTL
d7ec242) against the fourth sign-off (flow ee8e4ae). Both timed the flat
layout on sign-off's own extraction. The clock power of the fourth layout at
ss comes from a run of the power and IR checks alone on that layout, since
its whole run computed power at typical.

=========================================== ================ ================
Figure                                      Fourth sign-off  Closure
=========================================== ================ ================
``clk`` mean arrival, ss / tt / ff (ns)     4.495 / 2.496 /  3.762 / 2.099 /
                                            1.656            1.402
``pclk`` mean arrival, ss (ns)              1.537            1.436
Clock skew (ns)                             0.188            0.174
Clock-pin slew at typical (ps)              112.8            97.1
Port registers from the mean arrival (ps)   93               84
Clock tree buffers and inverters            897              1,081
Clock power on the workload at ss (mW)      9.31             8.81
Setup, func, ss (ns)                        +0.266           +0.582
Hold, ff (ns)                               +0.133           +0.087
=========================================== ================ ================

The setup gain is not the tree's alone. The SRAM setup derate of d086dab
changed synthesis, and the worst path of the fourth layout, into a FIFO
SRAM, gained 0.45 ns in the flow's timing with the new netlist and
placement. The hold slack fell
because the ECO now takes out hold buffers down to a margin of 0.08 ns on
the flow's extraction (e033f68, *Cells by kind and stage, and idle hold buffers*).
