Spare cell clusters
===================

Release 2.0 carries spare clusters so that a later functional fix can be
made in metal only. The stage ``4_2_spares`` (``flow/spares.tcl`` with
``flow/spare_points.py``) adds them to the base after the clock tree. This
record covers the plan, the development run on the release 1.3 placement,
and the runs that brought the stage into the 2.0 base (RTL freeze 4eb85d9,
flow of 45bd5d6 and 8656e87). The stage itself is described in
*Puffin-VLD clock tree, routing and hand-off*, section *Spare cells*.

Plan
----

* Points on a diamond lattice with a pitch of 170 um, which covers the
  plane within 170 um (Manhattan). Every row sample, in the soft-blocked
  channels too, must lie within 175 um of a point, and the rest of the
  200 um budget is for the spread of a cluster.
* A standard cluster of 14 cells (two ``inv_2``, one each of ``nand2_1``,
  ``nor2_1``, ``nand3_1``, ``nor3_1``, ``a21oi_1``, ``o21ai_1``,
  ``o22ai_1`` and ``mux2_1``, two ``buf_4``, one ``sdfrtp_1`` and a
  ``conb_1`` tie). A large cluster of 29 cells with three flops where the
  bitplane, control, VLC and APB units hold most of the logic within the
  pitch, and one large cluster with its flops on ``pclk`` beside the APB
  read data registers.
* Gate inputs on the cluster tie's LO output, outputs open, gates and tie
  nets ``dont_touch``. Flops take D on LO and RESET_B on HI and join the
  scan chain of their clock next to the nearest chain flop, never at a
  chain's end and never between the two stages of a synchronizer.
* ``make spare-report`` checks these rules on the release layout and the
  distance from every logic cell to a complete cluster, against 200 um.

Development run
---------------

We first ran the stage after global placement, on a copy of the release 1.3
global placement (older RTL), and legalized the result with the detailed
placement of the flow. The lattice had one fixed offset. Its 92 points after
pruning left 75 buffers deep in the north channels up to 510 um from every
cluster, and covering the channel rows as well added 34 points.

================================= ==========================================
Item                              Value
================================= ==========================================
Clusters                          126 (108 standard, 17 large, 1 APB),
                                  92 lattice points and 34 added
Spare cells                       2,034 (162 flops, 126 tie cells)
Farthest spare from its point     22.0 um (cluster 85)
Worst distance, logic cell        187.2 um, ``u_vlc._14428_`` at
                                  (1851.7, 376.7), over 43,773 cells
================================= ==========================================

The report passed every rule on the legalized copy, and the bad inputs
below were made against it. The open points of that run (too many
clusters, no routed layout, chain 2 of release 1.3 ending on a flop without
a reset) were taken up on the base.

Integration on the 2.0 base
---------------------------

The runs below are on the main build, in the order they were made.
Clock arrivals are means over the ``clk`` registers, on the stage's
estimates unless sign-off is named.

**Spares after global placement.** With the clusters added after global
placement, as planned, the builder's ``clk`` tree came out 0.5 to 1.8 ns
later than without them, and the insertion target can only add delay. We
took parts of the spares out of the same placement to find the cause:

================================================ ======================
Placement at the tree                            Mean ``clk`` at ss (ns)
================================================ ======================
No spares                                        3.17 to 3.31
Spares after global placement                    4.18 to 4.40
The same, every spare cell removed               3.174
The same, spare flops removed, gates kept        5.1
The same, spare gates removed, flops kept        3.74 to 3.90
================================================ ======================

The aim is 3.625 ns. A change of the builder's sink cluster diameter alone
moved the tree with spares between 3.47 and 5.02 ns, and with the spare ``buf_4`` cells
present the builder switched its tree to the ``buf`` family, which by its
own note costs 27% more latency. The spares disturb the tree as cells in
the rows as well as sinks, so we stopped trying to balance them into it.

**Offset search.** The point count depends only on the rows and blockages,
which the 2.0 floorplan shares with release 1.3. The fixed offset of the
development run needed 126 points there. ``flow/spare_points.py`` now tries
every offset over one lattice cell in 20 um steps and keeps the one with
the fewest points. A first search written in Tcl took over 30 minutes, and
the same search in numpy takes about 20 s::

    spares: 33786 samples on rows, 31044 free
    spare points: offset 80 0 um, 97 lattice points, 25 added, worst sample 170.0 um from a point

Most of the 25 added points stand deep in the macro channels, which repair
fills with buffers.

**Spares after the tree.** The stage moved behind ``4_1_cts`` as
``4_2_spares``, and the tree repair became ``4_3_cts_repair``. The tree is
then built on the logic alone and reached 3.605 / 1.451 ns at ss / ff, so
the target added no delay cell, and sign-off read 3.770 / 1.415 ns.
Earlier runs had placed the clusters as blocks and legalized them with the
rest, which spread a cluster up to 153 um, and repair had moved a free
spare flop 150 um towards its scan neighbours. Each cell now takes the
free stretch of row nearest its point, the spares are legalized with every
other cell locked (no cell moved on the base), and they stay LOCKED for the
rest of the flow. The farthest cell now stands 26.4 um from its point.

**Far free-running nets.** The flops of 45bd5d6 hung on the nearest
free-running ``clk`` leaf. Most registers sit behind the 60 clock gates, so
the free-running part of the tree is sparse, and its nearest pin was 276 um
from a spare on average and 1,408 um at worst. Sign-off's clocks check
failed on the routed base::

    slew/func/tt_025C_1v80 fail 552.41 ps (at most 150), spare_2_flop_0/CLK; 475 of 8024 pins over
    port_skew/func/ss_100C_1v60/clk fail 0.50439 ns (at most 0.5), u_win.write_slot$_DFF_PN0_/CLK at 4.275, mean 3.771; 4 of 739 port registers over

**Spare clock tree.** In 8656e87 the 147 ``clk`` spares get a tree of their
own: a ``clkbuf_8`` root (``clk_spare_root``) on the net of the ``clk``
pin, the builder run on ``clk_spare`` alone, and ``dlygate4sd3_1`` cells
ahead of the root until the spares' mean arrival is less than 0.4 ns
short of the registers'. The three ``pclk`` spares join the free-running
APB leaf::

    spares: spare_70_flop_0 on pclk_tree_leaf_free_0_clk, 12 um from its nearest register
    spares: spare_70_flop_1 on pclk_tree_leaf_free_0_clk, 10 um from its nearest register
    spares: spare_70_flop_2 on pclk_tree_leaf_free_0_clk, 22 um from its nearest register
    spares: mean clk arrival 2.703 ns at the spares, 3.643 at all registers, ss
    spares: mean clk arrival 3.768 ns at the spares, 3.643 at all registers, ss
    spares: 122 clusters (108 standard, 13 large, 1 apb), 1918 cells, 150 flops

The spare tree has 169 buffers in six levels. Sign-off's clocks check then
passed all 16 items, but the whole run (8656e87) failed the clock power
goal, at 10.59 mW against 8.0 mW::

    goals clock_power_mw 10.592 (at most 8)

The spare tree took 2.89 mW (1.37 mW in its cells, 1.52 mW in its wires)
and the spare flops' clock pins 0.43 mW, against 7.60 mW for the main tree.
Every flop of a cluster on a free-running clock cannot meet that goal.

**Spare clock gate.** In 51e5c79 the tree hangs below one clock gate
(``clk_spare_gate``) with its enable tied low and ``scan_en`` on its test
enable. The clock power fell to 7.72 mW, but sign-off's timer took the
spares as clocked in no mode::

    fail endpoints/func: 80 endpoints are unconstrained: u_apb.pending_set[5]$_DFF_PN1_/SCD, ...
    fail endpoints/shift: 80 endpoints are unconstrained: u_apb.pending_set[5]$_DFF_PN1_/SCD, ...

In d27a740 ``scan_en`` drives the gate's enable and the test enable is on
the LO output of a tie cell beside the gate (``clk_spare_enable``). The
partial sign-off (constrained, clocks, power, slack, structure, equiv, sdc,
exceptions) then passed: clock power 7.72 mW, power 61.73 mW, setup
+0.533 ns, hold +0.074 ns, ``clk`` 3.822 / 1.442 ns and ``pclk`` 1.405 /
0.486 ns at ss / ff. The spare flops now shift with the chains and are idle
in the functional mode, which departs from the plan's free-running spare
flops. A fix that takes a spare flop must also move the gate's enable to
the tie's HI output, a change of metal alone.

**Cell budget and margins.** The goal is at most 48,000 placed cells. The
base without spares and with the repair margins of release 1.3 reached
47,191, against 45,453 in release 1.3. Setup repair to 0.3 ns at placement
rebuilt about 1,000 cells more than in release 1.1, and the repair behind
the tree another 1,100, set off by one endpoint at +0.286 ns after the
tree. We lowered ``place_setup_margin`` from 0.3 to 0.1 ns and set the new
``tree_setup_margin`` to 0. Global route and the ECO repair to 0 as before.

======================= =================================== ===================================
Run                     Before                              After
======================= =================================== ===================================
Spares after global     ``clk`` 3.17 to 3.31 ns at ss       ``clk`` 4.18 to 4.40 ns at ss,
placement               without spares                      over the aim of 3.625 ns
Offset search           one offset, 126 points, a search    offset (80, 0) um, 122 points
                        in Tcl over 30 minutes              (97 + 25) in about 20 s
Spares after the tree   ``clk`` 4.18 to 4.40 ns at ss       ``clk`` 3.605 / 1.451 ns, sign-off
                                                            3.770 / 1.415 ns
Placement and locking   cluster spread up to 153 um, a      farthest cell 26.4 um from its
                        flop moved 150 um by repair         point, no move at legalization
Nearest free leaf       free-running pins 276 um from a     clock pin slew 552 ps at tt, 475
(45bd5d6)               spare on average, 1,408 um at worst of 8,024 pins over 150 ps, ``clk``
                                                            port skew 0.504 ns at ss
Spare clock tree        slew 552 ps, port skew 0.504 ns,    slew 122 ps, port skew 0.237 ns,
(8656e87)               clocks check failed                 clocks check 16 of 16
Margins 0.1 / 0 ns      47,191 placed cells without spares  46,841 placed cells with spares,
                                                            setup +0.443 ns, hold +0.081 ns
======================= =================================== ===================================

Sign-off figures are from partial runs (placement, slack, clocks and
electrical) on the routed base. The first integration (45bd5d6) read
47,536 placed cells, setup +0.499 ns and hold +0.072 ns, and the spare
tree run 46,841, +0.443 ns and +0.081 ns. Release 1.3 had +0.705 ns of
setup.

Two faults of the report showed up on the good base and were fixed: a
``bufbuf_16`` in the scan enable tree was not followed as a buffer, and a
spare flop that repair had resized counted as a plan mismatch. The report
now accepts another drive strength of ``sdfrtp`` for a flop.

Final report
------------

``make spare-report`` on ``6_final`` of 8656e87::

    clusters: 122 (108 standard, 13 large, 1 apb), 122 complete, 1918 cells
    cells:    inv 272, nand2 150, nor2 150, nand3 136, nor3 136, a21oi 136, o21ai 136, o22ai 136, mux2 136, buf 258, flop 150, tie 122
    spread:   farthest cell 26.4 um from its point (cluster 37)
    distance: worst 187.6 um, output11138 at (1605.6, 12.2), over 46611 logic cells, limit 200 um
    plan       PASS   0
    ties       PASS   0
    gates      PASS   0
    flops      PASS   0
    chains     PASS   0
    clusters   PASS   0
    distance   PASS   0
    spare_report: PASS

The worst cell is an output port buffer on the south edge. The chains hold
88, 1,173, 1,140, 1,122, 1,123, 1,120, 1,118 and 1,140 flops, 8,024 in
all, 150 of them spares.

Report on bad inputs
--------------------

The bad inputs are kept as patches in ``scripts/trials/spare_bad/`` against
the dump and plan of the legalized development copy, with a dump cut after
40 lines. We ran them again with the report of 8656e87, and each failed as
in the development run:

=========================== ============== ===================================
Input                       Exit           Rules failed
=========================== ============== ===================================
``gate_input.diff``         1              gates
``flop_two_loads.diff``     1              gates, flops
``cluster_removed.diff``    1              chains (chain 3 stops at the
and its plan patch                         missing flop), distance
``cut_dump.txt``            2              none, the dump is refused
=========================== ============== ===================================

The faults, in the same order::

    gates: spare_5_nand2_0/B is on net5999, not on the tie LO net spare_5_tie_lo
    gates: spare_8_inv_1/A is on spare_7_flop_0_q, not on the tie LO net spare_8_tie_lo
    flops: spare_7_flop_0 Q drives 2 pins
    chains: chain 3 forks or stops after 484 flops
    distance: 1326 logic cells are farther than 200 um from every complete cluster, worst u_vlc._14344_ at 283.3 um
    spare_report: FAIL, scripts/trials/spare_bad/cut_dump.txt: no end line, the dump is cut short

While it was written, the report also failed on the good copy, on chains
that placement had led through ``clkinv`` cells and on flops whose Q also
drives an output port. It now follows inverters and counts only the
``scan_out`` ports.

What failed or went unchecked
-----------------------------

* The release 1.3 change does not fit on the spares. Worked onto the base
  by ``make spare-capacity``, it needs spares up to 503.9 um from its cone
  endpoints, 51 of them beyond 200 um, where 400 um is the limit. The
  ``a21oi`` count limits the change almost everywhere, and the change's
  cones end near the bitplane unit, where few clusters stand.
* The hold of the spare flops in the shift mode was not looked at
  separately. Sign-off's hold check covers their scan pins (+0.081 ns at ff
  over both modes), but the spare tree arrives 0.125 ns after the
  registers' mean on estimates (3.768 against 3.643 ns at ss). Its one
  delay cell moved the spares by 1.065 ns, more than the 0.8 ns step that
  the stage assumes. The latest ``clk`` pin in the final stage's clock
  report is a spare flop (``spare_37_flop_1``).
* Distances are measured from cell centres, on one placement. The 12.4 um
  left under the limit is not a margin for another placement.
* The spare tree costs 169 clock buffers for 147 flops. A sparser tree, or
  leaves shared with the main tree where a free-running net is near, was
  not tried.
* The spare flops are not free-running, as the plan asks, but behind a
  gate that ``scan_en`` enables. Opening it for a fix is a metal change
  that no trial has made.
* The cause of the drop from 47,536 to 46,841 placed cells between the two
  integration runs was not traced.
* No bad input covers the two report fixes of the integration (a
  ``bufbuf_16`` on the scan enable, a resized flop).
