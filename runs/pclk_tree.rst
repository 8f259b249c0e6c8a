pclk tree in the clock tree stage
=================================

Release 1.2 brought ``pclk`` back to the arrival of release 1.0 by an ECO
on the routed layout, with cells at fixed places (*pclk tree ECO for release
1.2*). A new base layout builds its tree afresh, so the clock tree stage now
builds that structure itself. ``flow/pclk_tree.tcl`` runs in ``4_1_cts``
right after the ``clk`` insertion target. It takes out the buffers and
inverters that the builder put between the ``pclk`` pin and the APB
registers, builds the release 1.2 structure from rules, and then brings the
mean arrival to an aim with delay cells behind the pin, as the stage does
for ``clk``.

Structure
---------

The rules read the gates and registers that the builder's tree reached, so
they follow a new placement and a changed number of sinks:

* One ``clkbuf_8`` root stands under the ``pclk`` pin and drives the whole
  domain.
* A gate on the root that feeds further gates is the unit gate
  (``u_apb.u_cg``), and hangs on the root.
* The other gates on the pin (read data) hang on one ``clkbuf_8`` at their
  centre.
* Behind the unit gate, the gates whose registers all match
  ``pclk_holding_registers`` (``u_apb.hold_*``) share one ``clkbuf_16`` at
  their centre, so the commit holding registers come one stage later. The
  other gates there (parameters, width and height) hang on the unit gate
  and stay near the mean for input hold.
* The free registers hang on the root through ``clkdlybuf4s25_1`` and
  ``clkbuf_2``.
* Every register group gets ``clkbuf_8`` leaves, one for each 12 registers
  or part thereof, split west to east and each at the centre of its sinks.

A gate behind two gates, a gate with holding and other registers mixed, a
load that is neither gate, register nor buffer, and a builder net that still
has pins after the rebuild each stop the stage. Cells are named
``pclk_tree_*`` as in release 1.2, and the stage writes
``4_1_pclk_tree.rpt`` with the cells, the means before and after the delay
cells, and the arrival and clock pin slew of every group on estimates.

Trials
------

The trials ran on the placed database of the release 1.3 build (85 ``pclk``
registers), from ``4_1_cts`` to ``6_final`` with the stage scripts of the
flow. Estimates are the stage's own at placement. Extracted figures are the
flow's extraction of ``6_final``, and for tree t1 also sign-off's
(``signoff run --only clocks,goals``).

===================================== ============= ============= ============= ========
Tree                                  Estimate      Flow          Sign-off      Input
                                      ss / ff (ns)  ss / ff (ns)  ss / ff (ns)  hold ff
===================================== ============= ============= ============= ========
builder's tree                        n/a           1.686 / 0.584 n/a           +0.099
t1, root ``clkbuf_8``, no delay cell  1.407 / 0.501 1.410 / 0.482 1.403 / 0.483 +0.089
t1 with a ``clkbuf_16`` root          1.388 / 0.497 not routed    not routed    n/a
t1 with a ``clkbuf_4`` root           1.510 / 0.538 not routed    not routed    n/a
t1 with a ``clkbuf_2`` root           1.646 / 0.592 not routed    not routed    n/a
t1 with three spare flops (88 sinks)  1.412 / 0.503 1.415 / 0.484 not run       +0.089
===================================== ============= ============= ============= ========

The windows are 1.336 to 1.536 ns at ss and 0.455 to 0.555 ns at ff. Tree
t1 is the structure of release 1.2 and meets both. Behind the pin,
``clkbuf_1`` or ``clkbuf_2`` would add 0.16 ns at ss and 0.06 ns at ff (1.564
/ 0.557 ns with ``clkbuf_2``), so the target chose none. The step is narrower
than either window, so a tree that comes out early on a new placement is
still brought inside. A tree that comes out late cannot be mended by the
target. The root kind moves the means in coarser and uneven steps, so it
stays fixed.

Sign-off read the t1 tree 0.004 ns earlier than the estimate at ss and 0.018
ns earlier at ff. The fast corner is estimated with the maximum RC rules,
which reads ff late. The aim is the target with those offsets added.

Groups of t1 on the flow's extraction (ns):

====================================== ========== ========= ========= ==========
Group                                  Registers  ss        ff        Slew tt
====================================== ========== ========= ========= ==========
free                                   11         1.311     0.472     96 ps
gates 1 and 2, holding                 21         1.579     0.535     73 ps
gate 3, parameters                     7          1.358     0.450     68 ps
gate 4, width and height               14         1.451     0.481     71 ps
gates 5 and 6, read data               32         1.291 -   0.447 -   82 ps
                                                  1.362     0.470
====================================== ========== ========= ========= ==========

The holding registers are one stage later, as in release 1.2 (1.575 / 0.537
ns there at sign-off). Sign-off's clock check passed its 16 items on t1,
with the worst ``pclk`` port register 0.167 ns from the mean at ss
(``u_apb.hold_height[6]``, at most 0.6) and every clock pin under 110 ps at
typical. Its goals passed the four ``pclk`` bounds and the four ``clk``
bounds (``clk`` 3.829 / 1.439 ns).

On the flow's extraction of t1, the worst APB input hold at ff is +0.089 ns
(``pwdata[19]`` into ``u_apb.height[3]``), output hold +0.216 ns, removal
into ``pclk`` registers +0.203 ns, and ``pclk`` setup at ss +5.138 ns. The
whole block reads +0.651 ns setup at ss and +0.089 ns hold at ff, and the
router left no violations.

With three spare ``dfxtp_1`` on ``pclk`` west of the free registers, the free
group grew to 14 registers and got two leaves. It then arrives at 1.372 /
0.490 ns, later than with one leaf, and the mean moved by 0.005 ns at ss.

Fixed values
------------

The settings go in the CLOCK TREE section of the flow's settings:

=========================== =================================================
Setting                     Value
=========================== =================================================
``pclk_root_cell``          ``clkbuf_8``
``pclk_late_cell``          ``clkbuf_8``
``pclk_holding_cell``       ``clkbuf_16``
``pclk_leaf_cell``          ``clkbuf_8``
``pclk_free_delay_cells``   ``clkdlybuf4s25_1``, ``clkbuf_2``
``pclk_leaf_sinks``         12
``pclk_holding_registers``  ``u_apb.hold_*``
``pclk_arrival_aim``        1.440 ns at ss, 0.523 ns at ff
``pclk_arrival_window``     0.10 ns at ss, 0.05 ns at ff
``pclk_delay_cells``        ``clkbuf_1``, ``clkbuf_2``
``pclk_delay_limit``        4
=========================== =================================================

Checks on a bad input
---------------------

With ``pclk_holding_registers`` set to ``u_apb.hold_width*``, gate 1 drives
holding registers of both kinds, and the stage stopped before it changed the
tree::

    Error: cts.tcl, 199 pclk tree: u_apb.clockgate$_1 drives 5 holding registers of 11

In a first version the builder's nets were taken out before the sinks had
moved, and the stage stopped with ``clknet_leaf_1_u_apb__002_ still has
pins``.

On the release 2.0 base
-----------------------

The release 2.0 base, with its three ``pclk`` spare flops on the free leaf,
was routed with these fixed values, and its sign-off (``make signoff``
from a clean checkout of 7f93182) read it against the stage's estimates:

================== ============= ============= =============
Tree               Estimate      Sign-off      Sign-off less
                   ss / ff (ns)  ss / ff (ns)  estimate
================== ============= ============= =============
t1, trial          1.407 / 0.501 1.403 / 0.483 -0.004 / -0.018
release 2.0 base   1.413 / 0.503 1.405 / 0.486 -0.008 / -0.017
================== ============= ============= =============

The base read as the trial did, within 4 ps at ss and 1 ps at ff, inside
both windows and with no delay cell, so the aim stands as settled. The
holding registers came one stage later as in release 1.2, and the ``pclk``
port registers lie within 167 ps of the mean at ss.

What failed or went unchecked
-----------------------------

* Only sign-off's clock and goal checks ran, on t1. The whole sign-off ran
  on the release 2.0 base.
* The spare flop trial used three flops of our own making at guessed
  places. There the ``clk`` target added no delay cell and the flow read
  ``clk`` at 3.627 ns at ss, under its window of 3.662 ns.
* The trial databases carry the release 1.3 RTL, not the present one; the
  base carries the present one.
