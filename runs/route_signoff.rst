Routed layout and sign-off
==========================

RTL at d7ec242 (37,763 cells from synthesis), flow at 6c683ac, whose layout
is the same as at af0eae0. ``make route handoff`` builds it on 8 threads in
``build/puffin_vld/``, and two builds from the same inputs gave the same DEF
byte for byte. The setup of each stage is in *Puffin-VLD clock tree, routing
and hand-off*.

Stage times
-----------

======================================== ========
Step                                     Time (s)
======================================== ========
Floorplan, taps, grid, scan swap         1.2
Placement, scan stitching, repair        19.2
Clock trees (``4_1_cts``)                8.1
Repair on the tree (``4_2_cts_repair``)  11.9
Global route, repair, antennas           8.9
Detailed route                           11.6
ECO on extracted wires                   8.8
Fill                                     1.5
Final stage, extraction at three corners 9.2
GDS merge                                13
Picture                                  9
LEF abstract, three timing models        18
Synthesis through hand-off, one ``make`` 136
======================================== ========

A whole sign-off took 33 to 36 minutes. KLayout's DRC deck finishes last, and
LVS about 20 minutes in.

Routed design
-------------

Sign-off extracts the layout itself and times each mode and corner in a
session of its own. The flow's figures come from its final stage, on its own
extraction.

=================================== ================ ================
Figure                              Flow             Sign-off
=================================== ================ ================
Setup WNS, func, ss_100C_1v60       +0.146 ns        +0.266 ns
Setup WNS, func, tt_025C_1v80                        +3.595 ns
Setup WNS, func, ff_n40C_1v95       +3.384 ns        +4.567 ns
Setup WNS, shift, ss / tt / ff                       +11.715 / +17.092 / +17.975 ns
TNS, every mode and corner          0                0
Hold WNS, func, ff_n40C_1v95        +0.147 ns        +0.133 ns
Hold WNS, func, tt / ss                              +0.231 / +0.467 ns
Hold WNS, shift, ff                                  +0.133 ns
Global-route overflow               0 tracks
Router violations after the ECO     0                0
DRC markers (KLayout deck)                           0
Antenna violations                  0                0
Clock latency ``clk``, ss                            4.49 ns (mean)
Clock skew                                           0.188 ns
Clock-pin slew, typical                              112.8 ps
Port registers, spread from mean                     93 ps (``clk``, ss)
Standard cells placed                                53,153
Cell area                                            563,161 um2
Utilization (cells, taps, macros)   48.7%            48.7%
Wire length                         3.39 m           3.39 m
Vias                                499,041          499,041
Power (func workload)                                86.2 mW
Static IR drop                                       6.9 mV (0.38%)
=================================== ================ ================

The worst setup path at ss runs from the FIFO placement pointer to a data
input of a FIFO SRAM, whose capture edge is the falling one::

    Startpoint: u_scan.place_pos[0]$_DFFE_PN0P_
    Endpoint: u_scan.u_mem_fifo.u_sram1
              (falling edge-triggered flip-flop clocked by clk)
                        0.2362    0.0021   16.9231 ^ u_scan.u_mem_fifo.u_sram1/din0[21]
                                 -0.1030   17.1891   library setup time
                                            0.2660   slack (MET)

The worst hold at ff is ``scan_in[0]`` into the first stage of the APB reset
synchronizer, +0.133 ns.

First sign-off run
------------------

The first whole run, with the flow at 6f60a64 and the RTL of the working tree
(between 9dc9bc1 and 9a8f5fa), ended ``SIGNOFF FAIL`` on three checks::

    FAIL  structure    5 of 6 items passed, 30 s
            fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[30], cmd_data[31], cmd_data[32], cmd_data[33], cmd_data[34] and 21 more
    FAIL  antenna      0 of 1 items passed, 140 s
            fail nets: 3 nets break an antenna rule: net15614 on met4 at u_scan.u_mem_fifo.u_sram0/din0[5] (ratio 3675.87, at most 2773.88), net19299 on met5 at u_pred.v_result[1][17]$_DFFE_PP_/D (ratio 3932.98, at most 3843.08), net23895 on met5 at u_pred.v_result[0][4]$_DFFE_PP_/D (ratio 3388.08, at most 3308.48)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for puffin_vld: run once with --record, and commit it

The other 27 checks that ran passed, routing, LVS and DRC among them.

Antennas
~~~~~~~~

The router's own check had found no violation on the same layout. For the
three nets it read the same allowed ratios as sign-off but lower ratios: 449.52
against 3675.87 for the SRAM pin on met4, and 1661.60 against 3932.98 and
1431.39 against 3388.08 for the flop inputs on met5. The factors (8.2 and
2.4) match a gate area of 0.4347 um2 added to that of the pins (0.06 um2 for
the SRAM input, 0.318 um2 for the two flop inputs of each met5 net). The kit's
cell LEF gives the pin of
``diode_2`` an ``ANTENNAGATEAREA`` equal to its diffusion. Each of the three
nets had a diode from the global-route repair, which the router then counted
as a gate. Sign-off reads a LEF without that gate area. The open antenna check
with that LEF found the same three nets on our DEF, and none with the kit's.

Since 1d5322d the flow reads a run-time copy of the cell LEF without the
diode's gate area, so the router's repair and check count as sign-off does.

Unread inputs
~~~~~~~~~~~~~

The 26 bits are ``cmd_data[36:30]`` (``mb_y`` of BLOCK), ``cmd_data[45:44]``
and ``[6:5]``, and ``pwdata`` bits 31 to 23, 15 to 13, 11, 10 and 7. The RTL
reads none of them. The specification ignored unlisted command fields, but
``mb_y`` was listed, so we put no ``[[allow]]`` entry in and left the item open
in ``signoff/pending`` for the RTL owners. Since 7373309 the interface says
that the block ignores all 26 bits, and 0579214 lists them under
``[[allow]]`` in place of the open item.

Record
~~~~~~

The second run was made with ``--record``, and ``runs/signoff.csv`` holds its
figures.

Second and third runs
---------------------

The second run, on the layout of this record, failed only ``structure`` on the
same 26 inputs, and recorded the figures. The third run, with the pending row
committed (flow at 23b50ec, same layout), ended open::

    OPEN  structure    5 of 6 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 185 s
    PASS  slack        45 of 45 items passed, 334 s
    PASS  lvs          12 of 12 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 2066 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN puffin_vld (not signed off): 29 passed; open: structure; not applicable: frozen, rebuilt, levels, faults

================================ ============= ============= =============
Figure                           Run 1         Run 2         Change
================================ ============= ============= =============
Antenna nets over the limit      3             0             fixed
Setup WNS, func, ss              +0.870 ns     +0.266 ns     new RTL
Hold WNS, func, ff               +0.135 ns     +0.133 ns
Clock-pin slew, typical          109.8 ps      112.8 ps
Synthesized cells                37,719        37,763        new RTL
Cell area                        554,325 um2   563,161 um2
Wire length                      3.42 m        3.39 m
Checks failed                    3             1
================================ ============= ============= =============

The setup slack fell with the RTL. At d7ec242 the worst path runs through the
FIFO placement logic of ``puffin_scan``, which that commit changed.

Flow checks on bad inputs
-------------------------

Both guards of the new scripts stop the build on a bad input:

* ``flow/gds.py`` given only the cell GDS and one of the three SRAM GDS files
  exits 1 with ``cells without a layout: sky130_sram_1kbyte_1rw1r_8x1024_8
  sky130_sram_2kbyte_1rw1r_32x512_8``.
* ``flow/macro_views.py`` given the corrected cell LEF in place of the kit's
  exits 1 with ``no gate area on an antenna cell found``.

Not checked
-----------

* The SRAMs are black boxes in DRC and LVS, and their timing is from the
  typical view at every corner, with a 10% derate.
* Density rules were not run, and the GDS holds no metal fill. Filler cells
  are in place.
* The rtl check rests on 20,000 random cycles for 2,328 of 24,235 compare
  points, among them the FIFO SRAM addresses that the check's note names
  first (layout note, *Compare points on random cycles*).
* Power and IR drop count the SRAMs as 4 mW each, as the limits state, and
  the activity comes from a run without cell delays.
