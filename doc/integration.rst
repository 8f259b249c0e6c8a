Puffin-VLD integration notes
============================

Puffin-VLD goes into the SoC as a hard block on sky130hd, 3320.28 x 1672.80 um,
with its own clock trees, power grid and scan chains. These notes give what
the SoC team needs to place it, route to it, clock it, feed it and test it.
The behaviour at the ports is in *Puffin-VLD interface*, and the layout in
*Puffin-VLD floorplan and clocking* and *Puffin-VLD clock tree, routing and
hand-off*.

Release 6.1 is a metal-only ECO on the routed layout of release 6.0 and a
drop-in for it: ID reads ``0x50560103``, so the SoC's software can tell the
function of release 6.0 from that of release 5.0. Every cell, fill cell and
tap, the ports, pins, outline, macros, power grid, clock trees, scan chains
and timing are those of release 6.0, and only the metal and vias of one net
changed (section "Release 6.1").

Release 6.0 is a new base layout, a drop-in for release 5.0, for the same
three bins. Its RTL decodes the DC prediction direction and AC escape mode 3
as VC-1 does, and CODING gains ``level_code`` (bit 16), which the sequencer
sets for each picture. The ports, pins, outline, macros, power grid, clock
windows, scan protocol and spare plan are those of release 5.0, and
sign-off now times ``scan_en`` (section "Release 6.0").

Release 5.0 is a new base layout, a drop-in for release 4.0, that serves
the SoC's 90 MHz bin (11.11 ns), its 83 MHz bin (12.0 ns) and its 75 MHz bin
(13.33 ns) with the same masks. Its RTL is that of release 4.0, and its
function, ID, ports, pins, outline, macros, power grid, clock windows, scan
protocol and spare plan are those of release 4.0 (section "Release 5.0").

Release 3.0 is a new base layout, a drop-in for release 2.1, that serves
the SoC's 83 MHz bin (12.0 ns) and its 75 MHz bin (13.33 ns) with the same
masks. The function, the ID, the ports, pins, outline, macros, power grid,
clock windows, scan protocol and spare plan are those of release 2.1
(section "Release 3.0").

Release 2.1 is a metal-only ECO on the routed layout of release 2.0 and a
drop-in for it. A STATUS of counter 0 with bit 2 set reads and clears the
largest block turnaround, so the sequencer can read it for each picture, and
ID reads ``0x50560102``. Every cell, fill cell and tap, the ports, pins,
outline, macros, power grid, clock trees and scan chains are those of
release 2.0, and only metal and vias changed (section "Release 2.1").

Release 2.0 is a new base layout with spare cells and a revision byte that
is set in metal. It is a drop-in for release 1.3. The function and the ID
(``0x50560101``) are those of release 1.3, and so are the ports, the pin
shapes and their order, the outline, the macro places and orientations and
the power grid. The mean arrivals of ``clk`` and ``pclk`` stay within the
windows of release 1.0 that the SoC balanced to. Every standard cell was
placed and routed again, so the scan chains, the cells at the pins, the
timing and the power are new.

The release 2.0 figures are from its sign-off, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of 7f93182, which gave
SIGNOFF PASS (30 checks, 14 of 14 goals). Its layout is the same DEF as that
of the base of d27a740, whose partial run some figures below name, and
whose every figure equals the sign-off's. Earlier, the full sign-off of the
base at commit 8656e87 clocked the spare flops from a free-running tree of
their own and failed the clock power goal (10.59 mW).

The release 1.3 figures are from its
sign-off (33fc93e), and the clock table gives the means of releases 1.0,
1.1 and 1.2 as well.

Releases
--------

Release 1.1 keeps the outline, pins, power grid, eight scan chains and port
budgets of release 1.0 and gates the SRAM port clocks and the register
groups that load on an enable. Its ``pclk`` arrival was 0.248 ns later at ss
than in release 1.0. Release 1.2 rebuilt the ``pclk`` tree by an ECO on the
1.1 layout to the arrival of release 1.0, so an SoC tree balanced to release
1.0 holds for both clocks again.

Release 1.3 is a functional ECO on the routed layout of release 1.2:

* A FLAG of a plane that was not decoded since the last PICTURE or core
  reset returns ``0x80000000`` (*Puffin-VLD interface*, "BITPLANE and FLAG
  commands").
* ID reads ``0x50560101`` (``0x50560100`` in release 1.2).
* Scan chain 1 holds three flops more, 1,115.

Release 2.0 keeps the function of release 1.3. For the SoC it changes the
following:

* The routed netlist holds 122 clusters of spare cells with open outputs
  and one spare clock gate (section "Spare cells").
* Every scan chain is longer, by 150 spare flops in all, and its flops are
  in a new order (section "Scan").
* Every chain ends on a flop with a reset, so ``scan_out`` is known after
  reset in the functional mode.
* The ID's low byte comes from eight tie cells, so a later metal-only
  release can set it (section "ID register").
* The ``clk`` pin drives the root of the tree and the delay cell of the
  spare clock gate, with no delay cell of the insertion target between
  (section "Clocks").
* Every view is written again from the new layout (section "Views").

Release 2.1
-----------

Release 2.1 changes the following for the SoC:

* STATUS counter 0 with ``cmd_data[2]`` set returns the largest unstalled
  turnaround, as before, and clears it to 0 as the STATUS leaves the command
  queue (*Puffin-VLD interface*, "Commands and results"). A turnaround across
  it lands in the new maximum and is two cycles longer than between adjacent
  blocks. Firmware that leaves bit 2 at 0 sees no change, and bit 2 is
  ignored for counters 1 to 3.
* ID reads ``0x50560102`` (section "ID register").
* Five spare gates of cluster 33 are in use (section "Spare cells").

It keeps from release 2.0, held by the checks named:

===================================== ============================================ ==============================================
Kept from release 2.0                 Held by                                      Result
===================================== ============================================ ==============================================
every cell, fill cell and tap, ports, sign-off's frozen check against the          passed with ports, pins, pin order, outline
pin shapes, pin order, outline and    release 2.0 DEF (its sha256 checked by the   and base layers kept (release 2.1 sign-off)
every layer below the metal           ECO stage)
clock trees, scan chains, power grid  the same check, since only the 16 edited     unchanged; ``make scan-sim`` shifts the same
                                      nets were routed again                       8 chains of 8,024 flops
timing at the ports                   sign-off's slack and the views               the port figures of release 2.0 (release 2.1
                                                                                   sign-off)
===================================== ============================================ ==============================================

Release 3.0
-----------

Release 3.0 is a new base layout that serves two grades: the same masks sign
off at 12.0 ns (83 MHz) against the grade's limits and at 13.33 ns (75 MHz)
against the original ones. It is a drop-in for release 2.1. For the SoC it
changes the following:

* ``clk`` may run at 12.0 ns. The core port budgets of the 83 MHz grade are
  those of 75 MHz times 12.0 / 13.33, rounded up to 10 ps (section "Port
  budgets"). APB and scan shift keep their clocks and budgets.
* Every standard cell was placed and routed again, so the cells at the pins,
  the timing and the power are new, and so are the scan chains' lengths and
  order (section "Scan").
* The views come in both grades (section "Views").
* The ``clk`` pin drives three ``clkbuf_4`` cells in a chain, and behind them
  the root of the tree and the spare clock gate, which set the mean arrival
  on extracted wires (section "Clocks").

No cycle count changed. The bench of release 2.1, which the testbench lock
holds, passes unchanged on the new RTL, with 49.3 cycles a macroblock and a
block turnaround of 1 cycle in the workload run. The function and the ID
(``0x50560102``, the revision cells of release 2.0 with bit 1 on HI) are
those of release 2.1.

It keeps from release 2.1, held by the checks named (release 3.0 sign-off
runs, below):

===================================== ============================================ ==============================================
Kept from release 2.1                 Held by                                      Result
===================================== ============================================ ==============================================
ports, pin shapes, pin order on each  sign-off's frozen check against the          0 changes in each of the four items, in both
edge, die and core outline            release 2.1 DEF, which ``make release-2.1``  configurations
                                      builds from commit 0027dd0
macro places and orientations         ``make check-floorplan-2.1``                 9 macros as in release 2.1
mean ``clk`` and ``pclk`` arrival at  the goals of both configurations (windows    all four within their windows at both grades
ss and ff                             of release 1.0)
function                              the bench of release 2.1, rolled in, and     every bench run, equiv and rtl pass
                                      sign-off's equiv and rtl checks
eight scan chains, their ports,       ``make scan-sim`` on the routed netlist      8 chains, 8,219 flops, shifted through
clocks and shift protocol
spare plan: 122 clusters, kinds, tie  ``make spare-report``                        passes; no spare in use
rules, 200 um density
power grid                            the floorplan script of release 2.0          the same 30 met5 straps a net
===================================== ============================================ ==============================================

Release 4.0
-----------

Release 4.0 is a new base layout for both grades that brings the 83 MHz
grade within the power of the 75 MHz part of release 2.1, and it is a
drop-in for release 3.0. For the SoC it changes the following:

* The workload at ss draws 59.7 mW at 12.0 ns and 57.4 mW at 13.33 ns, of
  which 6.9 and 6.3 mW are clock power (release 3.0: 64.0 and 61.3 mW, 8.2
  and 7.4 mW). The budgets are 61.7 and 7.72 mW at 12.0 ns, and 59.5 and 7.0
  mW at 13.33 ns (section "Figures").
* The netlist holds 38 clock gates more, one for each VLC output ring entry
  and one for each prediction column kind (*Port record*, "Instances in the
  netlists"). Like the others they are ``sky130_fd_sc_hd__sdlclkp`` cells
  with ``scan_en`` on the test enable.
* Every standard cell was placed and routed again, so the cells at the pins,
  the timing, the scan chains' lengths and order and the spare cells'
  places are new (sections "Scan" and "Spare cells"). One spare cluster is
  standard where it was large, by the 2.0 rule on the new placement, so the
  block holds 150 spare flops (147 on ``clk``) against 152.
* The ``clk`` pin drives two ``clkbuf_1`` and a ``clkbuf_4`` in a chain
  (``clk_delay_2`` to ``clk_delay_0``), and behind them the root of the tree
  and the spare clock gate's branch, which set the mean arrival on the
  extracted tree (section "Clocks").

No cycle count and no function changed. The bench of the release 3.0
verification, which the testbench lock holds, passes unchanged at both
grades, and the present RTL is proved equal to that of release 3.0 at every
output and SRAM pin (``make equiv-releases``). It keeps from release 3.0,
held by the checks named (release 4.0 sign-off runs):

===================================== ============================================ ==============================================
Kept from release 3.0                 Held by                                      Result
===================================== ============================================ ==============================================
ports, pin shapes, pin order on each  sign-off's frozen check against the          0 changes in each of the four items, in both
edge, die and core outline            release 3.0 DEF, which ``make release-3.0``  configurations
                                      builds from commit 7eaa9fc
macro places and orientations         ``make check-floorplan-3.0``                 9 macros as in release 3.0
mean ``clk`` and ``pclk`` arrival at  the goals of both configurations (windows    all four within their windows at both grades,
ss and ff                             of release 1.0)                              ``clk`` 12 and 2 ps under the centres
function, ID and every cycle          the locked bench and its timing case, the    every bench run passes; EQUIVALENT
                                      release equivalence against 3.0, sign-off's
                                      equiv and rtl checks
eight scan chains, their ports,       ``make scan-sim`` on the routed netlist      8 chains, 8,217 flops, shifted through
clocks and shift protocol
spare plan: 122 clusters, kinds, tie  ``make spare-report``                        passes, but for the reach of a free-running
rules, 200 um density                                                              leaf, which is open (section "Spare cells")
power grid                            the floorplan script of release 2.0          the same 30 met5 straps a net
===================================== ============================================ ==============================================

Release 6.1
-----------

Release 6.1 changes the following for the SoC:

* ID reads ``0x50560103`` (section "ID register"). Software that sees
  ``0x50560103`` knows the prediction direction, the mode-3 escape syntax and
  CODING bit 16 of release 6.0 (*Puffin-VLD interface*, "APB registers");
  a part that reads ``0x50560102`` may be of release 2.1 to 6.0.
* The revision cell of bit 0 drives the ID read from its HI output, and its
  LO output has no net (section "ID register"). No spare cell is taken.

It keeps from release 6.0, held by the checks named (release 6.1 sign-off
runs):

===================================== ============================================ ==============================================
Kept from release 6.0                 Held by                                      Result
===================================== ============================================ ==============================================
every cell, fill cell and tap, ports, sign-off's frozen check against the          passed with ports, pins, pin order, outline
pin shapes, pin order, outline and    release 6.0 DEF, which ``make release-6.0``  and base layers kept, in all three
every layer below the metal           builds from commit 90afccb (its sha256       configurations
                                      checked again by the ECO stage)
clock trees, scan chains, power grid  the ECO stage's DEF comparison, since only   one net rerouted, 48,903 nets and every other
                                      the net of bit 0 was routed again            section of the DEF as in release 6.0;
                                                                                   ``make scan-sim`` shifts the same 8 chains of
                                                                                   8,220 flops
timing at the ports and every figure  sign-off at the three grades and the views   the figures of release 6.0 (section
of section "Figures"                                                               "Figures")
===================================== ============================================ ==============================================

Release 6.0
-----------

Release 6.0 is a new base layout for the three grades and a drop-in for
release 5.0. For the SoC it changes the following:

* A tie of the DC gradients, and an intra block with neither neighbour
  available, now predict from the left, so an AC-predicted block of either
  kind takes the vertical scan (*Puffin-VLD interface*, "Scans and
  prediction").
* An AC escape in mode 3 reads last first, then at the picture's first
  mode-3 escape the level size code and the run size, then run, sign and
  level (*Puffin-VLD interface*, "Block syntax").
* CODING bit 16, ``level_code``, chooses the level size code: 1 for the
  three-bit code, which VC-1 uses where PQUANT is 1 to 7 or DQUANTFRM is 1,
  and 0 for the unary code. It is committed with the other CODING fields and
  becomes active at PICTURE. Its reset value is 0.
* Sign-off's shift mode leaves ``scan_en`` free, so the shift views give it
  setup and hold against both clocks (section "Views").
* The power on the workload at ss is 61.48, 59.64 and 57.34 mW at 11.11,
  12.0 and 13.33 ns (release 5.0: 61.38, 59.55 and 57.26 mW), and the clock
  power 7.32, 6.78 and 6.11 mW (7.24, 6.71 and 6.05 mW), within the goals of
  release 5.0 at every grade (section "Figures").
* The netlist is placed and routed again, so the cells at the pins, the
  timing, the scan chains' lengths and order and the spare cells' places
  are new (sections "Scan" and "Spare cells"). The layout holds 148 spare flops (145 on ``clk``) against 146.

ID reads ``0x50560102``, as in release 5.0; release 6.1 sets its revision
byte to 0x03 for this change of function (section "Release 6.1"). It keeps
from release 5.0, held by the checks named (release 6.0 sign-off runs):

===================================== ============================================ ==============================================
Kept from release 5.0                 Held by                                      Result
===================================== ============================================ ==============================================
ports, pin shapes, pin order on each  sign-off's frozen check against the          0 changes in each of the four items, in all
edge, die and core outline            release 5.0 DEF, which ``make release-5.0``  three configurations
                                      builds from commit 1ced96e
macro places and orientations         ``make check-floorplan-5.0``                 9 macros as in release 5.0
mean ``clk`` and ``pclk`` arrival at  the goals of the three configurations        ``clk`` 3.700 / 1.394 ns, ``pclk`` 1.403 /
ss and ff                             (windows of release 1.0)                     0.486 ns, all four inside their windows
cycles of every transfer              the timing case's cycle table, the bench     1,703 results and rows as recorded, at the
                                                                                   three grades
eight scan chains, their ports,       ``make scan-sim`` on the routed netlist      8 chains, 8,220 flops, shifted through
clocks and shift protocol
spare plan: clusters, kinds, tie      ``make spare-report``                        passes, but for the reach of a free-running
rules, 200 um density                                                              leaf, which is open (section "Spare cells")
power grid                            the floorplan script of release 2.0          the same 30 met5 straps a net
===================================== ============================================ ==============================================

Release 5.0
-----------

Release 5.0 is a new base layout for three grades, built and repaired at
11.11 ns, and a drop-in for release 4.0. For the SoC it changes the
following:

* The block serves a 90 MHz bin. Its port budgets at 11.11 ns are those of
  75 MHz times 11.11 / 13.33, rounded up to 10 ps (section "Port budgets").
* The workload at ss draws 61.38 mW at 11.11 ns, 59.55 mW at 12.0 ns and
  57.26 mW at 13.33 ns, of which 7.24, 6.71 and 6.05 mW are clock power
  (release 4.0: 59.69 and 57.38 mW, 6.93 and 6.25 mW at 12.0 and 13.33 ns).
  The budgets are 63.8 and 8.34 mW at 11.11 ns, 61.7 and 7.72 mW at 12.0
  ns, and 59.5 and 7.0 mW at 13.33 ns.
* The netlist is that of the 4.0 RTL placed and routed again at 11.11 ns,
  so the cells at the pins, the timing, the scan chains' lengths and order
  and the spare cells' places are new (sections "Scan" and "Spare cells").
  The layout holds 146 spare flops (143 on ``clk``) against 150.
* Hand-off views come at 11.11 ns too (``func_90`` and ``shift_90``,
  section "Views").

No cycle count and no function changed. The locked bench passes unchanged
at the three grades, and the RTL is proved equal to that of release 4.0 at
every output and SRAM pin (``make equiv-releases``). It keeps from release
4.0, held by the checks named (release 5.0 sign-off runs):

===================================== ============================================ ==============================================
Kept from release 4.0                 Held by                                      Result
===================================== ============================================ ==============================================
ports, pin shapes, pin order on each  sign-off's frozen check against the          0 changes in each of the four items, in all
edge, die and core outline            release 4.0 DEF, which ``make release-4.0``  three configurations
                                      builds from commit 8811f63
macro places and orientations         ``make check-floorplan-4.0``                 9 macros as in release 4.0
mean ``clk`` and ``pclk`` arrival at  the goals of the three configurations        ``clk`` 3.747 / 1.425 ns, ``pclk`` 1.390 /
ss and ff                             (windows of release 1.0)                     0.481 ns, all four inside their windows
function, ID and every cycle          the locked bench and its timing case, the    every bench run passes at the three grades;
                                      release equivalence against 4.0, sign-off's  EQUIVALENT
                                      equiv and rtl checks
eight scan chains, their ports,       ``make scan-sim`` on the routed netlist      8 chains, 8,213 flops, shifted through
clocks and shift protocol
spare plan: clusters, kinds, tie      ``make spare-report``                        passes, but for the reach of a free-running
rules, 200 um density                                                              leaf, which is open (section "Spare cells")
power grid                            the floorplan script of release 2.0          the same 30 met5 straps a net
===================================== ============================================ ==============================================

Drop-in
-------

Sign-off and the floorplan check held release 2.0 to release 1.3 as
follows. The release 1.3 DEF for both is built by ``make release-1.3``
from commit 9817414, the same bytes as the release.

===================================== ============================================ ==============================================
Kept from release 1.3                 Held by                                      Result
===================================== ============================================ ==============================================
ports, pin shapes, pin order on each  sign-off's frozen check against the          0 changes in each of the four items (full
edge, die and core outline            release 1.3 DEF                              sign-off of the base at 8656e87)
macro places and orientations         ``make check-floorplan-1.3``                 9 macros as in release 1.3, with the pins and
                                                                                   keep-outs, on the routed base
mean ``clk`` and ``pclk`` arrival at  the goals of sign-off (windows of release    all four within their windows (d27a740,
ss and ff                             1.0)                                         sign-off partial run)
function                              the bench of release 1.3, rolled in, and     bench runs of the landing checks on the RTL
                                      sign-off's equiv check of the layout         freeze 4eb85d9, equiv passed in the d27a740
                                      netlist                                      partial run
===================================== ============================================ ==============================================

The power grid is built by the same floorplan script as in release 1.3, and
the 30 met5 straps of each net end at the same places (section "Power
feed").

Views
-----

``make handoff`` writes the views from the release layout (``7_final``)
into ``build/puffin_vld/handoff/``, each file named after the block and each
a make target of its own. From release 3.0 the constraints and timing views
come in both grades: ``83`` for 12.0 ns and ``75`` for 13.33 ns. Release 5.0
adds ``90`` for 11.11 ns.

========================================== ========================== =============================================
File                                       Target                     Use
========================================== ========================== =============================================
``puffin_vld.gds``                         ``handoff-gds``            layout, merged with the kit's cell and SRAM
                                                                      layouts
``puffin_vld.lef``                         ``handoff-lef``            abstract: outline, pins, and every used layer
                                                                      blocked over the whole block
``puffin_vld.v``                           ``handoff-netlist``        netlist, without filler cells, spare cells
                                                                      included
``puffin_vld_pg.v``                        ``handoff-pg-netlist``     netlist with supply pins, for the SoC's LVS
``puffin_vld_<corner>.spef``               ``handoff-spef``           parasitics at ss_100C_1v60 (maximum RC),
                                                                      tt_025C_1v80 and ff_n40C_1v95 (minimum RC)
``puffin_vld_func_<grade>.sdc``,           ``handoff-sdc``            constraints of each mode and grade, written
``puffin_vld_shift_<grade>.sdc``                                      from the routed block with every port budget
                                                                      resolved
``puffin_vld_func_<grade>_<corner>.lib``   ``handoff-lib``            timing views at ss, tt and ff in func, and at
``puffin_vld_shift_<grade>_<corner>.lib``                             ss and ff in shift, at each grade
``puffin_vld_ihp.v``                       ``handoff-ihp``            the IHP reference netlist, synthesized only
========================================== ========================== =============================================

The IHP netlist is synthesized from ``rtl/``, which holds the function of
release 1.3 since the RTL freeze of release 2.0 (4eb85d9). Its revision
wrapper assigns the byte as a constant. Its top-store and FIFO wrappers
clock the SRAMs directly and leave their test enable input unused, so only
the sky130 block gates the SRAM clocks. ``make compare-ihp`` gave the same
bench results on the sky130 and IHP synthesized netlists of the RTL freeze
in 12 of 12 runs.

Each timing view is written with one corner loaded, from the mode's SDC
without its driving cells. The shift views give ``scan_en`` setup and hold
arcs against both clocks, and the func views none, since that mode holds it
low. ``make check-views``, part of ``make signoff``, times the block in
OpenSTA at each view's corner and mode and compares every port's setup, hold
and clock-to-output with the view. A view may ask at most
20 ps less than the block needs (which would hide a miss at the SoC) and at
most 50 ps more (which costs margin only). The views come from the router's
timer, which on an earlier layout read one gate of the ``pwrite`` hold path
29 ps faster than OpenSTA at ss (*Hand-off views*). On the layout of the
release 1.3 sign-off all five views passed with every difference under
8 ps. On the release 2.0 layout all five views passed, and the largest
difference was 32.0 ps of hold on ``pwrite`` at ss, on the pessimistic
side (``make check-views`` in the release 2.0 sign-off). The views carry the block's
derates in their setup and hold arcs, but not in their clock-to-output
arcs, so the SoC derates those as any cell's.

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
in release 1.0). In the routed DEF of the d27a740 partial run every output
leaves through a ``sky130_fd_sc_hd__buf_1`` within 17 um of its pin. Every
input that is read enters one cell, often a hold delay cell, within 20 um
of the pin for all but these:

=================================== ================================= ================
Input                               First cell                        From the pin
=================================== ================================= ================
``cmd_data[37]`` to ``[41]``        one buffer each (``buf_1``,       0.51 to 0.69 mm
                                    ``buf_2``, ``clkbuf_1``)
``scan_in[3]``                      ``clkbuf_4``                      0.28 mm
``cmd_data[60]``                    ``clkbuf_1``                      0.13 mm
``clk``                             tree root (``buf_12``) and the    61 and 50 um
                                    spare gate's delay cell
``coef_ready``                      ``clkbuf_2``                      61 um
``test_mode``                       two buffers                       35 and 41 um
``paddr[1]``, ``bs_data[66]``       one cell each                     30 and 23 um
=================================== ================================= ================

The distances are measured from the pin to the origin of the cell. In
release 1.3 four inputs had their first cell farther than 20 um
(``cmd_data[41]``, ``cmd_data[42]``, ``scan_in[2]`` and ``scan_in[4]``, up
to 0.43 mm). ``pclk`` enters the root of its tree, a ``clkbuf_8`` about
15 um below the pin. An SoC wire or driver beyond these assumptions must
therefore be timed with the hand-off Liberty. The 26 command and APB data
bits that the interface ignores have no load inside the block.

Clocks
------

Both clocks enter on the north edge, ``clk`` at x = 2346.23 um and ``pclk`` at
x = 2355.43 um. They are asynchronous to each other, and the block bounds its
own crossings between them.

===== ============ ============ =================================================
Clock func         shift        Registers (release 4.0)
===== ============ ============ =================================================
clk   12.0 ns or   40 ns        7,982 flops and the nine SRAMs, and 147 spare
      13.33 ns                  flops clocked in the shift mode only
pclk  20 ns        40 ns        85 flops (APB unit and its synchronizers) and
                                3 spare flops
===== ============ ============ =================================================

Each clock has one tree inside the block, grown from its pin through the
RTL's clock gates and those that synthesis inferred (*Port record*,
"Instances in the netlists"). All of them are
``sky130_fd_sc_hd__sdlclkp`` cells with ``scan_en`` on the test enable, and
most flops are behind one. The SRAM clock pins hang on gates as well, so
the SRAMs of the top store and the FIFO are clocked only in the cycles with
an access, and the flag store is behind the bitplane unit's gate.

========== =========== ==========================================
Store      SRAM port   Gate
========== =========== ==========================================
top store  0           ``u_pred.u_mem_top.u_port0_gate``
FIFO       0 (write)   ``u_scan.u_mem_fifo.u_write_gate``
FIFO       1 (read)    ``u_scan.u_mem_fifo.u_read_gate``
flag store 0           ``u_bpl.u_gate``
========== =========== ==========================================

The ``clk`` spare flops hang on a tree of their own behind one more gate,
``clk_spare_gate``, which ``scan_en`` enables. Its test enable is on the LO
output of the tie cell ``clk_spare_enable``. The gate is closed in the
functional mode and open in shift. A delay cell (``dlygate4sd3_1``) ahead
of the gate brings the spares' mean arrival near that of the registers
(section "Spare cells").

The SoC sees the insertion delay of the tree between the pin and the
registers. The first table of "Figures" gives it by clock and corner, as
the mean arrival at the registers, which the SoC must balance, and as the
range over the registers. Balance the SoC's tree so that the clock reaches
``clk`` and ``pclk`` earlier than the SoC's own registers by the mean arrival
at the corner being balanced. The hand-off Liberty carries the same tree as
clock-tree-path arcs from each clock pin, by input slew.

Both trees are built to the mean arrival of release 1.0 that the SoC
balanced to, 3.762 ns at ss and 1.402 ns at ff for ``clk``, and 1.436 ns at
ss and 0.505 ns at ff for ``pclk``. Sign-off's goals hold each mean within
0.10 ns of its target at ss and 0.05 ns at ff. The d27a740 partial run read
3.822 and 1.442 ns for ``clk`` and 1.405 and 0.486 ns for ``pclk``, so an
SoC tree balanced to release 1.0 stays valid for both clocks. Note that
``clk`` sits 0.060 ns above its target at ss and 0.040 ns at ff, closer to
the upper edge of its windows than in release 1.3 (3.782 and 1.424 ns).

In release 3.0 the ``clk`` pin drives three ``clkbuf_4`` cells in a chain
(``clk_delay_0`` to ``clk_delay_2``), and behind them the root of the tree
and the spare clock gate's branch. The ECO stage chose them on the extracted
tree to meet the target, and the release 3.0 sign-off read 3.689 and 1.398
ns for ``clk`` and 1.420 and 0.493 ns for ``pclk`` at both grades, inside
the windows. On the 2.0 base the insertion target added no delay cell,
where release 1.3 had three between the pin and the tree. In release 4.0
the chain is two ``clkbuf_1`` and a ``clkbuf_4`` (``clk_delay_2`` to
``clk_delay_0``), and sign-off read 3.750 and 1.400 ns for ``clk`` and 1.424
and 0.493 ns for ``pclk`` at both grades, ``clk`` within 12 ps of the
centres of its windows. The ``pclk`` tree is built by the clock tree stage on the structure
of release 1.2 (*pclk tree in the clock tree stage*), again without a
delay cell. The commit holding registers (``u_apb.hold_*``) come one
buffer later than the rest, on average by 0.21 ns at ss and 0.06 ns at ff
in the d27a740 partial run, because their paths from the APB inputs are
long and the registers that take ``pwdata`` through one cell decide the
input hold. The range column of the first table shows it.

The arrivals count from the clock edge at the input of the ``buf_2`` that the
constraints put on every input, clock pins included, so they include the
delay of that driver. In the d27a740 partial run at ss it is 0.11 to
0.12 ns for ``clk``, whose pin now drives two cells 50 and 61 um away
(17.7 fF), and about 0.04 ns for ``pclk``, whose pin drives the
``clkbuf_8`` of its root (5.5 fF). In release 1.3 the ``clk`` pin drove one
``clkbuf_1`` beside it and took about 0.04 ns. A stronger SoC clock driver
gives a shorter delay.

The mean and the range count the register clock pins only and leave out
the SRAM clock pins and the clock gates. In the functional mode they leave
out the ``clk`` spare flops as well, whose gate is closed. In the shift mode
they count them, which moved the mean by 1 ps and the low end of the ``clk``
range at ff from 1.382 to 1.369 ns.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers, the
clock edge as the registers see it on average. The
constraints set it with the sign-off's ``at_mean_arrival``, which takes the
register nearest the mean at every corner as the reference pin. The register
is chosen again in each timing session, so the SoC should count from the mean
of the first table of "Figures" rather than from a register name. The second
table gives how far the chosen registers were from the mean.

From release 3.0 the block runs at 83 MHz (12.0 ns) too, and from release
5.0 at 90 MHz (11.11 ns). At those grades the stream DMA and the sequencer
keep their share of the period, so each core budget is the 75 MHz one times
12.0 / 13.33 or 11.11 / 13.33, rounded up to 10 ps. APB keeps its own clock
and budget at every grade.

For an input, the outside figure is the latest time after that edge at which
the data may reach the pin. For an output, it is the time that the SoC may
spend from the pin to its capturing register, setup included. Every minimum
delay is 0, so an input must hold until the edge and an output changes no
sooner than the edge. The inside figure is what the block keeps, after the
setup uncertainty (0.4 ns on ``clk``, 0.6 ns on ``pclk``).

================================================= ===== ===== ================ ================ ================
Ports                                             Dir   Clock 75 MHz: outside, 83 MHz: outside, 90 MHz: outside,
                                                              inside           inside           inside
================================================= ===== ===== ================ ================ ================
``bs_valid``, ``bs_data``                         in    clk   6.0, 6.9 ns      5.41, 6.19 ns    5.01, 5.70 ns
``bs_ready``                                      out   clk   6.0, 6.9 ns      5.41, 6.19 ns    5.01, 5.70 ns
``cmd_valid``, ``cmd_data``                       in    clk   6.7, 6.2 ns      6.04, 5.56 ns    5.59, 5.12 ns
``cmd_ready``                                     out   clk   6.7, 6.2 ns      6.04, 5.56 ns    5.59, 5.12 ns
``res_valid``, ``res_data``                       out   clk   5.3, 7.6 ns      4.78, 6.82 ns    4.42, 6.29 ns
``res_ready``                                     in    clk   5.3, 7.6 ns      4.78, 6.82 ns    4.42, 6.29 ns
``coef_valid``, ``coef_data``, ``coef_last``,     out   clk   6.7, 6.2 ns      6.04, 5.56 ns    5.59, 5.12 ns
``coef_tag``
``coef_ready``                                    in    clk   6.7, 6.2 ns      6.04, 5.56 ns    5.59, 5.12 ns
``paddr``, ``psel``, ``penable``, ``pwrite``,     in    pclk  9.0, 10.4 ns     9.0, 10.4 ns     9.0, 10.4 ns
``pwdata``
``prdata``, ``pready``, ``pslverr``               out   pclk  9.0, 10.4 ns     9.0, 10.4 ns     9.0, 10.4 ns
``scan_in[7:1]``, ``scan_out[7:1]``               both  clk   5.33, 7.6 ns     4.8, 6.8 ns      4.44, 6.27 ns
``scan_in[0]``, ``scan_out[0]``                   both  pclk  8.0, 11.4 ns     8.0, 11.4 ns     8.0, 11.4 ns
================================================= ===== ===== ================ ================ ================

These are the specification's budgets (*Puffin-VLD specification*,
"Budgets"), with 40% of the period outside on the scan ports. In shift every
port has 16 ns outside, 40% of the 40 ns period. The port registers are all
near the mean, within the spread that the second table of "Figures" gives.

``scan_en`` is held low in functional operation and changes only in test
mode, so it is timed in the shift mode alone. There it has 16 ns outside
against ``clk`` and against ``pclk``, with a minimum of 0. Setup and hold are
checked at every edge, the last shift edge before capture and the capture
edge included.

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
rings of the SRAMs. The met4 and met5 straps of the routed DEF of release
2.0 are those of release 1.3, shape for shape. The SoC feeds the block only
at the met5 strap ends on the west and east edges, and must connect both
ends of every strap, since the IR drop of the sign-off was computed with
all of them fed.

We computed the current per strap from the sign-off's power figure at its
power corner, ss_100C_1v60 at 1.60 V, the specification's corner, with the
workload activity. The IR solver takes the cell powers of that run and a
1.60 V supply. The power figure counts each SRAM at its typical Liberty
power plus the 4 mW of the sign-off's limits. Divided by the supply of the
power corner it gives the current of each net, and each net has 30 met5
straps in the routed DEF, each fed at both ends. The even share is
therefore the net current over 30 straps, and half of that at each end.
The sign-off's IR solver gives the real split in its current file of each
net (``ir/VDD.current.csv``, ``ir/VSS.current.csv``), and we read the
current of the end segment of every strap. The straps that cross the SRAM
rows carry the most. The second table of "Figures" gives both. The solver's
figures of release 2.0 come from the ir check of the release run.

Layers
------

Signals are routed on met1 to met5, and the grid uses met1, met4 and met5,
so the block takes every routing layer of sky130. The abstract blocks li1 and
met1 to met5 over the whole outline and leaves only the pins open. No SoC
signal route or strap may cross the block, and the SoC's met5 power straps
stop at the west and east edges, where they meet the block's strap pins.

ID register
-----------

ID (``0x000``) reads ``0x50560103`` in release 6.1, ``0x50560102`` in
releases 2.1 to 6.0 and ``0x50560101`` in release 2.0, as in release 1.3.
The upper three bytes are fixed in the RTL.
The low byte counts the functional revisions (*Puffin-VLD interface*, "APB
registers") and comes from eight ``sky130_fd_sc_hd__conb_1`` tie cells in
the APB unit, one for each bit (*Port record*, "Revision byte"):

====== =========================================== ============= ============= =============
Bit    Cell                                        Release 2.0   Releases 2.1  Release 6.1
                                                                 to 6.0
====== =========================================== ============= ============= =============
0      ``u_apb.u_revision.u_bit0``                 HI, 1         LO, 0         HI, 1
1      ``u_apb.u_revision.u_bit1``                 LO, 0         HI, 1         HI, 1
2 to 7 ``u_apb.u_revision.u_bit2`` to ``u_bit7``   LO, 0         LO, 0         LO, 0
====== =========================================== ============= ============= =============

Each cell stands one site west of the read data register of its bit
(``u_apb.prdata[k]``). In release 2.0 both outputs of every cell have a net,
the unused one alone on a net of its own, and the cells and their nets are
``dont_touch``. The ECO of release 2.1 left the freed outputs of bits 0 and
1 open. Releases 3.0 to 6.0, new bases, gave every output a net again, and
the ECO of release 6.1 moved bit 0 from LO to HI and left its LO output
open. A later release that changes only the metal and via layers
sets a bit by moving the bit's net from one output of its cell to the
other. Every other property in these notes then stays as it is, unless the
fix itself uses spare cells on a port path. The SoC's software can read ID
to tell the revisions apart.

A trial edit on the routed base moved the net of bit 1 (``u_apb._075_``)
from LO to HI and left every other cell and net in place. The byte read
0x03, because 0x02 would need two moves. The trial layout passed sign-off's
frozen check with the base layers kept, DRC and LVS, its netlist was
proved equal to a copy of the RTL whose wrapper gives 0x03, and a
gate-level simulation of it read ``0x50560103``, where the base netlist reads
``0x50560101`` (*Metal-only trial edits on the release 2.0 base*). The
trial is not a release.

Spare cells
-----------

The base carries spare cells so that a later functional fix can be made in
metal and vias alone. They are in the routed netlist and the hand-off
netlists, and not in the synthesized netlists (*Port record*, "Spare
cells"). For the SoC they are extra cells that change nothing at the
ports. Release 2.1 uses five gates of cluster 33 (``spare_33_nand3_0``,
``spare_33_o21ai_0``, ``spare_33_inv_0``, ``spare_33_buf_0`` and
``spare_33_mux2_0``) for the read-and-clear. Every other spare follows
the plan of release 2.0, placed again on each new base. In release 6.0:

* 122 clusters (109 standard, 12 large and one beside the APB unit) hold
  1,903 cells, 122 of them tie cells and 148 of them flops (5.0: 110, 11
  and one, 1,888 cells, 146 flops). The cells are
  named ``spare_<cluster>_<kind>_<n>``, with the tie cell
  ``spare_<cluster>_tie``.
* Every input of a spare gate is on the LO output of its cluster's tie
  cell, and every output is open, so the gates load nothing and switch
  never.
* The spare flops hold D on LO and RESET_B on HI. They are scan flops, and
  each one is stitched into the scan chain of its clock, so the chains are
  148 flops longer than their design registers (section "Scan"). A spare
  flop is never the last flop of a chain.
* The 145 ``clk`` spares are clocked through ``clk_spare_gate``, which
  ``scan_en`` enables, so they shift with the chains and hold their value
  in the functional mode. The three ``pclk`` spares beside the APB unit hang
  on its free-running leaf and load their D (0) in every ``pclk`` cycle
  outside shift.
* The gate, its tie cell ``clk_spare_enable`` and the enable net are
  ``dont_touch``. A fix must not take a ``clk`` spare flop by moving the
  gate's enable or test enable to the tie's HI output: that clocks every
  ``clk`` spare, and at 8656e87 the 147 of them through the 169 buffers of
  the spare tree drew 2.89 mW in
  its cells and wires and 0.43 mW at the flop pins in the run at 8656e87,
  and brings the clock power near 11 mW against the goal of 8.0 mW. Such a
  fix instead moves the taken flop's clock pin in metal to the nearest
  free-running leaf of the ``clk`` tree, about 3 uW at ss. No release so far
  takes a spare flop. On the release 6.0 layout 75 of the 145 ``clk`` spare
  flops stand over 200 um from a free-running leaf (worst 1,201.2 um),
  because a third of the row area has only gated registers, so such a fix
  there needs a longer clock route, which ``make spare-report`` tables
  flop by flop.

The spare clock gate and its tree draw no clock power in the functional
mode. The clock power of 7.72 mW in the d27a740 partial run is within the
goal of 8.0 mW, where a free-running spare tree had drawn 10.59 mW at
8656e87.

Scan
----

The block has full scan in eight chains, stitched at layout. Every flip-flop
is a scan flop, and no chain crosses a clock domain, so none has a lockup
latch. The chains are stitched afresh on each new placement, so the order of
the flops changes from one base to the next, and the spare flops join the
chain of their clock after the nearest chain flop. The lengths below are
traced in the routed netlist from each ``scan_in`` pin through the scan data
inputs and any buffers and inverter pairs to its ``scan_out`` pin. Release
2.1 has the chains of release 2.0 (routed base of d27a740, ``make
scan-sim`` passed on all eight). The 3.0 lengths are those of its layout
(``make scan-sim`` and ``make check-floorplan-2.1``), which holds 8,067
design flops and 152 spare flops, and the 4.0 lengths those of its own
(``make scan-sim`` and ``make check-floorplan-3.0``), with 150 spare flops,
the 5.0 lengths those of its own (``make scan-sim``), with 146 spare
flops, and the 6.0 lengths those of its own, with 8,072 design flops (the
two ``level_code`` registers on ``pclk`` among them) and 148 spare flops. An
SoC test program written for release 5.0 must shift each chain for its 6.0
length and take the chain order of release 6.0 (``scan_chains.txt`` beside
the spare stage's database). In release 4.0 the
strip of chain 7 held no flop with a reset, so the stitch ended that chain
on ``u_ctl.act_set[13]``, the nearest such flop of another strip. In release
5.0 every strip holds such a flop, and no chain end is taken from another
strip (the stitch's log names none).

===== ===== ========== ========== ========== ========== ========== ========== ========================================
Chain Clock Flops, 1.3 Flops, 2.1 Flops, 3.0 Flops, 4.0 Flops, 5.0 Flops, 6.0 Last flop in 6.0
===== ===== ========== ========== ========== ========== ========== ========== ========================================
0     pclk  85         88         88         88         88         90         ``u_apb.prdata[31]``
1     clk   1,115      1,173      1,190      1,192      1,186      1,196      ``u_bpl.read_q``
2     clk   1,112      1,140      1,171      1,166      1,164      1,162      ``u_pred.word_from_capture[3]``
3     clk   1,112      1,122      1,155      1,158      1,159      1,154      ``u_vlc.ring_write[1]``
4     clk   1,112      1,123      1,153      1,152      1,153      1,155      ``u_ctl.act_set[5]``
5     clk   1,114      1,120      1,148      1,147      1,150      1,148      ``u_apb.pending_set[17]``
6     clk   1,112      1,118      1,146      1,146      1,147      1,148      ``u_scan.fetch_row[0]``
7     clk   1,112      1,140      1,168      1,168      1,166      1,167      ``u_ctl.act_set[14]``
All         7,874      8,024      8,219      8,217      8,213      8,220
===== ===== ========== ========== ========== ========== ========== ========== ========================================

Chain 0 gains the three ``pclk`` spare flops. The other chains gain the 147
``clk`` spares and move design flops between them. An SoC test program
written for release 1.3 must therefore shift each chain for its 2.0 length
and take the chain order of release 2.0 (``scan_chains.txt`` beside the
spare stage's database), and the spare flops shift as any other flop.

Every chain ends on a flop with a reset. The scan stitch moves the flop
with a reset nearest the end of each chain to its end, so ``scan_out[i]``,
which follows the last flop of chain i in the functional mode, is known
after reset. In release 1.3 chain 2 ended on ``u_pred.row_y0[48]``, which
has no reset, and a four-state simulation of its layout netlist saw
``scan_out`` unknown after reset. ``make xcheck-routed`` passes on the
routed netlist of release 2.0 and fails on that of release 1.3.

* Shift runs with ``scan_en`` and ``test_mode`` both high and both clocks at
  40 ns (25 MHz), and capture with ``scan_en`` low and the same clocks.
  Functional operation holds both low.
* Sign-off's shift mode holds ``test_mode`` high and leaves ``scan_en`` free,
  so it times shift, capture at 40 ns and the ``scan_en`` tree, setup at ss
  and hold at ff. On the release 6.0 layout the tree meets by +12.147 ns of
  setup and +0.250 ns of hold at the worst scan flop (section "Figures"),
  and on the first layout of its RTL it met by +11.870 and +0.207 ns
  (*Timing scan_en at sign-off*).
* ``scan_en`` holds every clock gate open through its test enable, the SRAM
  port gates included, opens the spare clock gate through its enable, and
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
  an SRAM. In the d27a740 partial run the worst path into an SRAM, at a
  FIFO SRAM data input, has +0.789 ns of setup slack at ss, 0.26 ns above
  the block's worst path, which runs between two registers of the window
  unit;
* the hand-off timing models at the slow and fast corners, whose paths
  through the SRAMs use the typical view;
* the power figure, the currents per strap and the IR drop, which take the
  SRAMs' typical power plus 4 mW each.

The SRAM Liberty also limits the slew at the address and mask pins to
0.04 ns, which no sky130 cell drives at ss. The layout flow holds every SRAM
input to 0.5 ns through its own run-time copy of the SRAM Liberty. Sign-off
holds them to the 1.5 ns of the constraints only, so the SRAM pin report
(``make sram-report``, run by ``make signoff``) holds every SRAM input to
0.5 ns at ss, tt and ff on the release layout (*Puffin-VLD clock tree,
routing and hand-off*, "Repair and margins"). The SRAMs are black boxes in
DRC and LVS.

Figures
-------

Clock arrival at the registers in ns, release 2.0 base (d27a740, sign-off
partial run), with the means of release 1.0 (closure sign-off, 834e947),
release 1.1 (90d1c35), release 1.2 (9ea5e99) and release 1.3 (33fc93e)
beside it. The mean is the sign-off report's
``clock_arrival_<clock>_<mode>_<corner>_ns`` in the functional mode, and the
range is over the register clock pins of its timing sessions
(``timing/<mode>/<corner>/sta.tsv``). The window is the one that sign-off
holds the arrival to.

===== ============ ===== ===== ===== ===== ===== =============== ===============
Clock Corner       Mean  Mean  Mean  Mean  Mean  Range, 2.0      Window
                   1.0   1.1   1.2   1.3   2.0
===== ============ ===== ===== ===== ===== ===== =============== ===============
clk   ss_100C_1v60 3.762 3.782 3.782 3.782 3.822 3.733 - 4.068   3.662 - 3.862
clk   tt_025C_1v80 2.099 2.117 2.117 2.117 2.139 2.074 - 2.260   none
clk   ff_n40C_1v95 1.402 1.424 1.424 1.424 1.442 1.382 - 1.508   1.352 - 1.452
pclk  ss_100C_1v60 1.436 1.684 1.425 1.433 1.405 1.292 - 1.572   1.336 - 1.536
pclk  tt_025C_1v80 0.768 0.896 0.753 0.758 0.744 0.690 - 0.822   none
pclk  ff_n40C_1v95 0.505 0.587 0.491 0.494 0.486 0.451 - 0.537   0.455 - 0.555
===== ============ ===== ===== ===== ===== ===== =============== ===============

Timing and power of the release 2.0 base, with the release 1.3 sign-off
(33fc93e) beside it. The last column names the figure of the sign-off
report, or how the value was found. The 2.0 column is the d27a740 partial
run, except for the rows that the IR solver gives, which come from the ir
check of the release run.

============================== ================== ================== =====================================
Figure                         Release 1.3        Release 2.0        From
============================== ================== ================== =====================================
Clock skew, worst clock, ss    0.240 ns, ``pclk`` 0.335 ns, ``clk``  ``clock_skew_ns``
Port registers, farthest from  150 ps (``pclk``), 167 ps (``pclk``), ``port_skew_ns``, ``port_skew`` items
the mean, ss                   103 ps (``clk``)   246 ps (``clk``)   of ``clocks``
Register clock-pin slew,       110.6 ps           121.1 ps           ``clock_slew_ps``
typical
Port delay reference register, 15.9 ps (``pclk``, 39.6 ps (``pclk``, ``reference`` and ``sink`` lines of
farthest from the mean         ss)                ss)                ``timing/*/*/sta.tsv``
Setup slack, func, ss          +0.705 ns          +0.533 ns          ``setup_slack_func_ss_100C_1v60_ns``
Setup slack, shift, ss         +11.919 ns         +10.369 ns         ``setup_slack_shift_ss_100C_1v60_ns``
Hold slack, worst mode and     +0.079 ns          +0.074 ns          ``hold_slack_ns``
corner (ff)
APB input hold, ff             +0.088 ns          +0.090 ns          ``hold`` lines of ``sta.tsv`` from
                                                                     ``paddr``, ``psel``, ``penable``,
                                                                     ``pwrite``, ``pwdata``
APB output hold, ff            +0.258 ns          +0.237 ns          ``output_hold`` items of ``slack``
Power, func workload,          61.3 mW            61.7 mW            ``power_mw``
ss_100C_1v60
Clock power, same run          7.37 mW            7.72 mW            ``clock_power_mw``
Current of each net at 1.60 V  38.3 mA            38.6 mA            power / 1.60 V
met5 straps of each net        30                 30                 routed DEF, ``SPECIALNETS``
Current per strap, even share  1.28 mA            1.29 mA            current of each net / 30
Current per strap end, even    0.64 mA            0.64 mA            fed at both ends
share
Current per strap end, solver  ``VDD`` 0.41 -     ``VDD`` 0.41 -     end segments in ``ir/*.current.csv``
                               2.09 mA, ``VSS``   2.09 mA, ``VSS``
                               0.39 - 2.30 mA     0.40 - 2.29 mA
Current of one strap, both     at most 3.43 mA    at most 3.43 mA    end segments in ``ir/*.current.csv``
ends, solver                   (``VDD``),         (``VDD``),
                               3.95 mA (``VSS``)  3.95 mA (``VSS``)
Current into the west and      ``VDD`` 19.4 and   ``VDD`` 19.6 and   end segments in ``ir/*.current.csv``
east edges                     18.9 mA, ``VSS``   19.0 mA, ``VSS``
                               19.9 and 18.4 mA   20.1 and 18.5 mA
Largest current in one grid    2.74 mA (``VDD``), 2.75 mA (``VDD``), ``ir/VDD.log``, ``ir/VSS.log``
segment                        2.67 mA (``VSS``)  2.66 mA (``VSS``)
Static IR drop, worst, at      5.6 mV (0.35%)     5.6 mV (0.35%)     ``ir_drop_mv``, ``ir_drop_pct``
1.60 V
============================== ================== ================== =====================================

Release 3.0, from its sign-off at both grades (``make signoff`` from a
clean checkout of 1c9e221), on the figures of the same reports:

============================== ================== ================== =====================================
Figure                         12.0 ns            13.33 ns           From
============================== ================== ================== =====================================
Mean ``clk`` arrival, ss / tt  3.689 / 2.066 /    the same           ``clock_arrival_clk_func_*``
/ ff                           1.398 ns
Mean ``pclk`` arrival, ss / tt 1.420 / 0.757 /    the same           ``clock_arrival_pclk_func_*``
/ ff                           0.493 ns
Clock skew, worst clock, ss    0.660 ns           0.660 ns           ``clock_skew_ns``
Port registers, farthest from  163 ps             163 ps             ``port_skew_ns``
the mean, ss
Register clock-pin slew,       122.9 ps           122.9 ps           ``clock_slew_ps``
typical
Setup slack, func, ss          +0.958 ns          +1.760 ns          ``setup_slack_func_ss_100C_1v60_ns``
Setup slack, shift, ss         +11.055 ns         +11.055 ns         ``setup_slack_shift_ss_100C_1v60_ns``
Hold slack, worst mode and     +0.104 ns          +0.104 ns          ``hold_slack_ns``
corner (ff)
APB input hold, ff             +0.131 ns          +0.131 ns          ``hold.rpt`` of ``func`` at ff, from
                                                                     ``pwdata[5]``
APB output hold, ff            +0.251 ns          +0.251 ns          ``output_hold`` items of ``slack``
Power, func workload,          64.0 mW            61.3 mW            ``power_mw``
ss_100C_1v60
Clock power, same run          8.23 mW            7.41 mW            ``clock_power_mw``
Static IR drop, worst, at      5.8 mV (0.36%)     5.6 mV (0.35%)     ``ir_drop_mv``, ``ir_drop_pct``
1.60 V
============================== ================== ================== =====================================

Release 5.0, from its sign-off at the three grades (``make signoff`` from a
clean checkout of 8d2e9f8), on the figures of the same reports:

============================== ================== ================== ================== =====================================
Figure                         11.11 ns           12.0 ns            13.33 ns           From
============================== ================== ================== ================== =====================================
Mean ``clk`` arrival, ss / tt  3.747 / 2.105 /    the same           the same           ``clock_arrival_clk_func_*``
/ ff                           1.425 ns
Mean ``pclk`` arrival, ss / tt 1.390 / 0.737 /    the same           the same           ``clock_arrival_pclk_func_*``
/ ff                           0.481 ns
Clock skew, worst clock, ss    0.371 ns           0.371 ns           0.371 ns           ``clock_skew_ns``
Port registers, farthest from  208 ps             208 ps             208 ps             ``port_skew_ns``
the mean, ss
Register clock-pin slew,       119.1 ps           119.1 ps           119.1 ps           ``clock_slew_ps``
typical
Setup slack, func, ss          +0.801 ns          +1.241 ns          +1.911 ns          ``setup_slack_func_ss_100C_1v60_ns``
Setup slack, shift, ss         +11.569 ns         +11.569 ns         +11.569 ns         ``setup_slack_shift_ss_100C_1v60_ns``
Hold slack, worst mode and     +0.112 ns          +0.112 ns          +0.112 ns          ``hold_slack_ns``
corner (ff)
APB input hold, ff             +0.139 ns          +0.139 ns          +0.139 ns          ``hold`` lines of ``sta.tsv`` from
                                                                                        the APB inputs
APB output hold, ff            +0.246 ns          +0.246 ns          +0.246 ns          ``output hold`` lines of ``sta.tsv``
Power, func workload,          61.38 mW           59.55 mW           57.26 mW           ``power_mw``
ss_100C_1v60
Clock power, same run          7.24 mW            6.71 mW            6.05 mW            ``clock_power_mw``
Static IR drop, worst, at      5.6 mV (0.35%)     5.5 mV (0.34%)     5.3 mV (0.33%)     ``ir_drop_mv``, ``ir_drop_pct``
1.60 V
============================== ================== ================== ================== =====================================

Release 6.0, from its sign-off at the three grades (``make signoff`` from a
clean checkout of bbff4d4), on the figures of the same reports:

============================== ================== ================== ================== =====================================
Figure                         11.11 ns           12.0 ns            13.33 ns           From
============================== ================== ================== ================== =====================================
Mean ``clk`` arrival, ss / tt  3.700 / 2.075 /    the same           the same           ``clock_arrival_clk_func_*``
/ ff                           1.394 ns
Mean ``pclk`` arrival, ss / tt 1.403 / 0.744 /    the same           the same           ``clock_arrival_pclk_func_*``
/ ff                           0.486 ns
Clock skew, worst clock, ss    0.732 ns           0.732 ns           0.732 ns           ``clock_skew_ns``
Register clock-pin slew,       117.2 ps           117.2 ps           117.2 ps           ``clock_slew_ps``
typical
Setup slack, func, ss          +0.573 ns          +1.463 ns          +2.246 ns          ``setup_slack_func_ss_100C_1v60_ns``
Setup slack, shift, ss         +11.563 ns         +11.563 ns         +11.563 ns         ``setup_slack_shift_ss_100C_1v60_ns``
``scan_en`` setup, shift, ss   +12.147 ns         +12.147 ns         +12.147 ns         ``setup`` lines of ``sta.tsv`` from
                                                                                        ``scan_en``
``scan_en`` hold, shift, ff    +0.250 ns          +0.250 ns          +0.250 ns          ``hold`` lines of ``sta.tsv`` from
                                                                                        ``scan_en``
Hold slack, worst mode and     +0.112 ns          +0.112 ns          +0.112 ns          ``hold_slack_ns``
corner (ff)
APB input hold, ff             +0.122 ns          +0.122 ns          +0.122 ns          ``hold`` lines of ``sta.tsv`` from
                                                                                        the APB inputs
APB output hold, ff            +0.247 ns          +0.247 ns          +0.247 ns          ``output hold`` lines of ``sta.tsv``
Power, func workload,          61.48 mW           59.64 mW           57.34 mW           ``power_mw``
ss_100C_1v60
Clock power, same run          7.32 mW            6.78 mW            6.11 mW            ``clock_power_mw``
Static IR drop, worst, at      5.7 mV (0.35%)     5.5 mV (0.34%)     5.3 mV (0.33%)     ``ir_drop_mv``, ``ir_drop_pct``
1.60 V
============================== ================== ================== ================== =====================================

The port skew figure of release 6.0 (``port_skew_ns``, 637 ps at ss) counts
the registers that ``scan_en`` reaches in the shift mode, every scan flop
among them. In the functional mode the port registers lie within 226 ps of
the mean ``clk`` arrival at ss (739 registers) and within 162 ps of the mean
``pclk`` arrival (80 registers, the latest a commit holding register).

Release 6.1, from its sign-off at the three grades (``make signoff`` from a
clean checkout of d1c4e60), gave every figure of the release 6.0 table
above at each grade, to the digits shown, since its ECO changed the metal
of one constant net.

The clock windows hold at both grades, since the SoC's tree is the same in
both bins. The port registers lie within 163 ps of the mean, so the port
budgets of each grade count from the mean as before. The grid and its feed
are those of release 2.0, and the strap currents were not read again.

The ``clk`` tree is wider than in release 1.3. Its latest registers are
port registers of the control unit (``u_ctl.act_set``, 4.068 ns at ss),
0.246 ns from the mean against the limit of 0.5 ns. The ``pclk`` reference
register of the port delays at ss (``u_apb.height[2]``, 1.444 ns) lies
39.6 ps after the mean, which is one more reason to count from the mean of
the first table. The power and clock power are 0.4 mW and 0.35 mW above
those of release 1.3, within the goals of 70.0 and 8.0 mW.

The solver's end currents of each net add up to the current that the power
figure gives. In release 1.3 the strap that carried the most was at
y = 718.08 um for ``VDD`` and 745.28 um for ``VSS``, and the worst drop was
at the first FIFO SRAM (``u_scan.u_mem_fifo.u_sram0``). The release 2.0
sign-off read a worst drop of 5.64 mV (0.35%), and the full sign-off of the
base at 8656e87, which drew 65.1 mW with its free-running spare tree, 5.81
mV (0.36%). Of the 61.7 mW, 36.0 mW is the 4 mW
that sign-off adds to each of the nine SRAMs.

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
* Capture is timed at the 40 ns shift clock only, in the shift mode. Capture
  at a functional clock was not timed, and no test patterns or fault coverage
  were made. In capture the ``clk`` spare flops are not clocked and the
  ``pclk`` spares load 0.
* SRAM timing and power are from the typical view at every corner.
* The power figure rests on the activity of a bench workload simulated
  without cell delays.
* Density rules were not run, and the GDS holds no metal fill.
* No metal-only release has been made. The revision and spare trials were
  made on the routed base and judged by sign-off's frozen, DRC and LVS
  checks, equivalence and an ID read, but neither was timed.
