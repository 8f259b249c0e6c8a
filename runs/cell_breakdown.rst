Cells by kind and stage, and idle hold buffers
==============================================

Synthesis of the frozen RTL (d7ec242) gives 37,763 standard cells. The routed
database of the fourth sign-off (flow ee8e4ae) holds 53,153, the figure that
sign-off reports as placed cells. ``make cell-breakdown`` (in
``scripts/cells.mk``) reads every stage database of a build folder in the
router with ``flow/cell_breakdown.tcl`` and writes one table of cells a
stage. ``flow/cell_breakdown.py`` then sorts every cell into a kind and
counts the kinds at each stage. The final stage is also timed on its own
SPEF, and the last table looks for cells that serve no function.
``CELLS_FROM`` names another build folder and ``CELLS_OUT`` the folder for
the tables (``build/cells/<build folder>`` by default). All figures below
come from that target as committed with this record, run with
``PNR_THREADS=4`` on ``build/puffin_vld/`` while it held the fourth sign-off
layout and on the experiment folders under ``build/cells_exp/``. The layout
of 37dc932, which has the hold-buffer trim in its ECO, is in its own section
below.

What 53,153 counts
------------------

Sign-off's placed cells are every standard cell of the routed database except
the 45,418 taps and the 369,593 fillers. The 69 antenna diodes and the 107
antenna loads and repeaters are counted, the 9 SRAMs are not. The cell area
of 563,161 um2 leaves out the taps the same way.

How cells are told apart
------------------------

Cells of the floorplan database, which is the synthesized netlist as read,
count as synthesis cells. Every other cell is told by the name that the tool
gave it, by its master and by the stage where it first appears.

============================= =================================================== ===================
Kind                          Told by                                             Made in
============================= =================================================== ===================
logic from synthesis          synthesis name, any other master                    synthesis
logic rebuilt by setup repair ``remap*``                                          3_4, 4_2, 5_1
flip-flops, scan flip-flops   synthesis name, ``df*`` or ``sdf*`` master          synthesis, 2_4 swap
scan-out buffers              ``scan_out_buffer_*``                               3_2 stitching
clock gates, RTL              ``dlclkp`` master, name ends in ``.u_cell``         RTL
clock gates, synthesis        ``dlclkp`` master, other name (``clockgate*``)      synthesis
clock tree buffers            ``clkbuf_*``, ``clkload*``, ``clk_root_buffer``     4_1
port buffers                  ``input*``, ``output*``                             3_4
tie cells                     ``conb`` master                                     synthesis, 3_4
electrical repair buffers     ``load_slew*``, ``max_cap*``; ``rebuffer*`` made    3_3, 3_4, 3_5, 4_2
                              in timing-driven global placement
setup repair buffers          ``rebuffer*`` of later stages; ``load_slew*``       3_4, 4_2
                              numbered after the stage's first ``remap*``
hold buffers                  ``hold*``                                           4_2, 5_1, 5_3
antenna diodes                antenna-cell master, ``ANTENNA_*``                  5_1, 5_2
antenna loads and repeaters   ``antload*``, ``antbuf*``                           5_1, 5_2
taps, fill                    tap and spacer masters, ``TAP_*``, ``FILLER_*``     2_2, 5_4
============================= =================================================== ===================

The repair names a buffer by the way it was made rather than by the command.
Timing-driven global placement repairs slew, load and fan-out under the name
``rebuffer``, which setup repair uses as well, and setup repair on the clock
tree splits loads under ``load_slew``. The two rules in the table above sort
these out. They hold on the present flow because each stage runs its
electrical repair before its setup repair, and the second electrical repair
of 3_4 added no buffer. Buffers include the inverters
that the repair uses in pairs (5,230 of the 10,534 electrical repair
buffers), and the buffers that synthesis made count as logic. A cell that no
rule matches is counted as unclassified. There are none on this layout.

Cells by kind at each stage
---------------------------

Columns are the stage databases, 2_1 for ``2_1_floorplan`` and so on.

============================= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== =======
kind                          2_1   2_2   2_3   2_4   3_1   3_2   3_3   3_4   3_5   4_1   4_2   5_1   5_2   5_3   5_4    6_final
============================= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== =======
logic from synthesis          29866 29866 29866 29864 29864 29864 29084 27553 27553 27553 27231 27158 27158 27158  27158   27158
logic rebuilt by setup repair     0     0     0     0     0     0     0  2494  2494  2494  3018  3222  3222  3222   3222    3222
flip-flops                     7871  7871  7871     0     0     0     0     0     0     0     0     0     0     0      0       0
scan flip-flops                   0     0     0  7871  7871  7871  7871  7871  7871  7871  7871  7871  7871  7871   7871    7871
scan-out buffers                  0     0     0     0     0     8     3     0     0     0     0     0     0     0      0       0
clock gates, RTL                 10    10    10    10    10    10    10    10    10    10    10    10    10    10     10      10
clock gates, synthesis            6     6     6     6     6     6     6     6     6     6     6     6     6     6      6       6
clock tree buffers                0     0     0     0     0     0     0     0     0   897   897   897   897   897    897     897
port buffers                      0     0     0     0     0     0     0   381   381   381   381   381   381   381    381     381
tie cells                        10    10    10    10    10     2     2   100   100   100   100   100   100   100    100     100
electrical repair buffers         0     0     0     0     0     0 13263 10629 10633 10633 10550 10534 10534 10534  10534   10534
setup repair buffers              0     0     0     0     0     0     0  2359  2359  2359  2357  2350  2350  2350   2350    2350
hold buffers                      0     0     0     0     0     0     0     0     0     0   216   406   406   448    448     448
antenna diodes                    0     0     0     0     0     0     0     0     0     0     0     2    69    69     69      69
antenna loads and repeaters       0     0     0     0     0     0     0     0     0     0     0    43   107   107    107     107
unclassified                      0     0     0     0     0     0     0     0     0     0     0     0     0     0      0       0
standard cells                37763 37763 37763 37761 37761 37761 50239 51403 51407 52304 52637 52980 53111 53153  53153   53153
taps                              0 45418 45418 45418 45418 45418 45418 45418 45418 45418 45418 45418 45418 45418  45418   45418
fill                              0     0     0     0     0     0     0     0     0     0     0     0     0     0 369593  369593
macros                            9     9     9     9     9     9     9     9     9     9     9     9     9     9      9       9
============================= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== =======

What each stage changed
-----------------------

Net change of each kind, with the cells that each stage added, removed and
resized in all. A dot is no change. Resized cells kept their name and kind
and changed master, so the scan swap is not among them.

============================= ====== === ===== === === ====== ===== === ==== ==== ==== === === ======= =======
kind                          2_2    2_3 2_4   3_1 3_2 3_3    3_4   3_5 4_1  4_2  5_1  5_2 5_3 5_4     6_final
============================= ====== === ===== === === ====== ===== === ==== ==== ==== === === ======= =======
logic from synthesis               .   .    -2   .   .   -780 -1531   .    . -322  -73   .   .       .       .
logic rebuilt by setup repair      .   .     .   .   .      . +2494   .    . +524 +204   .   .       .       .
flip-flops                         .   . -7871   .   .      .     .   .    .    .    .   .   .       .       .
scan flip-flops                    .   . +7871   .   .      .     .   .    .    .    .   .   .       .       .
scan-out buffers                   .   .     .   .  +8     -5    -3   .    .    .    .   .   .       .       .
clock gates, RTL                   .   .     .   .   .      .     .   .    .    .    .   .   .       .       .
clock gates, synthesis             .   .     .   .   .      .     .   .    .    .    .   .   .       .       .
clock tree buffers                 .   .     .   .   .      .     .   . +897    .    .   .   .       .       .
port buffers                       .   .     .   .   .      .  +381   .    .    .    .   .   .       .       .
tie cells                          .   .     .   .  -8      .   +98   .    .    .    .   .   .       .       .
electrical repair buffers          .   .     .   .   . +13263 -2634  +4    .  -83  -16   .   .       .       .
setup repair buffers               .   .     .   .   .      . +2359   .    .   -2   -7   .   .       .       .
hold buffers                       .   .     .   .   .      .     .   .    . +216 +190   . +42       .       .
antenna diodes                     .   .     .   .   .      .     .   .    .    .   +2 +67   .       .       .
antenna loads and repeaters        .   .     .   .   .      .     .   .    .    .  +43 +64   .       .       .
unclassified                       .   .     .   .   .      .     .   .    .    .    .   .   .       .       .
taps                          +45418   .     .   .   .      .     .   .    .    .    .   .   .       .       .
fill                               .   .     .   .   .      .     .   .    .    .    .   .   . +369593       .
macros                             .   .     .   .   .      .     .   .    .    .    .   .   .       .       .
cells added                    45418   0     0   0   8  13263  5676   4  897 1106  542 131  42  369593       0
cells removed                      0   0     2   0   8    785  4512   0    0  773  199   0   0       0       0
cells resized                      0   0     0   0   0   6209  7684   3   11 3282  115   0  14       0       0
============================= ====== === ===== === === ====== ===== === ==== ==== ==== === === ======= =======

The 15,390 cells that the layout adds to synthesis are:

* 10,534 electrical repair buffers. Timing-driven global placement puts in
  13,263 for slew, load and fan-out before any other repair runs, in place
  of 780 buffers and inverters of synthesis, and 2,729 of them are gone at
  the end, most taken out by setup repair in 3_4.
* 2,350 setup repair buffers, and 514 more logic cells. Setup repair put in
  3,222 cells of rebuilt logic and took out 1,926 synthesis cells, beside
  the 780 that placement replaced and the 2 inverters that tied the test
  enables of the inferred clock gates.
* 897 clock tree buffers, 448 hold buffers and 381 port buffers.
* 90 tie cells. Stitching removes the 8 that tied ``scan_out``, and the
  electrical repair adds 98 so that no tie drives many pins or a long wire
  (99 now drive one pin each, one drives two).
* 176 antenna cells (69 diodes, 107 loads and repeaters), most of them put
  in by the detailed router.

The 8 scan-out buffers of stitching are gone after 3_4, removed by the
repair, and every ``scan_out`` port is driven by one ``buf_1`` port buffer.
On seven chains the repair put 1 to 5 buffers or inverters between the last
flop and that port buffer. No scan-out path has a duplicated buffer.

Apart from the scan swap, 10,835 of the 53,153 cells end on a master other
than the one they started with.

The layout of 37dc932
---------------------

The layout was rebuilt at 37dc932 on the same RTL (d7ec242). Since the
fourth sign-off the constraints derate the SRAM setup checks (d086dab), so
synthesis changed with them, the clock tree starts at a root buffer at the
centre of the ``clk`` sinks with leaf clusters of 30 within 80 um (afca0f6),
and the ECO takes out idle hold buffers (e033f68). The tables were read
with::

    make cell-breakdown CELLS_FROM=build/puffin_vld CELLS_OUT=build/cells/final PNR_THREADS=4

which took 27 s on 4 threads and wrote ``build/cells/final/``. Cells of
``6_final`` by kind:

============================= ================= ==============
Kind                          Fourth sign-off   37dc932
============================= ================= ==============
logic from synthesis          27,158            26,522
logic rebuilt by setup repair 3,222             4,087
scan flip-flops               7,871             7,871
scan-out buffers              0                 2
clock gates, RTL              10                10
clock gates, synthesis        6                 6
clock tree buffers            897               1,081
port buffers                  381               391
tie cells                     100               101
electrical repair buffers     10,534            9,383
setup repair buffers          2,350             3,271
hold buffers                  448               39
antenna diodes                69                56
antenna loads and repeaters   107               112
unclassified                  0                 0
standard cells                53,153            52,932
taps                          45,418            45,418
fill                          369,593           371,268
============================= ================= ==============

Standard cells after synthesis, and the net change of each stage that made
one:

================== ================ ========== =================================================
Stage              Fourth sign-off  37dc932    Largest changes on 37dc932
================== ================ ========== =================================================
synthesis (2_1)    37,763           37,915
2_4 scan swap      -2               -2         two inverters of the clock-gate test enables
3_3 global place   +12,478          +12,864    +13,642 electrical repair buffers
3_4 repair         +1,164           +533       +3,241 rebuilt logic and +2,725 setup buffers,
                                               -3,887 electrical buffers and -2,033 logic
3_5 detail place   +4               +2
4_1 clock tree     +897             +1,081     1,050 buffers for ``clk``, its root
                                               buffer and 30 buffers for ``pclk``
4_2 tree repair    +333             +452       +122 hold buffers, +846 rebuilt logic,
                                               +546 setup buffers, -686 logic
5_1 global route   +343             +99        +43 hold buffers, +54 antenna loads
5_2 detail route   +131             +114       +56 antenna diodes, +58 antenna loads
5_3 ECO            +42              -126       +13 hold buffers, then 139 trimmed
6_final            53,153           52,932
================== ================ ========== =================================================

Sign-off's run on this layout counts 52,932 placed cells, the same figure. The
estimate stages put in fewer hold buffers than before (122 and 43 against
216 and 190), and setup repair did more (7,358 rebuilt cells and setup
buffers against 5,572). The clock tree has 184 more buffers, of which the
root buffer is one.

The trim is the step that this record proposed, now in ``flow/eco.tcl``
(e033f68). At 5_3 the ECO's repair first put in 13 hold buffers for 2
endpoints, and the trim then found ``eco: 139 of 178 hold buffers idle``.
The 13 new ones were among the 139, since 5_3 adds no cell that reaches
``6_final``. Setup and hold, in ns:

============================== ============== ================
Figure                         Flow, layout   Sign-off, func,
                               mode           slack check only
============================== ============== ================
Setup WNS, ss                  +0.410         +0.581
Hold WNS, ff                   +0.100         +0.087
Hold WNS at the start of the   +0.137         not run
ECO, before repair and trim
============================== ============== ================

Sign-off's hold is 13 ps below the flow's, as on the fourth sign-off layout
(14 ps), so the margin of 0.08 ns held. Of the 39 hold buffers left, 10
would go at a margin of 0.05 ns. The whole sign-off of this layout had not
finished when this was written.

On the final database the other findings are 88 antenna loads and repeaters
with an open output, 50 buffers into one buffer within 20 um (23 of them
hold buffers), 382 inverters into one inverter within 20 um, 1,916 buffers
in series with one load before and after, and 54 of those behind a driver
that was sized up later. Only the counts were read, no cell was removed.
Two of the eight scan-out buffers of stitching stay. ``scan_out_buffer_5``,
now a ``buf_4``, still drives the port buffer of ``scan_out[5]``, while
``scan_out_buffer_3`` drives four gates of ``u_pred`` and is off the scan
path.

Hold margin
-----------

Hold is repaired at 0.15 ns on estimated wires in ``4_2_cts_repair`` and
again in ``5_1_grt``, since both read ``hold_margin``, and at 0.05 ns on
extracted wires in ``5_3_eco``. We reran the stages from ``4_2_cts_repair``
to ``6_final`` in ``build/cells_exp/`` with other margins, each from a copy of
the signed-off ``4_1_cts.odb`` (or ``5_2_route.odb`` for the runs that
change only the ECO), on 4 threads, in 70 to 95 s a run from ``4_2`` and 30
to 45 s from the ECO. The margin was set after ``config.tcl`` in temporary
copies of the stage scripts. The rerun with the signed-off settings gave the
sign-off DEF byte for byte.

The flow moved while the runs were made (d086dab added a late derate to the
SRAM setup checks, 98ef9e0 changed the clock tree settings). The runs that
change only the margins ran on e5fcdae, whose layout scripts and
constraints equal those of ee8e4ae. The runs that change the ECO ran from an
unpacked copy of the ``flow/``, ``constraints/`` and ``tools/`` folders of
ee8e4ae, which also reproduced the sign-off DEF byte for byte. All figures are the flow's own, from
``6_final_summary.txt`` (setup at slow, hold at fast).

=========================== ================= ========= ====== ======== ======== ======== ============
Run                         Hold margin       Hold      Hold   Standard Setup    Hold     Hold before
                            (4_2, 5_1 / ECO)  buffers   buffer cells    WNS (ns) WNS (ns) ECO (ns)
                                              4_2 / 5_1 total
                                              / 5_3
=========================== ================= ========= ====== ======== ======== ======== ============
as signed off               0.15, 0.15 / 0.05 216 / 190 448    53,153   +0.146   +0.147   +0.126
                                              / 42
0.05 on estimates           0.05, 0.05 / 0.05 70 / 411  610    53,206   +0.125   +0.108   +0.109
                                              / 129
0 on estimates              0, 0 / 0.05       63 / 365  521    53,204   +0.148   +0.108   +0.108
                                              / 93
0 at 4_2 alone              0, 0.15 / 0.05    63 / 306  437    53,133   +0.106   +0.147   +0.119
                                              / 68
just under 0 on estimates   -0.001 / 0.05     63 / 13   652    53,254   +0.092   +0.107   +0.067
                                              / 576
=========================== ================= ========= ====== ======== ======== ======== ============

Every run ended with no router violation after ``5_2_route`` and after the
ECO, no antenna violation and no slew, load or fan-out miss.

Lower margins on the estimates do not save buffers. The router's hold repair
keeps slack in hand at ends that meet the margin only narrowly, in every
stage, unless the margin is below zero. With the margin at 0.05 or 0 the
global-route stage and the ECO added more than the placement saved, and hold
ended lower (+0.108 against +0.147 ns). Just under zero the estimate stages
added only 76, and the ECO then padded 536 ends with 576 buffers. Setup WNS
moved between +0.092 and +0.148 ns with no trend in the margin. The worst
path is a FIFO SRAM data input, whose slack changes with the routing of each
new netlist.

So the margin of 0.15 ns is not the cause. The hold buffers that are not
needed come from the padding, which no margin on the estimates removes, and
they have to be taken out on the routed wires.

Cells that serve no function
----------------------------

On the final database of the signed-off layout:

=================================================== ===== ==============================================
Finding                                             Cells Verdict
=================================================== ===== ==============================================
outputs that reach nothing, antenna cells aside     0
tie cells with no load                              0
antenna loads and repeaters with an open output     92    by the router, in place of diodes
hold buffers whose paths keep 0.05 ns without them  394   of 448, removal confirms (below)
buffer whose one load is a buffer, within 20 um     127   103 of them hold buffers in chains
buffer whose one load is a buffer, farther apart    56    repeaters on long wires
inverter into one inverter, within 20 um            484   the repair's buffers, built of inverter pairs
buffer in series, one load before and after         1,783 candidates only
the same, driver sized up after the buffer went in  116   needed, removal breaks setup and slew (below)
=================================================== ===== ==============================================

The hold buffers were judged on the final SPEF. For each hold buffer the
worst hold path through it gives a slack and the other hold buffers on that
path. A buffer can go, shortest delay first, while every such path that runs
through it keeps 0.05 ns after the delays (at the fast corner) of the
buffers taken from it. Of the 394, 176 came from ``4_2_cts_repair`` (of
216), 177 from ``5_1_grt`` (of 190) and 41 from the ECO (of 42).

The hold buffers were taken out in the ECO by the trim described below,
from the signed-off ``5_2_route.odb`` through ``6_final``. The 116 series buffers
were removed on a copy of ``5_3_eco.odb`` with ``remove_buffers``, their nets
routed again as the ECO does, and the layout extracted and timed at both
corners.

============================= ============ =============== =====================
Figure                        As signed    394 hold        116 buffers behind
                              off          buffers removed drivers sized up
============================= ============ =============== =====================
Setup WNS, slow               +0.146 ns    +0.146 ns       -1.049 ns (95 ends)
Hold WNS, fast                +0.147 ns    +0.066 ns       +0.147 ns
Slew, load, fan-out misses    0            0               102 slew, 3 load pins
Router violations, antennas   0, 0         0, 0            0, 0
Standard cells                53,153       52,759          53,037
============================= ============ =============== =====================

The 394 hold buffers serve nothing on the routed wires. The 116 series
buffers are needed, so no repair buffer was found that a later resize made
redundant.

Hold-buffer trim in the ECO
---------------------------

The trim of the idle hold buffers after the ECO's detailed route, first
proposed in this record, is in the flow since e033f68: section IDLE HOLD
BUFFERS of
``flow/eco.tcl``, with ``hold_trim_margin`` of 0.08 ns in
``flow/config.tcl``. ``hold_margin`` stays at 0.15 and ``eco_hold_margin``
at 0.05. The step extracts the routed design again, judges every hold buffer
by the worst hold paths through it as above, removes the idle ones with
``remove_buffers`` and routes their nets again. Its figures on the layout of
37dc932 are in the section above.

Before it entered the flow, the step was run in the ECO from the signed-off
``5_2_route.odb`` of the fourth sign-off and on through ``6_final``, which
gave:

================================ ============ ========= ========= =========
Figure                           As signed    Trim at   Trim at   Trim at
                                 off          0.05 ns   0.08 ns   0.10 ns
================================ ============ ========= ========= =========
Hold buffers removed             0            394       338       314
Hold buffers                     448          54        110       134
Standard cells                   53,153       52,759    52,815    52,839
Setup WNS, slow                  +0.146 ns    +0.146 ns +0.146 ns +0.146 ns
Hold WNS, fast                   +0.147 ns    +0.066 ns +0.093 ns +0.108 ns
Router violations after the ECO  0            0         0         0
Antenna, slew, load, fan-out     0            0         0         0
================================ ============ ========= ========= =========

Every signal net of two pins or more kept its wires, and the ECO, fill and
final stages took 30 to 35 s with the step against 34 s without it. At 0.08
the hold slack should stay near +0.08 ns at sign-off, which read 14 ps below
the flow on the signed-off layout. A first form of the step grouped only the
hold buffers that drive one another. It missed pairs parted by an inverter
(``scan_in[7]`` into ``u_scan.g_bank[1].u_bank.value[21][10]`` has two), and
trimmed at 0.10 ns it ended at +0.074 ns, so the step now groups by the worst
paths.

Other ways were tried and not taken. The router can be told to keep
nothing in hand beyond the margin, but that option is its own and not
OpenROAD's, so it could only enter through ``tools/``. With it in the ECO
alone, 406 hold buffers stayed and hold ended at +0.062 ns. With it in both
estimate stages alone, at the margin of 0.15, 474 stayed. With it in the ECO
and a margin just under zero on the estimates, 76 stayed and hold ended at
+0.067 ns, but setup fell to +0.092 ns. Taking the idle buffers out before
the ECO's repair did not help, since the repair padded 411 new ones.

Checks on bad inputs
--------------------

* A stage list that names a database that is not there stops the target
  (``no database build/puffin_vld/3_9_missing.odb``, exit 2).
* A stage table with a line short of a field stops the formatter
  (``6_final.tsv:1000: 12 fields, expected 13``, exit 1).
* A database with hold buffers that was not timed stops the search for idle
  cells (``4_2_cts_repair: 216 of 216 hold buffers have no slack in the
  table``, exit 2).

Not run, and weaknesses
-----------------------

* Sign-off was not run on any of the experiment runs, because it writes
  into ``build/signoff/``. On the signed-off layout its hold read 14 ps below
  the flow's (+0.133 against +0.147 ns). On the layout of 37dc932, with the
  trim in the flow, its slack and electrical checks passed with hold at
  +0.087 ns, 13 ps below the flow.
* A hold buffer is judged by the worst hold path through it and by its own
  delay, which leaves out the wire that goes with it, the change of slew at
  the next pin and paths through several hold buffers that are the worst
  for none of them. In the three trims the hold slack still ended 13 to
  16 ps above the trim margin, and it is checked again by the final stage.
* Each margin was run once. Setup moved by up to 56 ps between runs that
  differ only in hold buffers, which is of the size of the differences that
  the table shows.
* The kinds rest on the names and the order of numbers that the repair gives
  its cells. A new tool version may name them otherwise, and its cells would
  then be counted as unclassified.
* The series buffers (1,783) and the inverter pairs (1,352) were not judged
  one by one. Only the 116 behind drivers sized up later were removed, and
  they were all needed.
* The timed table of the final stage was made with the constraints of
  ee8e4ae (``SDC=`` on the command line), since d086dab changes setup slack
  at the SRAMs. Hold slack is the same under both.
