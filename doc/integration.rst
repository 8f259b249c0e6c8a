Puffin-VLD integration notes
============================

Puffin-VLD goes into the SoC as a hard block on sky130hd, 3320.28 x 1672.80 um,
with its own clock trees, power grid and scan chains. These notes give what
the SoC team needs to place it, route to it, clock it, feed it and test it.
The behaviour at the ports is in *Puffin-VLD interface*, and the layout in
*Puffin-VLD floorplan and clocking* and *Puffin-VLD clock tree, routing and
hand-off*.

The figures are those of the closure sign-off (834e947) unless a figure
names another source. That run of ``make signoff`` from a clean checkout of
commit 834e947 (RTL d7ec242) gave SIGNOFF PASS with 29 checks passed
(*Closure sign-off*). The figures that depend on the
clock tree, timing or power are kept in the two tables of "Figures" below,
so they can be replaced as one when the layout is built again.

Views
-----

``make handoff`` writes the views into ``build/puffin_vld/handoff/``, each
file named after the block and each a make target of its own.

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

Each timing view is written with one corner loaded, from the mode's SDC
without its driving cells. ``make check-views``, part of ``make signoff``,
times the block in OpenSTA at each view's corner and mode and compares every
port's setup, hold and clock-to-output with the view. A view may ask at most
20 ps less than the block needs (which would hide a miss at the SoC) and at
most 50 ps more (which costs margin only). The views come from the router's
timer, which reads one gate of the ``pwrite`` hold path 29 ps faster than
OpenSTA at ss (*Hand-off views*). On the layout of the closure sign-off
(834e947) all five views passed. The ss views ask 30 ps more hold of
``pwrite`` than the block needs, and every other difference was under 15 ps.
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
every output loaded with 20 fF and a maximum transition of 0.75 ns. In the
routed netlist of the closure sign-off every output leaves through a
``sky130_fd_sc_hd__buf_1`` at its pin. Every input that is read enters one
cell, often a hold delay cell, in most cases beside its pin and in all within
0.3 mm of it, and ``test_mode`` enters two buffers beside its pin. An SoC
wire or driver beyond these assumptions must therefore be timed with the
hand-off Liberty. The 26 command
and APB data bits that the interface ignores have no load inside the block.

Clocks
------

Both clocks enter on the north edge, ``clk`` at x = 2346.23 um and ``pclk`` at
x = 2355.43 um. They are asynchronous to each other, and the block bounds its
own crossings between them.

===== ============ ============ =========================================
Clock func         shift        Registers
===== ============ ============ =========================================
clk   13.33 ns     40 ns        7,786 flops and the nine SRAMs
pclk  20 ns        40 ns        85 flops (APB unit and its synchronizers)
===== ============ ============ =========================================

Each clock has one tree inside the block, with the RTL's clock gates and
those that synthesis inferred (*Port record*, "Instances in the netlists").
The SoC sees the insertion delay of that tree between the pin and the
registers. The first table of "Figures" gives it by clock, corner and mode,
as the mean arrival at the registers, which the SoC must balance, and as the
range over the registers. Balance the SoC's tree so that the clock reaches
``clk`` and ``pclk`` earlier than the SoC's own registers by the mean arrival
at the corner being balanced. The hand-off Liberty carries the same tree as
clock-tree-path arcs from each clock pin, by input slew.

The arrivals count from the clock edge at the input of the ``buf_2`` that the
constraints put on every input, clock pins included, so they include the
delay of that driver. The setup reports of the closure sign-off (834e947)
at ss give that delay as about 0.09 ns for ``clk`` and 0.16 ns for ``pclk``.
A stronger SoC clock driver gives a shorter delay. Note that ``pclk``
drives the APB unit's clock gate directly as well as the root of its tree.

The SRAM clock pins are sinks of the same trees, but the mean leaves them
out, as it does the clock gates.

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
power corner, which for the closure sign-off (834e947) is ss_100C_1v60 at
1.60 V, the specification's corner, with the workload activity. The IR
solver takes the cell powers of that run and a 1.60 V supply. The power
figure counts each SRAM at its typical Liberty power plus the 4 mW of the
sign-off's limits. Divided by the supply of the
power corner it gives the current of each net, and each net has 30 met5
straps in the routed DEF, each fed at both ends. The
even share is therefore the net current over 30 straps, and half of that
at each end. The sign-off's IR solver gives the real split in its current
file of each net (``ir/VDD.current.csv``, ``ir/VSS.current.csv``), and we read
the current of the end segment of every strap. The straps that cross the
SRAM rows carry the most. The second table of "Figures" gives both.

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
latch. The lengths below are traced in the routed netlist (``6_final.v``) of
the closure sign-off (834e947), and the shift simulation of that netlist
(``make scan-sim``, run by ``make signoff``) passed on all eight.

===== ======= ================ ================= ========
Chain Clock   Input            Output            Flops
===== ======= ================ ================= ========
0     pclk    ``scan_in[0]``   ``scan_out[0]``   85
1-4   clk     ``scan_in[1-4]`` ``scan_out[1-4]`` 1,112
5, 6  clk     ``scan_in[5-6]`` ``scan_out[5-6]`` 1,113
7     clk     ``scan_in[7]``   ``scan_out[7]``   1,112
===== ======= ================ ================= ========

* Shift runs with ``scan_en`` and ``test_mode`` both high and both clocks at
  40 ns (25 MHz). Functional operation holds both low.
* ``scan_en`` holds every clock gate open, through its test enable, and
  reaches the flops through a buffer tree inside the block.
* No chain inverts its data between its ports.
* ``test_mode`` bypasses both reset synchronizers, so the tester controls the
  resets directly.

SRAM views
----------

The sky130 SRAMs have a typical Liberty view (tt, 1.8 V, 25 C) only. It
serves every corner with a 10% derate in place of the 5% of the standard
cells, so every figure that rests on SRAM timing or power is an estimate:

* the setup and hold slack at ss and ff of the paths that start or end at
  an SRAM. In the closure sign-off (834e947) the worst path into a FIFO SRAM
  data input has +0.754 ns of setup slack at ss, 0.17 ns above the block's
  worst path, which runs between two predictor registers;
* the hand-off timing models at the slow and fast corners, whose paths
  through the SRAMs use the typical view;
* the power figure, the currents per strap and the IR drop, which take the
  SRAMs' typical power plus 4 mW each.

The SRAM Liberty also limits the slew at the address and mask pins to
0.04 ns, which no sky130 cell drives at ss, so sign-off holds those pins to
the 0.75 ns of the constraints instead. The SRAMs are black boxes in DRC and
LVS.

Figures
-------

Clock arrival at the registers in ns, closure sign-off (834e947, RTL
d7ec242). The mean is the sign-off report's ``clock_arrival_<clock>_<mode>_<corner>_ns``,
and the range is over the register clock pins of its timing sessions
(``timing/<mode>/<corner>/sta.tsv``). Both modes use the same trees and gave
the same figures.

===== ============ ============ ============= ===============
Clock Corner       Mean, func   Mean, shift   Range
===== ============ ============ ============= ===============
clk   ss_100C_1v60 3.762        3.762         3.679 - 3.854
clk   tt_025C_1v80 2.099        2.099         2.037 - 2.159
clk   ff_n40C_1v95 1.402        1.402         1.360 - 1.443
pclk  ss_100C_1v60 1.436        1.436         1.415 - 1.476
pclk  tt_025C_1v80 0.768        0.768         0.742 - 0.797
pclk  ff_n40C_1v95 0.505        0.505         0.483 - 0.525
===== ============ ============ ============= ===============

The ``clk`` tree was rebuilt with its root buffer at the centre of its sinks
(*Clock tree of clk*). The fourth sign-off (RTL d7ec242, flow ee8e4ae) gave
a mean of 4.495, 2.496 and 1.656 ns for ``clk`` and 1.537, 0.815 and 0.531 ns
for ``pclk`` at ss, tt and ff, so an SoC tree balanced against those figures
must be balanced again.

Timing and power, closure sign-off (834e947, RTL d7ec242). The last column
names the figure of the sign-off report, or how the value was found.

========================================== ===================== =====================================
Figure                                     Value                 From
========================================== ===================== =====================================
Clock skew, ``clk``, ss                    0.174 ns              ``clock_skew_ns``
Port registers, farthest from the mean,    84 ps                 ``port_skew_ns``
``clk``, ss
Register clock-pin slew, typical           97.1 ps               ``clock_slew_ps``
Port delay reference register, farthest    10 ps (``pclk``, tt)  ``reference`` and ``sink`` lines of
from the mean                                                    ``timing/*/*/sta.tsv``
Setup slack, func, ss                      +0.582 ns             ``setup_slack_func_ss_100C_1v60_ns``
Setup slack, shift, ss                     +11.415 ns            ``setup_slack_shift_ss_100C_1v60_ns``
Hold slack, worst mode and corner (ff)     +0.087 ns             ``hold_slack_ns``
Power, func workload, ss_100C_1v60         78.5 mW               ``power_mw``
Current of each net at 1.60 V              49.0 mA               power / 1.60 V
met5 straps of each net                    30                    routed DEF, ``SPECIALNETS``
Current per strap, even share              1.63 mA               49.0 mA / 30
Current per strap end, even share          0.82 mA               fed at both ends
Current per strap end, solver              ``VDD`` 0.52 - 2.85   end segments in ``ir/*.current.csv``
                                           mA, ``VSS`` 0.48 -
                                           3.18 mA
Current of one strap, both ends, solver    at most 4.33 mA       end segments in ``ir/*.current.csv``
                                           (``VDD``), 4.88 mA
                                           (``VSS``)
Current into the west and east edges       ``VDD`` 24.0 and      end segments in ``ir/*.current.csv``
                                           25.1 mA, ``VSS``
                                           24.6 and 24.4 mA
Largest current in one grid segment        3.77 mA (``VDD``),    ``ir/VDD.log``, ``ir/VSS.log``
                                           3.70 mA (``VSS``)
Static IR drop, worst, at 1.60 V           7.3 mV (0.46%)        ``ir_drop_mv``, ``ir_drop_pct``
========================================== ===================== =====================================

The solver's end currents of each net add up to 49.0 mA, the current that the
power figure gives. The strap that carries the most is at y = 718.08 um for
``VDD`` and 745.28 um for ``VSS``, and the worst drop is at the first FIFO
SRAM (``u_scan.u_mem_fifo.u_sram0``). The fourth sign-off computed power
and IR drop at tt_025C_1v80 and 1.80 V, where it gave 86.2 mW, 47.9 mA a net
and 6.9 mV (0.38%). The power is lower at ss, but the lower supply
raises the current of each net by 2%.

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
