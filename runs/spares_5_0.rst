Spare sites of release 5.0
==========================

This is the record of a trial that release 5.0 did not take. The sites it
chose met both spare rules, but the spare flops that it clocked from the
start drew 1.35 mW more clock power at sign-off and broke the clock power
goal at every grade (section "Sign-off power"). The release keeps the
spare stage of release 4.0, on whose sites 67 of the 143 ``clk`` spare
flops of the release layout stand over 200 um from a free-running leaf
(worst 1,127.8 um), which ``signoff/pending`` lists. The trial's flow and
report changes are the commits named below, on the side branch
``spare-sites-trial``, not on main.

Releases 2.0 to 4.0 placed the spare clusters on one rule, that every
logic cell lies within 200 um of a complete cluster. Release 4.0 added a
second one, that every spare flop lies within 200 um of a free-running leaf
of its clock, but kept the sites of the first rule, and on the 4.0 layout 74
of its 150 spare flops missed it (worst 1,218 um). For release 5.0
the trial's spare stage chooses the sites for both rules on each new placement and
tree, and it clocks from the start the flops of the sites that cannot meet
both. This record covers the rule, the sites, the figures before and after
on the layout at 11.11 ns, and the price in clock power.

Both layouts below are built from the same placement and clock tree (RTL
and flow of 1080292 up to ``4_1_cts``, whose stage databases are the same
bytes in both builds). The 2.0 sites are the spare stage of 1080292, the
5.0 sites that of aa59abf. The flow is repeatable: the 2.0-site layout was
built twice and gave the same final timing summary and the same spare
report both times.

The rules
---------

=========== ============================================================ ========
Rule        Measure                                                      Limit
=========== ============================================================ ========
density     from the centre of every logic cell to the farthest cell of  200 um
            the nearest complete cluster, Manhattan
leaf reach  from the CLK pin of every spare flop to the nearest pin of a 200 um
            free-running leaf of its clock, the leaf's driver included,
            Manhattan
=========== ============================================================ ========

A leaf drives register clock pins and no further buffer or inverter. It is
free-running when its driver chain reaches the clock pin of the block
through buffers, inverters and delay cells alone, with an even number of
inversions and no clock gate on the way. Leaves behind ``clk_spare_gate``
do not count. The rules and the cluster contents are those of *Puffin-VLD
clock tree, routing and hand-off*, section "Spare cells". Both are judged by
``make spare-report``, and the leaf reach no longer has a row in
``signoff/pending``.

Choosing the sites
------------------

The stage traces the free-running leaves of ``clk`` and ``pclk`` on the
built tree and writes the pins of the ``clk`` leaves beside the row samples
for ``flow/spare_points.py``. A point within 175 um of a leaf pin keeps
25 um of the leaf limit for the spread of its cluster, as the density rule
does. A row sample farther than 175 + 175 um from every leaf pin can only
be covered by a point beyond that reach, so the points are chosen in two
steps:

#. The far samples take lattice points first. Every lattice offset is tried
   and the one with the fewest points wins, as before.
#. The samples that those points leave uncovered take a second lattice,
   whose points move to the nearest free sample within 175 um of a leaf
   pin. Where none is near enough, the point moves to the nearest free
   sample, and deep in a channel to the nearest row sample.

Points that only cover what others cover are then dropped, those beyond the
leaf reach first. The script printed on the 11.11 ns layout::

    spare points: 1765 leaf pins, 10559 samples farther than 350 um from them take 52 points (offset 120 40 um), the other 18849 uncovered take 70 (offset 140 60 um), 9 pruned
    spare points: 113 points, 56 of them beyond 175 um from a leaf pin
    spare points: worst sample 170.0 um from a point

A third of the row samples lie farther than 350 um from every free-running
leaf. Most registers of the west column (beside the top and flag stores),
of the east end and of the area above the FIFO stores sit behind clock
gates, and so do those beside the macro channels, so the free-running tree
does not reach there. The sites of those areas cannot meet both rules
wherever they stand, and 52 points are the fewest that the lattice search
found for them.

Clocked from the start
----------------------

After the clusters are placed, a ``clk`` spare flop whose CLK pin stands
within 190 um of a free-running leaf pin goes on the spare tree behind
``clk_spare_gate``, as before. The last 10 um are kept for cells that
repair moves later. A flop farther out is clocked from the start:

* The flops are grouped where they stand within 340 um (two pitches) of
  each other.
* Each group takes its clock from the nearest pin of a free-running ``clk``
  net that drives tree cells, so that no leaf of the main tree changes. A
  ``clkbuf_4`` beside that pin (``clk_spare_tap_<n>``) drives the group's
  net (``clk_spare_free_<n>``).
* The builder grows a branch on each group's net with the slew, skew and
  leaf settings of the main tree. Built in one run with the spare tree, the
  branches drew about a fifth more clock power in the timer's estimate on
  the placed wires (1.57 against 1.29 mW), so they are built apart.
* A flop whose clock driver still stands beyond 190 um gets a ``clkbuf_4``
  of its own beside it (``clk_spare_leaf_<n>``). The builder had left seven
  flops with their leaf buffer 201 to 399 um away, mostly in the channels
  beside the macros, where it found no room.

On the 11.11 ns layout 57 flops of 55 clusters are clocked from the start,
on 11 branches:

====== ===== ======================= ====== ======= ======= ===============================
Branch Flops Tap net                 Tap um Buffers Wire um Flops stand
====== ===== ======================= ====== ======= ======= ===============================
0      1     ``clknet_10_2__f_clk``  416    2       244     south edge at x 1990
1      1     ``clknet_7_13__f_clk``  180    2       147     under the top stores at x 1998
2      1     ``clknet_7_15_0_clk``   216    2       186     above the FIFO stores at x 2675
3      21    ``clknet_12_14__f_clk`` 147    30      5,333   east of x 2243, both rows
4      25    ``clknet_leaf_9_clk``   180    37      5,519   west of x 805, both rows
5      1     ``clknet_11_8__f_clk``  245    2       153     flag store channel at x 1072
6      1     ``clknet_leaf_22_clk``  111    0       71      channel at x 1610
7      1     ``clknet_11_16__f_clk`` 220    2       128     FIFO channel at x 2740
8      2     ``clknet_11_10__f_clk`` 205    3       315     top store channel at x 780
9      1     ``clknet_5_2_0_clk``    79     0       49      FIFO channel at x 2200
10     2     ``clknet_11_4__f_clk``  279    3       327     top store channel at x 1525
====== ===== ======================= ====== ======= ======= ===============================

The tap distance runs from the tap pin to the nearest flop of the group.
Buffers and wire are the builder's, on placement estimates. The branches
hold 101 cells in all: 11 tap buffers, 83 builder buffers and 7 leaf
buffers. ``clknet_leaf_9_clk`` drives a buffer as well as registers, so it
is not a leaf, and tapping it changed no leaf. The mean ``clk`` arrival at
ss is 4.168 ns at these flops and 3.560 ns at the 85 flops behind the
spare gate, against 3.596 ns at all registers, on the stage's estimates.

The delay cells ahead of the spare gate were first of one kind, a
``dlygate4sd3_1``, added while the spares' mean stood more than 0.4 ns
short of the registers'. On the smaller spare tree of the new sites one
such cell took the spares from 3.023 to 4.087 ns, and the spare flop trial
on that layout missed hold (section "Spare flop trial"). The stage now
tries ``dlygate4sd3_1``, ``dlygate4sd1_1`` and ``clkbuf_1`` at each step
and keeps the kind that brings the mean nearest, until none brings it
nearer. It chose a ``dlygate4sd1_1`` (3.404 ns) and a ``clkbuf_1``.

Before and after
----------------

``make spare-report`` on ``6_final`` of each build:

=============================================== ================================ ================================
Item                                            2.0 sites                        5.0 sites
=============================================== ================================ ================================
clusters (standard, large, apb)                 122 (110, 11, 1)                 113 (97, 15, 1)
spare cells, of them tie cells                  1,888, 122                       1,822, 113
spare flops (``clk``, ``pclk``)                 146 (143, 3)                     145 (142, 3)
``clk`` flops over 200 um from a free-running   67 of 143                        0 of 142
leaf
worst leaf distance                             1,127.8 um (``spare_98_flop_0``  186.9 um (``spare_81_flop_0``
                                                to ``clknet_leaf_100_clk``)      to ``clknet_leaf_236_clk``)
median leaf distance, ``clk`` flops             168.7 um                         101.3 um
worst logic cell (density)                      185.8 um (``u_bpl._4104_``)      191.8 um (``u_scan._12327_``)
farthest cell from its point                    18.4 um (cluster 70)             23.4 um (cluster 60)
flops clocked from the start                    3 (``pclk``)                     60 (57 ``clk``, 3 ``pclk``)
flops behind ``clk_spare_gate``                 143                              85
spare clock cells                               173 (spare tree)                 93 (spare tree) and 101
                                                                                 (branches)
spare clock wire, builder's estimate            32.9 mm                          16.5 mm (spare tree) and
                                                                                 12.5 mm (branches)
placed cells (without taps, fill and macros)    49,850                           50,668
spare report                                    OPEN (leaves)                    PASS
=============================================== ================================ ================================

The placed cells stay 3,332 under the goal of 54,000. Against the 2.0
sites the layout has 66 spare cells fewer, 21 spare clock cells more and
863 more cells of repair. The count moves by some hundreds of cells from
one build to the next with repair: the first build of the new sites, whose
spare tree had the single ``dlygate4sd3_1``, held 49,949 placed cells. On
the 2.0 sites the setup repair behind the tree removed 1,897 buffers and
inserted 741, and on the final 5.0 sites it only inserted 26, while the
repair at global route removed 1,030 and inserted 463. The flow's own report of the final stage read
setup +0.570 and +0.683 ns at ss (``u_win.window[61]`` to
``u_vlc.esc_mode3``, no spare on the path) and hold +0.126 and +0.123 ns
at ff. The density worst rose by 6 um, since
the sites now lean towards the leaves, and the widest cluster spreads
23.4 um of the 25 um that the 175 um reach leaves.

Clock power
-----------

The branches toggle in every ``clk`` cycle, and so do the clock pins of
their 57 flops. We estimated them with the timer's power report on each
routed layout, with the flow's ss extraction at 11.11 ns and its default
activity. That activity also toggles the closed spare tree, so the spare
tree is taken out of the clock group on both sides:

=============================================== ============ ============
Item, ss at 11.11 ns                            2.0 sites    5.0 sites
=============================================== ============ ============
clock group                                     10.88 mW     11.54 mW
of it, the spare tree                           1.72 mW      0.93 mW
clock group without the spare tree              9.16 mW      10.61 mW
of it, the 101 branch cells                     none         1.32 mW
clock pins of the branch flops, 2.75 uW each    none         0.16 mW
=============================================== ============ ============

The estimate is +1.45 mW of clock power, 1.32 mW of it in the branch cells
(0.30 mW internal, 1.02 mW switching), and 0.16 mW at the flops' clock
pins, which sign-off counts as sequential power. The rest of the clock
group moved by 0.13 mW with the new placement of the spares.

The switching part is mostly the 12.5 mm of branch wire, and a tree that
merely joined the 56 far points to the nearest pins of the free-running
tree would still need some 12.7 mm (the length of their minimum spanning
tree), so a cheaper branch cannot save much.

Bad inputs
----------

``make spare-leaf-trials`` dumps the layout again and runs the cases that
``scripts/spare_leaf_cases.py`` makes by rule, on the 5.0 layout:

.. code-block:: text

    base: exit 0, spare_report: PASS
    tight: exit 1,   leaves: spare_81_flop_0 is 186.9 um from its nearest free-running clk leaf clknet_leaf_236_clk, over the 186.4 um limit
    clk_gated_tree: exit 1,   leaves: spare_81_flop_0 is 211.6 um from its nearest free-running clk leaf clknet_leaf_237_clk, over the 200 um limit
    clk_from_start: exit 1,   leaves: spare_16_flop_0 is 210.9 um from its nearest free-running clk leaf clknet_leaf_8_clk_spare_free_4, over the 200 um limit
    pclk: exit 1,   leaves: spare_91_flop_0 has no free-running pclk leaf

In the three damaged dumps every free-running leaf of the flop's clock with
a pin within the limit of it is fed from the gated clock of a functional
gate (``u_apb._001_`` for ``clk``, ``u_apb._003_`` for ``pclk``). The flop
clocked from the start then also fails the flop rule, since its clock
passes a functional gate. The loop itself was seen to refuse a case that
passes: with the base dump given for ``clk_gated_tree`` it stopped with
``clk_gated_tree: exit 0, expected 1 and 'leaves: spare_81_flop_0 '``.

Open and unchecked
------------------

* The clock power of the branches, 1.45 mW at 11.11 ns on the estimate
  above, is a large share of the margin under the clock power
  goals of release 4.0 (7.72 mW at 12.0 ns, where that release drew
  6.93 mW). No goal for 11.11 ns exists yet.
* The flops clocked from the start see ``clk`` about 0.57 ns after the mean
  of the registers, on the stage's estimates. A fix that takes one must
  hold its paths with that skew.
* The density worst keeps 8.2 um of the 200 um limit, against 14.2 um with
  the 2.0 sites, and the spread of cluster 60 is within 1.6 um of its
  share.
* The port record's spare table now reads two flop clocks for the standard
  and large clusters. The record was already stale on the 11.11 ns layout
  before this change.

Sign-off power
--------------

Sign-off's power, slack and clocks checks judged the layout with the trial
sites of 50dfe01 (runs pre50), beside the release layout, which has the
sites of release 4.0 and the same placement:

============================= ============= ============= =============
Figure                        11.11 ns      12.0 ns       13.33 ns
============================= ============= ============= =============
Clock power, release / trial  7.24 / 8.59   6.71 / 7.96   6.05 / 7.17
Clock power goal              8.34          7.72          7.0
Power, release / trial        61.38 / 62.92 59.55 / 60.97 57.26 / 58.54
Setup, release / trial        +0.801 /      +1.241 /      +1.911 ns /
                              +0.634 ns     +1.273 ns     +1.943 ns
============================= ============= ============= =============

The branches cost 1.35 mW of clock power at 11.11 ns, more than the flow's
estimate above, and put the clock power over its goal at every grade, so
the trial was not released. The branch wire is most of that cost, and a
tree of any shape to the far clusters needs some 12.7 mm of it, so a
cheaper branch can save little. The spare flops of those sites would then
have to stay behind the spare gate, as in release 4.0, or the far areas
would need free-running registers of their own.
