Wire estimates, global-route capacity and clock-pin slew
========================================================

Three settings of the routing flow were judged on the placed design and the
global route before they went into the flow. Each section gives the cause,
the fix and the figures. Timing is the flow's own, at ss for setup and ff for
hold, in ns.

Wire estimates
--------------

The first route of the placed design at cfb01bb (37,061 cells) estimated
wires with the LEF's values, met2 for signals and met4 for clocks. The global
route read +0.60 ns at ss after its repair, and the extracted layout read
-3.89 ns with a TNS of -2,501 ns. The worst path ran from the window through
the VLC tables, with a ``buf_2`` at 1.15 ns of slew over 0.151 pF::

         4    0.151    1.145    1.025    9.416 ^ load_slew8862/X (sky130_fd_sc_hd__buf_2)
                                         -3.890   slack (VIOLATED)

The clock latency at the capturing flop rose from 2.6 ns on estimates to
3.4 ns. The LEF's wire capacitance is far below that of the kit's maximum
RC rules, which sign-off extracts with at ss, so every repair was made on
wires that were too light.

With the maximum rules set for estimates in every stage (f49295a), the same
netlist routed as follows, both before the ECO stage existed.

=========================== =============== ===============
Figure                      LEF values      Maximum rules
=========================== =============== ===============
Setup WNS, global route     +0.600          +0.427
Setup WNS, extracted        -3.890          +0.718
Setup TNS, extracted        -2,501          0
Hold WNS, ff, extracted     +0.087          +0.125
Area (um2)                  2,576,064       2,634,502
=========================== =============== ===============

Global-route capacity
---------------------

The first global routes cut the capacity by 0.45 on met1, 0.35 on met2 and
0.1 above, as on other sky130 blocks with SRAMs. They ended with no edge short
of real tracks but with 1,536 tracks over the cut capacity on 1,354 gcell
edges. The congestion report put 1,421 of them in the south band (y under
530 um), and 1,394 of those in the box from x = 1000 to 1400 um and y = 0 to
400 um, over the VLC tables. The cells there stand at only 17 to 26%
density, so the demand comes from the wiring of the tables rather than from
crowded cells.

We tried first to take wiring out of that area at placement, each change
judged at the global route, and then the cuts themselves. These runs still
estimated wires with the LEF's values.

=============================================== ============ ==============
Change (RTL at cfb01bb)                         Overflow     Setup WNS, GR
=============================================== ============ ==============
none (density 0.45)                             1,536        +0.328
density 0.40                                    1,040        +0.524
density 0.35                                    1,743        -0.341
routability-driven placement, target 0.8        1,362        +0.349
one site of padding on each VLC cell            1,040        +0.375
two sites of padding on each VLC cell           2,112        +0.567
cuts set before global placement                2,478        -0.188
cuts 0.3, 0.25, 0.1 at global route             49           +0.768
cuts 0.2 on every layer at global route         19           +0.706
=============================================== ============ ==============

None of the placement changes helped, so we kept the placement and changed
only the cuts. On the later RTL, 0.2, 0.2 and 0.05 left no overflow at the
RTL between 9dc9bc1 and 9a8f5fa and three tracks at d7ec242. Cutting met1 by
0.2, met2 by 0.15 and nothing above (af0eae0) leaves none at d7ec242.

=========================== =============== =============== ===============
Figure (RTL at d7ec242)     0.2, 0.2, 0.05  0.15, 0.15,     0.2, 0.15, 0
                                            0.05
=========================== =============== =============== ===============
Overflow (tracks)           3               1               0
Tightest area, fill         108%            111%            110%
Share of the die over 100%  0.8%            0.9%            1.0%
Setup WNS, global route     +0.090          +0.088          +0.088
=========================== =============== =============== ===============

With every setting tried, detailed routing ended with no violation in 8 to
16 s, so the larger cuts bought no time here. The router's forecast of the
tightest area grows as the cuts shrink, which is the price of the smaller
cuts.

Clock-pin slew
--------------

Sign-off allows 150 ps on any clock pin at typical. With the tree aimed at
0.20 ns at ss, the flops reached 126 ps and two SRAM pins 155 and 144 ps
(``u_scan.u_mem_fifo.u_sram1/clk1`` and ``u_sram2/clk1``). At an aim of 0.17
ns the flops fell to 110 ps, but ``u_bpl.u_mem.u_sram1/clk0`` stayed at
153 ps: its leaf buffer, a ``buf_4``, stands 240 um away below the macro,
since the channel beside the pin is blocked for cells, and drives 0.032 pF of
wire. Sizing only that buffer gave, on the same routes:

============= ============ ============
Leaf buffer   SRAM pin, tt Buffer input
============= ============ ============
``buf_4``     153 ps       156 ps
``clkbuf_8``  108 ps       160 ps
``buf_8``     98 ps        166 ps
``buf_12``    79 ps        171 ps
============= ============ ============

The clock tree stage now gives ``buf_8`` to every tree buffer of the ``buf``
family under size 8 that drives an SRAM clock pin. In the final layout the
worst clock pin at typical is a flop at 112.8 ps.
