Puffin-VLD integration notes
============================

Puffin-VLD goes into the SoC as a hard block on sky130hd, 3320.28 x 1672.80 um,
with its own clock trees, power grid and scan chains. These notes give what
the SoC team needs to place it, route to it, clock it, feed it and test it.
The behaviour at the ports is in *Puffin-VLD interface*, and the layout in
*Puffin-VLD floorplan and clocking* and *Puffin-VLD clock tree, routing and
hand-off*.

The figures are those of the release 1.3 sign-off (33fc93e) unless a
figure names another source. That run of ``make signoff`` from a clean
checkout of commit 33fc93e (RTL ed0f75f with the FLAG patches of
release 1.3) gave SIGNOFF PASS with 30 checks passed (*FLAG ECO for release
1.3*, "Sign-off").
The figures that depend on the clock tree, timing or power are kept in the
two tables of "Figures" below, so they can be replaced as one when the
layout is built again. The tables give the figures of release 1.2, from its
sign-off (9ea5e99), beside them, and the clock table the means of release
1.0 (closure sign-off, 834e947, RTL d7ec242) and release 1.1 (90d1c35) as
well.

Release 1.1 keeps the outline, pins, power grid, eight scan chains and port
budgets of release 1.0 and draws less power, because the SRAM port clocks
and the register groups that load on an enable are gated. For the SoC this
changes the clock arrivals (``clk`` stays within a window of its release
1.0 figures, ``pclk`` does not), the maximum transition of the constraints,
the currents of the power feed and the hand-off views.

Release 1.2 keeps all of release 1.1 but the ``pclk`` tree, which an ECO
on the 1.1 layout rebuilt to the mean arrival of release 1.0. An SoC tree
balanced to release 1.0 therefore holds for both clocks again.

Release 1.3 is a functional ECO on the routed layout of release 1.2. The
outline, pins, macro places, power grid and clock trees are those of release
1.2, and three flops were added to the bitplane unit. For the SoC it changes
the following:

* A FLAG of a plane that was not decoded since the last PICTURE or core
  reset returns ``0x80000000`` (*Puffin-VLD interface*, "BITPLANE and FLAG
  commands"). Release 1.2 returned an unknown value in ``[1:0]`` for a plane
  never decoded since reset, and the old flag for a plane decoded in an
  earlier picture.
* ID reads ``0x50560101`` (``0x50560100`` in release 1.2).
* Scan chain 1 holds three flops more, 1,115 (section "Scan").
* Every view is written again from the ECO layout (section "Views").
* The ``pclk`` arrivals are up to 8 ps later, within the windows of release
  1.0 (section "Clocks").

Views
-----

``make handoff`` writes the views from the release layout (``8_final``)
into ``build/puffin_vld/handoff/``, each file named after the block and each
a make target of its own.

======================================= ========================== =============================================
File                                    Target                     Use
======================================= ========================== =============================================
``puffin_vld.gds``                      ``handoff-gds``            layout, merged with the kit's cell and SRAM
                                                                   layouts
``puffin_vld.lef``                      ``handoff-lef``            abstract: outline, pins, and every used layer
                                                                   blocked over the whole block
``puffin_vld.v``                        ``handoff-netlist``        netlist, without filler cells
``puffin_vld_pg.v``                     ``handoff-pg-netlist``     netlist with supply pins, for the SoC's LVS
``puffin_vld_<corner>.spef``            ``handoff-spef``           parasitics at ss_100C_1v60 (maximum RC),
                                                                   tt_025C_1v80 and ff_n40C_1v95 (minimum RC)
``puffin_vld_func.sdc``,                ``handoff-sdc``            constraints of each mode, written from the
``puffin_vld_shift.sdc``                                           routed block with every port budget resolved
``puffin_vld_func_<corner>.lib``        ``handoff-lib``            timing views at ss, tt and ff in func, and at
``puffin_vld_shift_<corner>.lib``                                  ss and ff in shift
``puffin_vld_ihp.v``                    ``handoff-ihp``            the IHP reference netlist, synthesized only
======================================= ========================== =============================================

The IHP netlist is synthesized from the patched RTL of release 1.3 (the
copy in ``build/flag_eco/``). Its top-store and FIFO wrappers clock the
SRAMs directly and leave their test enable input unused, so only the sky130
block gates the SRAM clocks. ``make compare-ihp``, run by ``make signoff``
with the patched bench, gave the same bench results on the sky130 layout
netlist and the IHP netlist in 12 of 12 runs.

Each timing view is written with one corner loaded, from the mode's SDC
without its driving cells. ``make check-views``, part of ``make signoff``,
times the block in OpenSTA at each view's corner and mode and compares every
port's setup, hold and clock-to-output with the view. A view may ask at most
20 ps less than the block needs (which would hide a miss at the SoC) and at
most 50 ps more (which costs margin only). The views come from the router's
timer, which on the layout of 37dc932 read one gate of the ``pwrite`` hold
path 29 ps faster than OpenSTA at ss, so that its views asked 30 ps more
hold of ``pwrite`` than the block needed (*Hand-off views*). On the layout
of the release 1.3 sign-off (33fc93e) all five views passed with every
difference under 8 ps, as on that of release 1.2. The largest was 7.6 ps on
the late clock-to-output of ``scan_out[2]`` at ss, and the largest in hold
was 2.7 ps less than the block needs, on ``scan_in[1]`` at ss.
The views carry the block's derates in their setup and hold arcs, but not in
their clock-to-output arcs, so the SoC derates those as any cell's.

Pins
----

Every signal pin is on met2, 0.28 um wide and 1.0 um deep from the edge, at a
pitch of 4.6 um (ten met2 tracks). Each interface keeps its bus in bit order
with bit 0 westmost, after its valid and ready. The x values are the pin
centres in die coordinates.

===== ====================================================== ===== ==================
Edge  Group, west to east                                    Pins  x (um)
===== ====================================================== ===== ==================
South ``bs_valid``, ``bs_ready``, ``bs_data[127:0]``         130   450.11 - 1043.51
South ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``       66    1150.23 - 1449.23
South ``res_valid``, ``res_ready``, ``res_data[31:0]``       34    1499.83 - 1651.63
South ``coef_valid``, ``coef_ready``, ``coef_last``,         139   2250.09 - 2884.89
      ``coef_tag[7:0]``, ``coef_data[127:0]``
North ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``clk``, 18    2300.23 - 2360.03
      ``rst_n``, ``pclk``, ``presetn``
North ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,    81    2364.63 - 2732.63
      ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
      ``pslverr``
North ``scan_out[7:0]``                                      8     2737.23 - 2769.43
===== ====================================================== ===== ==================

The west and east edges carry only the power pins. ``VDD`` and ``VSS`` end
each of their met5 straps with a pin at both edges, 30 straps a net, 3.2 um
wide and 54.4 um apart, with the nets alternating. The ``VDD`` straps are
centred at y = 65.28 um plus multiples of 54.4 um up to 1642.88 um, and the
``VSS`` straps at 38.08 um up to 1615.68 um.

The block was timed with every input driven by ``sky130_fd_sc_hd__buf_2``,
every output loaded with 20 fF and a maximum transition of 1.5 ns (0.75 ns
in release 1.0). In the routed netlist of the release 1.3 sign-off
(33fc93e) every output leaves through a ``sky130_fd_sc_hd__buf_1``
within 14 um of its pin. Every input that is read enters one cell, often a
hold delay cell. For all but four inputs that cell lies within 20 um of the
pin, ``pclk``'s ``clkbuf_8`` 16 um below it. ``cmd_data[41]`` and
``cmd_data[42]`` enter a ``buf_2`` 0.42 and 0.43 mm from their pins, and
``scan_in[2]`` and ``scan_in[4]`` a buffer 0.27 and 0.38 mm away. In
release 1.1 ``pclk`` drove the APB unit's clock gate 0.11 mm away and the
root of its tree 0.18 mm away. The ECO of release 1.3 left every pin net as
it was in release 1.2. Its new logic reads each ``paddr`` bit after the
bit's input buffer, so every ``paddr`` input still enters one cell, within
15 um of its pin. An SoC wire or driver beyond these assumptions must
therefore be timed with the hand-off Liberty. The 26 command and APB data
bits that the interface ignores have no load inside the block.

Clocks
------

Both clocks enter on the north edge, ``clk`` at x = 2346.23 um and ``pclk`` at
x = 2355.43 um. They are asynchronous to each other, and the block bounds its
own crossings between them.

===== ============ ============ =========================================
Clock func         shift        Registers
===== ============ ============ =========================================
clk   13.33 ns     40 ns        7,789 flops and the nine SRAMs
pclk  20 ns        40 ns        85 flops (APB unit and its synchronizers)
===== ============ ============ =========================================

Each clock has one tree inside the block, grown from its pin through the
RTL's clock gates and those that synthesis inferred (*Port record*,
"Instances in the netlists"). There are 60 gates, all
``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` on the test enable: 53 on
``clk`` and 7 on ``pclk`` (the APB unit's own gate and the six that
synthesis inferred there). 4,815 of the 7,874 flops are behind a gate. The
SRAM clock pins hang on gates as well, so the SRAMs of the top store and
the FIFO are clocked only in the cycles with an access. The flag store was
already behind the bitplane unit's gate in release 1.0, and the three
decoded markers of release 1.3 sit on its leaf.

========== =========== ==========================================
Store      SRAM port   Gate
========== =========== ==========================================
top store  0           ``u_pred.u_mem_top.u_port0_gate``
FIFO       0 (write)   ``u_scan.u_mem_fifo.u_write_gate``
FIFO       1 (read)    ``u_scan.u_mem_fifo.u_read_gate``
flag store 0           ``u_bpl.u_gate``
========== =========== ==========================================

The SoC sees the insertion delay of the tree between the pin and the
registers. The first table of "Figures" gives it by clock, corner and mode,
as the mean arrival at the registers, which the SoC must balance, and as the
range over the registers. Balance the SoC's tree so that the clock reaches
``clk`` and ``pclk`` earlier than the SoC's own registers by the mean arrival
at the corner being balanced. The hand-off Liberty carries the same tree as
clock-tree-path arcs from each clock pin, by input slew.

Both trees are built to the mean arrival of release 1.0 that the SoC
balanced to. For ``clk`` that is 3.762 ns at ss and 1.402 ns at ff, and
three delay cells (``clkbuf_1``, ``clkbuf_2``, ``clkbuf_2``) sit between
the ``clk`` pin and the first buffer of the tree. For ``pclk`` it is 1.436
ns at ss and 0.505 ns at ff, and the tree of release 1.2 was settled on
routed trials to it (*Puffin-VLD clock tree, routing and hand-off*, "pclk
tree ECO"). Sign-off holds each mean within 0.10 ns of its target at ss and
0.05 ns at ff. The release 1.3 sign-off (33fc93e) read 3.782 and
1.424 ns for ``clk`` and 1.433 and 0.494 ns for ``pclk``. An SoC tree
balanced to release 1.0 therefore stays valid for both clocks, as long as
the block stays within those windows. The ``pclk`` tree is that of release
1.2, but its means are 8 ps (ss) and 3 ps (ff) later than in the release
1.2 sign-off (1.425 and 0.491 ns). The ECO connected the ``paddr`` bits and
the ``pready`` register to its new ``prdata[0]`` logic, and their new routes
beside the root net of the tree raised the load of the root buffer from
54.3 to 56.4 fF at ss. Release 1.1 had no ``pclk`` target, and its
``pclk`` arrival was 0.248 ns later at ss than in release 1.0.

The ``pclk`` registers are not all clocked together. The commit holding
registers (``u_apb.hold_*``) come one buffer later than the rest, on
average by 0.20 ns at ss and 0.06 ns at ff in the release 1.3 sign-off
(33fc93e), because their paths from the APB inputs are
long and the registers that take ``pwdata`` through one cell decide the
input hold. The range column of the first table shows it.

The arrivals count from the clock edge at the input of the ``buf_2`` that the
constraints put on every input, clock pins included, so they include the
delay of that driver. The timing reports of the release 1.3 sign-off
(33fc93e) at ss give that delay as about 0.04 ns for ``clk``, whose pin
drives one ``clkbuf_1`` beside it, and 0.04 to 0.05 ns for ``pclk``, whose
pin drives one ``clkbuf_8`` (6 fF). In release 1.1 the ``pclk`` pin also
drove the APB unit's clock gate, a load of 37 fF, and took 0.21 to 0.23 ns.
A stronger SoC clock driver gives a shorter delay.

The mean and the range count the register clock pins only and leave out
the SRAM clock pins and the clock gates.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers, the
clock edge as the registers see it on average. The
constraints set it with the sign-off's ``at_mean_arrival``, which takes the
register nearest the mean at every corner as the reference pin. The register
is chosen again in each timing session, so the SoC should count from the mean
of the first table of "Figures" rather than from a register name. The second
table gives how far the chosen registers were from the mean.

For an input, the outside figure is the latest time after that edge at which
the data may reach the pin. For an output, it is the time that the SoC may
spend from the pin to its capturing register, setup included. Every minimum
delay is 0, so an input must hold until the edge and an output changes no
sooner than the edge. The inside figure is what the block keeps, after the
setup uncertainty (0.4 ns on ``clk``, 0.6 ns on ``pclk``).

================================================= ===== ===== ======= =======
Ports                                             Dir   Clock Outside Inside
================================================= ===== ===== ======= =======
``bs_valid``, ``bs_data``                         in    clk   6.0 ns  6.9 ns
``bs_ready``                                      out   clk   6.0 ns  6.9 ns
``cmd_valid``, ``cmd_data``                       in    clk   6.7 ns  6.2 ns
``cmd_ready``                                     out   clk   6.7 ns  6.2 ns
``res_valid``, ``res_data``                       out   clk   5.3 ns  7.6 ns
``res_ready``                                     in    clk   5.3 ns  7.6 ns
``coef_valid``, ``coef_data``, ``coef_last``,     out   clk   6.7 ns  6.2 ns
``coef_tag``
``coef_ready``                                    in    clk   6.7 ns  6.2 ns
``paddr``, ``psel``, ``penable``, ``pwrite``,     in    pclk  9.0 ns  10.4 ns
``pwdata``
``prdata``, ``pready``, ``pslverr``               out   pclk  9.0 ns  10.4 ns
``scan_in[7:1]``, ``scan_out[7:1]``, ``scan_en``  both  clk   5.33 ns 7.6 ns
``scan_in[0]``, ``scan_out[0]``, ``scan_en``      both  pclk  8.0 ns  11.4 ns
================================================= ===== ===== ======= =======

These are the specification's budgets (*Puffin-VLD specification*,
"Budgets"), with 40% of the period outside on the scan ports. ``scan_en`` is
constrained against both clocks. In shift every port has 16 ns outside, 40%
of the 40 ns period. The port registers are all near the mean, within the
spread that the second table of "Figures" gives.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB unit. Both are active low,
asserted asynchronously and released through a two-stage synchronizer inside
the block. The constraints bound each reset pin to one period of its clock,
with no removal check, so the SoC can release them at any time.

======== ========= ===================================== ==================================
Reset    Clock     Minimum low                           Alone
======== ========= ===================================== ==================================
rst_n    clk       80 ns (6 cycles of ``clk``)           stops decode and empties the core.
                                                         The APB registers keep their values
presetn  pclk      80 ns (4 cycles of ``pclk``)          resets the APB registers. The core
                                                         goes on decoding with its sets
======== ========= ===================================== ==================================

At power-up both resets must be asserted together, because the commit
handshake between the clocks is cleared only while both are low. The ports
accept no transfer until the logic is out of reset. The full rules, including
what a commit in flight does under each reset, are in *Puffin-VLD
interface*, "Resets". With ``test_mode`` high the synchronizers are bypassed,
and both resets act directly.

Power feed
----------

The grid has met1 rails under every row, vertical met4 straps (1.6 um at a
54.28 um pitch, cut at the macros) and horizontal met5 straps (3.2 um at a
54.4 um pitch) across the whole width. The met5 straps drop onto the met4
rings of the SRAMs. The SoC feeds the block only at the met5 strap ends on
the west and east edges, and must connect both ends of every strap, since the
IR drop of the sign-off was computed with all of them fed.

We computed the current per strap from the sign-off's power figure at its
power corner, which for the release 1.3 sign-off (33fc93e) is
ss_100C_1v60 at 1.60 V, the specification's corner, with the workload
activity. The IR solver takes the cell powers of that run and a 1.60 V supply.
The power figure counts each SRAM at its typical Liberty power plus the 4 mW
of the sign-off's limits. Divided by the supply of the power corner it gives
the current of each net, and each net has 30 met5 straps in the routed DEF,
each fed at both ends. The even share is therefore the net current over 30
straps, and half of that at each end. The sign-off's IR solver gives the real
split in its current file of each net (``ir/VDD.current.csv``,
``ir/VSS.current.csv``), and we read the current of the end segment of every
strap. The straps that cross the SRAM rows carry the most. The second table of
"Figures" gives both.

Layers
------

Signals are routed on met1 to met5, and the grid uses met1, met4 and met5,
so the block takes every routing layer of sky130. The abstract blocks li1 and
met1 to met5 over the whole outline and leaves only the pins open. No SoC
signal route or strap may cross the block, and the SoC's met5 power straps
stop at the west and east edges, where they meet the block's strap pins.

Scan
----

The block has full scan in eight chains, stitched at layout. Every flip-flop
is a scan flop, and no chain crosses a clock domain, so none has a lockup
latch. The lengths below are traced in the routed netlist (``8_final.v``) of
the release 1.3 sign-off (33fc93e), from each ``scan_in`` pin through
the scan data inputs and any buffers and inverter pairs to its ``scan_out``
pin. The shift simulation of that netlist (``make scan-sim``, run by ``make
signoff``) passed on all eight and found the same lengths.

===== ======= ================ ================= ========
Chain Clock   Input            Output            Flops
===== ======= ================ ================= ========
0     pclk    ``scan_in[0]``   ``scan_out[0]``   85
1     clk     ``scan_in[1]``   ``scan_out[1]``   1,115
2-4   clk     ``scan_in[2-4]`` ``scan_out[2-4]`` 1,112
5     clk     ``scan_in[5]``   ``scan_out[5]``   1,114
6, 7  clk     ``scan_in[6-7]`` ``scan_out[6-7]`` 1,112
===== ======= ================ ================= ========

Chain 1 held 1,112 flops in release 1.2. Release 1.3 puts the bitplane
unit's three decoded markers (``u_bpl.decoded[0]`` to ``[2]``) after
``u_bpl.raw[0]``, as flops 563 to 565 from ``scan_in[1]``, and leaves the
order of every other flop of every chain as it was. An SoC test program
written for release 1.2 must therefore shift chain 1 for 1,115 cycles, and
its data for that chain grows by three bits. Chain 5 holds one flop more and
chain 6 one fewer than in release 1.0, where each held 1,113.

* Shift runs with ``scan_en`` and ``test_mode`` both high and both clocks at
  40 ns (25 MHz). Functional operation holds both low.
* ``scan_en`` holds every clock gate open through its test enable, the SRAM
  port gates included, and reaches the flops through a buffer tree inside
  the block.
* No chain inverts its data between its ports.
* ``test_mode`` bypasses both reset synchronizers, so the tester controls the
  resets directly.

SRAM views
----------

The sky130 SRAMs have a typical Liberty view (tt, 1.8 V, 25 C) only. It
serves every corner with a 10% derate in place of the 5% of the standard
cells, so every figure that rests on SRAM timing or power is an estimate:

* the setup and hold slack at ss and ff of the paths that start or end at
  an SRAM. In the release 1.3 sign-off (33fc93e) the worst path into
  an SRAM, at a FIFO SRAM data input, has +1.005 ns of setup slack at ss,
  0.30 ns above the block's worst path, which runs between two predictor
  registers;
* the hand-off timing models at the slow and fast corners, whose paths
  through the SRAMs use the typical view;
* the power figure, the currents per strap and the IR drop, which take the
  SRAMs' typical power plus 4 mW each.

The SRAM Liberty also limits the slew at the address and mask pins to
0.04 ns, which no sky130 cell drives at ss (the slowest of those pins reads
0.335 ns at ss in the release 1.3 sign-off). The layout flow holds every SRAM
input to 0.5 ns through its own run-time copy of the SRAM Liberty. Sign-off
holds them to the 1.5 ns of the constraints only, so the SRAM pin report
(``make sram-report``, run by ``make signoff``) holds every SRAM input to
0.5 ns at ss, tt and ff on the release layout (*Puffin-VLD clock tree,
routing and hand-off*, "Repair and margins"). The SRAMs are black boxes in
DRC and LVS.

Figures
-------

Clock arrival at the registers in ns, release 1.3 sign-off (33fc93e),
with the means of release 1.0 (closure sign-off, 834e947), release 1.1
(90d1c35) and release 1.2 (9ea5e99) beside it. The mean is the sign-off
report's ``clock_arrival_<clock>_<mode>_<corner>_ns``, and the range is over
the register clock pins of its timing sessions
(``timing/<mode>/<corner>/sta.tsv``). Both modes use the same trees and gave
the same figures. The window is the one that sign-off holds the arrival to.

===== ============ ========= ========= ========= ========= =============== ===============
Clock Corner       Mean, 1.0 Mean, 1.1 Mean, 1.2 Mean, 1.3 Range, 1.3      Window
===== ============ ========= ========= ========= ========= =============== ===============
clk   ss_100C_1v60 3.762     3.782     3.782     3.782     3.705 - 3.887   3.662 - 3.862
clk   tt_025C_1v80 2.099     2.117     2.117     2.117     2.057 - 2.190   none
clk   ff_n40C_1v95 1.402     1.424     1.424     1.424     1.373 - 1.478   1.352 - 1.452
pclk  ss_100C_1v60 1.436     1.684     1.425     1.433     1.342 - 1.583   1.336 - 1.536
pclk  tt_025C_1v80 0.768     0.896     0.753     0.758     0.700 - 0.828   none
pclk  ff_n40C_1v95 0.505     0.587     0.491     0.494     0.452 - 0.539   0.455 - 0.555
===== ============ ========= ========= ========= ========= =============== ===============

Timing and power, release 1.3 sign-off (33fc93e), with the sign-off
of release 1.2 (9ea5e99, RTL ed0f75f) beside it. The last column names the
figure of the sign-off report, or how the value was found.

============================== ================== ================== =====================================
Figure                         Release 1.2        Release 1.3        From
============================== ================== ================== =====================================
Clock skew, worst clock, ss    0.243 ns, ``pclk`` 0.240 ns, ``pclk`` ``clock_skew_ns``
Port registers, farthest from  152 ps (``pclk``), 150 ps (``pclk``), ``port_skew_ns``, ``port_skew`` items
the mean, ss                   104 ps (``clk``)   103 ps (``clk``)   of ``clocks``
Register clock-pin slew,       110.6 ps           110.6 ps           ``clock_slew_ps``
typical
Port delay reference register, 18.7 ps (``pclk``, 15.9 ps (``pclk``, ``reference`` and ``sink`` lines of
farthest from the mean         ss)                ss)                ``timing/*/*/sta.tsv``
Setup slack, func, ss          +0.705 ns          +0.705 ns          ``setup_slack_func_ss_100C_1v60_ns``
Setup slack, shift, ss         +11.925 ns         +11.919 ns         ``setup_slack_shift_ss_100C_1v60_ns``
Hold slack, worst mode and     +0.079 ns          +0.079 ns          ``hold_slack_ns``
corner (ff)
APB input hold, ff             +0.087 ns          +0.088 ns          ``timing/*/ff_n40C_1v95/hold.rpt``
APB output hold, ff            +0.257 ns          +0.258 ns          ``output_hold`` items of ``slack``
Power, func workload,          61.3 mW            61.3 mW            ``power_mw``
ss_100C_1v60
Clock power, same run          7.37 mW            7.37 mW            ``clock_power_mw``
Current of each net at 1.60 V  38.3 mA            38.3 mA            power / 1.60 V
met5 straps of each net        30                 30                 routed DEF, ``SPECIALNETS``
Current per strap, even share  1.28 mA            1.28 mA            current of each net / 30
Current per strap end, even    0.64 mA            0.64 mA            fed at both ends
share
Current per strap end, solver  ``VDD`` 0.41 -     ``VDD`` 0.41 -     end segments in ``ir/*.current.csv``
                               2.08 mA, ``VSS``   2.09 mA, ``VSS``
                               0.39 - 2.30 mA     0.39 - 2.30 mA
Current of one strap, both     at most 3.42 mA    at most 3.43 mA    end segments in ``ir/*.current.csv``
ends, solver                   (``VDD``),         (``VDD``),
                               3.95 mA (``VSS``)  3.95 mA (``VSS``)
Current into the west and      ``VDD`` 19.4 and   ``VDD`` 19.4 and   end segments in ``ir/*.current.csv``
east edges                     18.9 mA, ``VSS``   18.9 mA, ``VSS``
                               19.9 and 18.4 mA   19.9 and 18.4 mA
Largest current in one grid    2.74 mA (``VDD``), 2.74 mA (``VDD``), ``ir/VDD.log``, ``ir/VSS.log``
segment                        2.67 mA (``VSS``)  2.67 mA (``VSS``)
Static IR drop, worst, at      5.6 mV (0.35%)     5.6 mV (0.35%)     ``ir_drop_mv``, ``ir_drop_pct``
1.60 V
============================== ================== ================== =====================================

The ``pclk`` skew is the one stage that the holding registers come later
(section "Clocks"). The other figures are within 7 ps and 0.01 mA of those
of release 1.2, since the ECO added only 109 cells and removed 34. The
solver's end currents of each net add up to
38.3 mA, the current that the power figure gives. As in release 1.0, the
strap that carries the most is at y = 718.08 um for ``VDD`` and 745.28 um
for ``VSS``, and the worst drop is at the first FIFO SRAM
(``u_scan.u_mem_fifo.u_sram0``). Of the 61.3 mW, 36.0 mW is the 4 mW that
sign-off adds to each of the nine SRAMs.

Not checked
-----------

* Electromigration of the straps and vias against the kit's current limits
  was not checked. The solver's currents are given for that check.
* The abstract was not placed in an SoC, and no route from outside has
  reached its pins.
* The hand-off timing models are compared with the block's own timing in
  OpenSTA by ``make check-views``, with 20 ps of optimism and 50 ps of
  pessimism allowed ("Views"). They were not compared with flat timing of the
  block in an SoC, and no SoC clock tree was balanced against them.
* The scan capture (``test_mode`` high, ``scan_en`` low) is not a timed mode,
  and no test patterns or fault coverage were made.
* SRAM timing and power are from the typical view at every corner.
* The power figure rests on the activity of a bench workload simulated
  without cell delays.
* Density rules were not run, and the GDS holds no metal fill.
* The four-state check of release 1.3 reads the patched synthesis, not the
  layout netlist, whose ``scan_out`` pins follow chain flops without reset
  and are unknown after reset. An SoC simulation of the layout netlist sees
  the same. The layout netlist runs the patched bench in the IHP comparison
  ("Views"), and ``make flag-equiv`` proved it equal to the patched RTL with
  ``scan_en`` and ``test_mode`` low (*FLAG ECO for release 1.3*, "The ECO").
  The release 1.3 sign-off (33fc93e) ran that proof among its own checks
  (EQUIVALENT), and sign-off's rtl check left 195 of 24,283 compare points
  to random cycles.
* Release 1.3 leaves nothing new unchecked in the views, which are written
  and checked as in release 1.2.
