Puffin-VLD clock tree, routing and hand-off
===========================================

The placed block (see *Puffin-VLD floorplan and clocking*) goes through
seven more stages to a routed database, a DEF and a merged GDS. Each stage is
one session of the router that reads the database of the stage before it and
saves its own in ``build/puffin_vld/``, and ``make`` reruns a stage when the
sum of its inputs changes. *Implementation tools* (``tools/README.rst``)
names the tool that runs each step.

=================== ============================= ========================================
Stage               Script                        Work
=================== ============================= ========================================
``4_1_cts``         ``flow/cts.tcl``              clock root buffer, clock trees, SRAM
                                                  clock drivers, SDC read again on the
                                                  tree
``4_2_cts_repair``  ``flow/cts_repair.tcl``       slew, setup and hold repair at both
                                                  corners, legalization
``5_1_grt``         ``flow/global_route.tcl``     global route, repair on the routes,
                                                  antenna diodes
``5_2_route``       ``flow/detailed_route.tcl``   detailed route
``5_3_eco``         ``flow/eco.tcl``              extraction, repair on the extracted
                                                  wires, new routes for the nets
                                                  touched, trim of idle hold buffers
``5_4_fill``        ``flow/fill.tcl``             filler cells
``6_final``         ``flow/final.tcl``            database, DEF, netlist, SDC, SPEF,
                                                  checks and reports
=================== ============================= ========================================

``make route`` builds the stages, the GDS and a picture, ``make handoff`` the
views for the SoC, and ``make signoff`` runs the whole sign-off on the result.

Corners and wires
-----------------

From the clock tree on, every stage times two corners together.

======== =============== =========== ===================================
Corner   Library         RC rules    Use
======== =============== =========== ===================================
slow     ss_100C_1v60    max         setup, slew and load repair
fast     ff_n40C_1v95    min         hold repair
typical  tt_025C_1v80    nom         hand-off view only
======== =============== =========== ===================================

The SRAMs have a typical view only. It serves both corners, with the 10%
derate that the SDC sets on it.

Estimates of the wires follow the kit's maximum RC rules
(``rules.openrcx.sky130A.max.calibre``) in every stage, placement included.
We started with the wire values of the LEF (met2 for signals, met4 for
clocks). On those the global route read +0.60 ns at ss, and the extracted
layout read -3.89 ns, with clock latency up from 2.6 to 3.4 ns. With the
rules, the extracted slack came out 0.03 to 0.3 ns better than the
global-route estimate in every build. The fast corner is estimated with the maximum rules too, which reads
hold a little better than it is until the ECO times it with the minimum
rules.

Constraints
-----------

The block is timed in two modes, each with its own file that sets the mode
and reads the common SDC. The functional mode holds ``scan_en`` and
``test_mode`` low, and the shift mode holds both high with every period at
40 ns. The layout itself is built in a third mode with both test pins free.
Ten lines of the SDC are timing exceptions. Eight run in the functional and
shift modes, and the two on ``test_mode`` run in the layout's mode only.

Every crossing between ``clk`` and ``pclk`` goes through the commit handshake.
The request and the acknowledge pass two-stage synchronizers. The pending
set (``pending_set``) is a qualified copy of the APB hold registers, loaded
through a clock gate that opens only once the request has been synchronized,
so the hold registers are stable when it samples them. The core reset also
clears six ``pclk`` registers of the handshake: its own synchronizer
(``u_core_seen``), and the request, the replay flag and the acknowledge
synchronizer, which are reset only while both resets are asserted. Each path is therefore bounded by one period of the
capturing clock, with clock latency left out, and has no hold check. Both
resets are asserted asynchronously and released through two-stage
synchronizers, and their port paths are bounded in the same way. In the shift
mode ``test_mode`` bypasses the synchronizers, so ``rst_n`` and ``presetn``
reach every reset pin of their domain directly.

``make exception-report`` (``scripts/exceptions.tcl``) reads a routed
layout in each mode, ties every exception that runs to its line of the SDC,
and counts the endpoints under it by group, for setup at ss and hold at ff.
It stops on an SDC line that it cannot classify, on an exception kind that
it cannot count, and on totals that do not add up. The counts below are from
the release 1.0 layout. An endpoint under two exceptions counts in both
rows. Worst slacks are in ns, and a false path has none.

==== ================================= ==================== ==================== ==================================
No.  SDC command                       Functional mode      Shift mode           Reason
==== ================================= ==================== ==================== ==================================
E1   ``set_max_delay                   clk to pclk: 7       clk to pclk: 1       The acknowledge into its
     -ignore_clock_latency             (1 data, 6 reset),   (data), +38.511      synchronizer, and the core reset
     $pclk_period -from clk -to pclk`` +14.446                                   into six pclk registers of the
                                                                                 handshake
E2   ``set_false_path -hold            clk to pclk: 7       clk to pclk: 1       Same paths as E1
     -from clk -to pclk``
E3   ``set_max_delay                   pclk to clk: 22,     pclk to clk: 22,     The request into its
     -ignore_clock_latency             +10.659              +37.329              synchronizer, and 21 bits of the
     $clk_period -from pclk -to clk``                                            qualified copy ``pending_set``
E4   ``set_false_path -hold            pclk to clk: 22      pclk to clk: 22      Same paths as E3
     -from pclk -to clk``
E5   ``set_max_delay                   rst_n to clk: 2      rst_n to clk: 463,   Reset release through the
     -ignore_clock_latency             (reset), +13.399,    +11.257, rst_n to    synchronizer, and in the shift
     $clk_period -from rst_n``         and the bypass mux   pclk: 6, +14.872     mode every reset pin through the
                                       input, +12.991       (all reset)          bypass
E6   ``set_false_path -hold            no path              rst_n to clk: 463,   Same paths as E5, with no
     -from rst_n``                                          rst_n to pclk: 6     removal check
E7   ``set_max_delay                   presetn to pclk: 2   presetn to pclk: 63  As E5, for the APB reset
     -ignore_clock_latency             (reset), +20.021,    (62 reset, 1 clock
     $pclk_period -from presetn``      and the bypass mux   gate enable),
                                       input, +19.680       +20.424
E8   ``set_false_path -hold            no path              presetn to pclk: 63  Same paths as E7
     -from presetn``
E9   ``set_max_delay                   not run              not run              Layout mode only, where the free
     -ignore_clock_latency                                                       ``test_mode`` reaches every reset
     $clk_period -from test_mode``                                               pin through the bypass
E10  ``set_false_path -hold            not run              not run              Same as E9
     -from test_mode``
==== ================================= ==================== ==================== ==================================

In the functional mode ``rst_n`` and ``presetn`` have no input delay, so only
E5 and E7 time them and E6 and E8 find no hold path. E5 and E7 then also end
at the unused input of the bypass mux (``A1`` of the mux after each
synchronizer), which case analysis blocks. In the shift mode both ports count
from the clock edge like every other port. Four reset pins of the APB
registers are reached from both resets, so they stand under E5 and E7.

========================================= ============ ============ ============ ============
Endpoints                                 Func setup   Func hold    Shift setup  Shift hold
========================================= ============ ============ ============ ============
With a path, false paths included         21,282       21,276       21,280       21,280
With a check                              21,282       21,272       21,280       20,751
Under one or more exceptions              35           29           551          551
Under no exception                        21,247       21,247       20,729       20,729
Under two exceptions                      0            0            4            4
========================================= ============ ============ ============ ============

Endpoints are register data and reset pins, SRAM pins, clock gate enables
and output ports, and in the functional mode the two mux inputs above.
Every endpoint on a side is either under no exception or under one or more,
and the report checks that these add up to the endpoints with a path.

Clock tree
----------

The ``clk`` pin sits at the north-east end of the north pin row, while the
centre of its sinks lies in the middle channel. ``flow/cts.tcl`` therefore
places a root buffer (``clk_root_buffer``, ``clock_root_buffer`` in
``flow/config.tcl``, a ``clkbuf_16``) at the mean location of the sinks of
``clk``, legalizes it and moves every sink to its output net
``clk_root``. The tree of ``clk`` grows from there, which brings the
south-west corner to 1.9 mm from the root in place of 2.9 mm from the pin.
``pclk`` gets its tree from the pin. The builder takes buffers and inverters
of its own choice. The SRAM clock pins are sinks of the register trees like
any flop, so each SRAM is clocked with the logic around it rather than ahead
of it, which would cost hold buffers on every address and data input.

* Leaf clusters hold at most 30 sinks within 80 um
  (``clock_cluster_size``, ``clock_cluster_diameter``).
* The slew aim is 0.17 ns at ss. It leaves every register clock pin under
  110 ps at typical, against the limit of 150 ps. At 0.20 ns the flops were
  at 126 ps.
* The channels beside the SRAMs are blocked for cells, so a leaf buffer can
  stand 240 um from the SRAM clock pin that it drives alone. With ``buf_4``
  that pin read 153 ps at typical. The stage gives each such buffer ``buf_8``,
  which brings it to about 100 ps.
* The skew bound is 0.15 ns, so the registers on port paths stay near the
  mean clock arrival that the port budgets count from.

After the tree the stage sets ``::clock_tree_built`` and reads the SDC again,
so that every port delay follows the tree through ``at_mean_arrival``. Every
later stage does the same when it opens the database.

On the layout of 37dc932 (RTL d7ec242) the builder reports these trees, at
ss on estimated wires:

============ ======= ======= ====== ======= ================ ====== =========
Clock        Sinks   Buffers Leaf   Levels  Latency (ns)     Skew   Wire (um)
============ ======= ======= ====== ======= ================ ====== =========
``clk``      7,798   1,050   867    10-14   3.553 - 3.638    85 ps  136,216
``pclk``     85      30      21     4-6     1.431 - 1.447    16 ps  1,892
============ ======= ======= ====== ======= ================ ====== =========

With the root buffer the final database holds 1,081 clock tree cells, 574
buffers and 507 inverters. The largest slew at a register is 170 ps for
``clk`` and 93 ps for ``pclk``. After routing the mean ``clk`` arrival at ss
is 3.73 ns in the flow's extraction (*Clock tree of clk*), and sign-off's
slack check reads 3.76 ns with 0.17 ns of skew. On the fourth sign-off layout
(flow ee8e4ae), whose tree started at the pin without clusters, ``clk`` had
876 buffers, a latency of 4.23 to 4.31 ns on estimated wires, a skew of
75 ps and a mean arrival of 4.48 ns after routing, and ``pclk`` had 21
buffers and 1.53 ns.

Repair and margins
------------------

=========================== =========== =====================================
Setting                     Value       Reason
=========================== =========== =====================================
Slew and load margin        20%         routes run longer than estimates
Setup margin                0           the estimates agree with extraction
Hold margin, estimates      0.15 ns     fast-corner hold fell by up to 0.04 ns
                                        from global route to extraction
Hold margin, ECO            0.05 ns     wires are final there
Hold trim margin            0.08 ns     a hold buffer goes after the ECO's
                                        route where the worst hold paths
                                        through it keep this, since sign-off
                                        read hold 13 to 14 ps below the flow
Antenna ratio margin        30%         detailed routes run longer than the
                                        global routes that are repaired
=========================== =========== =====================================

The ECO stage extracts the routed design at both corners, repairs slew, load,
setup and hold on the extracted wires, and legalizes. Every net at a cell
that is new, resized, moved or removed loses its wires, and the incremental
global route and the detailed route lay them again. On the layout of 37dc932
that was 16 nets, for 13 hold buffers and 10 resized cells.

Each stage from the tree on pads hold on its own wires, and later stages pad
the same paths again, so most hold buffers idle on the routed wires. After
its route the ECO therefore extracts again and takes out every hold buffer
whose worst hold paths keep ``hold_trim_margin`` without it, shortest delay
first, and routes the touched nets again. On the layout of 37dc932 that took
139 of 178 hold buffers, the 13 new ones among them. Setup stayed at
+0.410 ns at ss and hold ended at +0.100 ns at ff in the flow's extraction,
+0.581 and +0.087 ns at sign-off's slack check (*Cells by kind and stage,
and idle hold buffers*).

Routing
-------

Signals use met1 to met5. The global router keeps back part of the capacity
for detailed routing.

===== ========== ===========================================================
Layer Adjustment Reason
===== ========== ===========================================================
met1  0.2        rails and cell pins take tracks
met2  0.15       vias down to the cell pins take tracks
met3  0          21% used over the die
met4  0          9% used, the straps already count as blockages
met5  0          4% used, the straps already count as blockages
===== ========== ===========================================================

The VLC tables in the south band need the most horizontal tracks. With cuts
of 0.45 on met1, 0.35 on met2 and 0.1 above, as used on other sky130 blocks
to speed up detailed routing, the global route left about 1,400 tracks of
overflow there. With the values above it leaves none, and the detailed route
ends with no violation in 10 to 15 s on 8 threads.

Antenna diodes go in on the global routes. The router's own antenna check
reads the cell LEF, and the kit's LEF gives the pin of ``diode_2`` a gate
area equal to its diffusion (0.4347 um2). Every diode on a net then lowered
the ratios that the router computed, by a factor of 8 on an SRAM input. The
flow reads a run-time copy of the LEF without that gate area, made by
``flow/macro_views.py`` beside the SRAM views.

Outputs
-------

The final stage and the GDS merge write the layout into
``build/puffin_vld/``:

=============================== =============================================
File                            Contents
=============================== =============================================
``6_final.odb``, ``.def``       routed and filled layout
``6_final.gds``                 DEF merged with the kit's cell and SRAM GDS
``6_final.v``                   netlist without fillers
``6_final.sdc``                 the constraints as applied on the tree
``6_final_slow.spef`` and the   parasitics with the max, nom and min rules
typical and fast ones
``6_final_*.rpt``,              setup, hold, electrical and clock reports,
``6_final_summary.txt``         worst and total slack of each corner
``6_final.png``                 picture of the routed DEF
=============================== =============================================

``flow/gds.py`` streams the DEF in KLayout with the LEF paths given in full,
so no via is lost to a path that counts from the DEF's folder, and takes
every cell from the kit's GDS. The top-level pins come out of the DEF on the
pin datatype (16) only, so the script copies them to the drawing datatype
(20), where the routes meet them.

``make handoff`` (``flow/handoff.mk``) puts the views for the SoC into
``build/puffin_vld/handoff/``, each file a target of its own and named after
the block:

=========================================== ===================================
File                                        Contents
=========================================== ===================================
``puffin_vld.gds``                          copy of the merged GDS
``puffin_vld.lef``                          abstract, each used layer blocked,
                                            pins open (``flow/abstract.tcl``)
``puffin_vld.v``, ``puffin_vld_pg.v``       netlist, and netlist with supplies
``puffin_vld_<corner>.spef``                SPEF at ss, tt and ff
``puffin_vld_func.sdc``, ``_shift.sdc``     constraints of each mode with every
                                            port budget resolved
``puffin_vld_func_<corner>.lib``            Liberty at ss, tt and ff
``puffin_vld_shift_<corner>.lib``           Liberty at ss and ff
``puffin_vld_ihp.v``                        the IHP reference netlist
=========================================== ===================================

The timing views are written in the two modes of sign-off, with the test pins
held by case analysis, rather than in the layout's own mode. Each Liberty
view is written in a session that loads only its own corner and SPEF, since
a session with several corners gave the fast view the slow clock-to-output.
It starts from a copy of the mode's hand-off SDC without
``set_driving_cell``, which would otherwise count the port driver into every
arc. ``make check-views`` compares the port arcs of every view with the
block's own timing in OpenSTA. On the layout of 37dc932 it fails the two ss
views, which ask 30 ps more hold of ``pwrite`` than the block needs, against
a tolerance of 20 ps. The views, their sizes and the check are described in
*Hand-off views*.

SRAM pins and the typical view
------------------------------

The kit gives the three SRAMs a typical Liberty view only (TT, 1.8 V,
25 C), and both corners time the macros with it. Every input pin of the
three macros has a flat setup time of 0.103 ns and a hold time of -0.056 ns.
``dout`` changes 0.34 to 0.53 ns after the falling clock edge, so a read path
has half a period to the next rising edge. The SDC derates the SRAM cells by
10% (0.90 early, 1.10 late) with ``-cell_delay``, which scales the
clock-to-output arcs. Since d086dab the setup checks carry the late 10% as
well (``-cell_check``), so every SRAM setup time is timed as 0.113 ns. The
hold checks keep the typical -0.056 ns. On the worst path below the setup
derate costs 10 ps (+0.604 ns without it, +0.593 ns with it).

``make sram-report`` (``scripts/sram_pins.tcl``) reads the routed database
with the functional SDC, times setup at ss on the slow SPEF and hold at ff on
the fast SPEF, and writes ``build/sram_pins/sram_pins.txt``. For every macro
and input pin group it gives the worst setup and hold slack, the cell and
wire share of the worst setup path, and the limit, which is the largest SRAM
setup or hold time at that corner that keeps the slack at zero (the time now
used in the check plus the slack). A setup limit therefore includes the
derate. The read paths out of ``dout`` get the same with the clock-to-output
time. Tied groups are listed as tied: ``wmask0`` on every macro, ``addr1``
and ``csb1`` on the top predictors and flag planes, and ``web0`` on the FIFO.
Both corners are timed in one session, since sessions of one corner each
gave the same figures.

The figures below are from the layout of 37dc932 (RTL d7ec242), read by the
script of 92ac109. The run record is *SRAM pin timing on the routed layout*.
They are estimates that rest on a typical-only model of the SRAMs. Slacks and
limits are in ns.

=============== ================== ====== ======= ================== ====== =======
Store           Worst setup at ss  Slack  Setup   Worst hold at ff   Slack  Hold
                                          limit                             limit
=============== ================== ====== ======= ================== ====== =======
Top predictors  ``u_sram0/csb0``   +3.142 3.255   ``u_sram2/din0``   +0.234 0.178
FIFO            ``u_sram2/din0``   +0.593 0.706   ``u_sram2/addr1``  +0.301 0.245
Flag planes     ``u_sram0/addr0``  +3.878 3.991   ``u_sram2/addr0``  +0.461 0.405
=============== ================== ====== ======= ================== ====== =======

=============== ================== ====== ================ ================
Store           Worst read at ss   Slack  Clock-to-output  Clock-to-output
                                          now (derated)    limit
=============== ================== ====== ================ ================
Top predictors  ``u_sram0/dout0``  +4.498 0.468            4.965
FIFO            ``u_sram1/dout1``  +1.781 0.385            2.167
Flag planes     ``u_sram0/dout0``  +3.101 0.422            3.523
=============== ================== ====== ================ ================

The worst rows against the fourth sign-off layout (RTL d7ec242, flow
ee8e4ae), which had no setup derate on the checks:

============================== ============================= =============================
Item                           Fourth sign-off layout        Layout of 37dc932
============================== ============================= =============================
Worst setup into an SRAM       FIFO ``u_sram0/din0[2]``,     FIFO ``u_sram2/din0[7]``,
                               +0.146, limit 0.249           +0.593, limit 0.706
Worst FIFO address setup       +0.946, limit 1.049           +1.753, limit 1.866
Worst hold into an SRAM        top ``u_sram2/din0``,         top ``u_sram2/din0``,
                               +0.183, limit 0.127           +0.234, limit 0.178
Worst read                     FIFO ``u_sram1/dout1``,       FIFO ``u_sram1/dout1``,
                               +1.689, limit 2.084           +1.781, limit 2.167
Worst setup of the block,      +0.146, into the FIFO         +0.410, to
flow's extraction                                            ``u_pred.v_result[4][17]``
Worst setup of the block,      +0.266                        +0.581, slack check only
sign-off
============================== ============================= =============================

The new clock tree (afca0f6) and the synthesis on the derated constraints
moved the FIFO write data from the worst path of the block to 0.18 ns above
it. The derate itself took 10 ps.

These margins of the block rest on the typical view:

* Setup into the SRAMs. The worst setup path into a macro runs from
  ``u_scan.place_pos[0]`` to ``din0[7]`` of the FIFO's ``u_sram2``, +0.593 ns
  over 11.95 ns. It holds while the setup time that the check uses stays
  under 0.706 ns, which is 0.642 ns before the derate, 6.2 times the typical
  value. For scale, the kit's ``dfxtp_1`` needs 0.103 ns at tt and 0.260 ns
  at ss on a sharp data edge, and more on a slow one. ``din0[7]`` sees
  0.16 ns of slew. This is the margin that rests most on the typical view.
  The FIFO addresses absorb a setup time of 1.87 ns, and the other two
  stores more than 3.2 ns.
* The read paths. The tightest is the FIFO read port, which holds for a
  clock-to-output time at ss of up to 2.17 ns, 5.6 times the derated value
  now used. The kit's flops about double their clock-to-output from tt to ss.
* Hold into the SRAMs. The write data of the top predictors holds for an ff
  hold time of up to 0.178 ns and the FIFO read address up to 0.245 ns,
  against -0.056 ns now. The read paths have more than 6.9 ns of hold slack,
  since they launch at the falling edge.

The report puts 94 to 99.7% of each worst setup path in cells and at most
6.2% in wires. The worst read path of the top predictors has 13.5% of its
1.19 ns in wires, the only path above 10%. The wire delay is the RC delay
from driver to pin alone, while the charge of a wire's capacitance counts in
the delay of the cell that drives it. Timed without parasitics, the worst
path is 1.67 ns shorter, so its wires cost about 14% of it in all.

Sign-off reads the path to ``din0[7]`` of ``u_sram2`` at +0.754 ns, and
OpenSTA on the flow's slow SPEF at +0.593 ns, the same as the report. The
0.161 ns gap lies in the parasitics, the flow's extraction against
sign-off's own, and not in the timer. On the fourth sign-off layout it was
at least 0.12 ns on the same kind of path.
