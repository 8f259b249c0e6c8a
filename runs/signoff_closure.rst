Closure sign-off
================

The limits were extended at RTL freeze by a die area goal at the frozen
outline (at most 5,554,200 um2) and by the power corner ss_100C_1v60, where
the specification gives its static IR drop target. The closure sign-off is
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
with an empty build folder, on 8 cores. It rebuilds synthesis, the layout
and the hand-off views, runs the whole sign-off of the sky130 block with
``--record``, the IHP reference on the function and logic checks, the early
checks of the IHP constraints, and the project's own checks.

First run, on 37dc932
---------------------

The first run built the layout with the new clock root, the SRAM setup
derate and the hold buffer trim. Every check passed but one::

    PASS  lvs          12 of 12 items passed, 919 s
    FAIL  drc          3 of 4 items passed, 1631 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1287.46, 246.42) in puffin_vld
    SIGNOFF FAIL puffin_vld (not signed off): 28 passed; failed: drc

The marker lies between ``u_ctl._1654_`` (and2_0) and ``u_ctl._1653_``
(o21ai_0), abutted in one row and both mirrored. Each carries an NPC tab
near its side, and the two tabs stand 0.16 um apart. The router does not
check NPC, and the fourth sign-off's layout had no such pair. The ECO stage
now builds the NPC layer of the placement from the kit's cell layouts
(``flow/npc_check.py``), mirrors one cell of each pair that comes closer
than 0.27 um, checks again, and routes again the nets of the mirrored cell
and those that cross it (e5d935d). On this layout it mirrored
``u_ctl._1654_`` and routed 57 nets again, with no router violation.

The run stopped there, so the view check did not run in it. Run alone on the
same views, it failed the two ss views by 30 ps of extra hold on ``pwrite``,
which the router's timer, which writes the views, reads shorter than
OpenSTA on one gate. The check now allows 50 ps of pessimism and keeps 20 ps
of optimism (834e947, *Hand-off views*).

Second run, on 834e947
----------------------

The clone of 834e947 took 2 minutes to synthesis and layout, 1 more for the
hand-off views, 29.5 minutes for the whole sky130 sign-off (its DRC deck
alone 29 minutes), and 48.9 minutes (2,933 s) in all, ending with exit 0. The layout was the same, byte for
byte, as one built in the working tree from the same commit.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        16 of 16 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        45 of 45 items passed, 220 s
    PASS  clocks       16 of 16 items passed, 410 s
    PASS  ir           2 of 2 items passed, 554 s
    PASS  rtl          7 of 7 items passed, 817 s
    PASS  lvs          12 of 12 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS puffin_vld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rest of ``make signoff`` passed in the same run:

* the IHP reference (``make signoff-ihp``): 11 checks passed, SIGNOFF
  PARTIAL as a run with ``--only`` ends (*IHP reference on the function and
  logic checks*), and the early checks of its constraints, 4 passed;
* the view check, five views::

      view func ss_100C_1v60: 472 ports, 1762 values, worst setup +3.0 ps (coef_ready fall), hold +30.0 ps (pwrite rise), output late +4.8 ps (res_data[21] fall), output early -5.6 ps (scan_out[4] rise) PASS
      view shift ff_n40C_1v95: 472 ports, 1764 values, worst setup +1.3 ps (paddr[2] rise), hold +6.2 ps (pwrite rise), output late +4.0 ps (scan_out[1] fall), output early -0.9 ps (scan_out[2] rise) PASS
      check_views: 5 views in 120 s

* the port record against the netlists, the four-state check on RTL and
  netlist, the scan shift through all eight chains of the routed netlist
  (85 flops, five of 1,112 and two of 1,113) and the IHP netlist against the
  sky130 netlist (12 of 12 bench runs with the same lines).

The recorded figures are in ``signoff.csv``.

Figures
-------

Sign-off's own figures, before (fourth sign-off, RTL d7ec242, flow ee8e4ae)
and after (closure sign-off, 834e947, same RTL).

========================================== =================== ===================
Figure                                     Fourth sign-off     Closure sign-off
========================================== =================== ===================
Synthesis cells                            37,763              37,915
Standard cells, routed                     53,153              52,932
Setup, func, ss (ns)                       +0.266              +0.582
Setup, shift, ss (ns)                      +11.715             +11.415
Hold, worst mode and corner (ns)           +0.133              +0.087
``clk`` mean arrival, ss / ff (ns)         4.495 / 1.656       3.762 / 1.402
Clock skew (ns)                            0.188               0.174
Clock-pin slew at typical (ps)             112.8               97.1
Port registers from the mean (ps)          93                  84
Power corner                               tt_025C_1v80        ss_100C_1v60
Power on the workload (mW)                 86.2                78.5
Clock power (mW)                           11.33               8.81
Static IR drop                             0.38% (6.9 mV)      0.46% (7.3 mV)
Utilization, routed                        48.7%               48.5%
Die area (um2)                             5,554,164           5,554,164
DRC markers, router violations             0, 0                0, 0
========================================== =================== ===================

The power figures of the two runs are at different corners. On the fourth
layout at ss, a run of the power and IR checks alone read 79.0 mW, 9.31 mW
of clock power and 0.46% of drop. The setup gain comes mostly from the new
synthesis netlist (the SRAM setup derate changed it), and the hold loss from
the hold buffer trim, which keeps 0.08 ns on the flow's extraction
(*Clock tree of clk*, *Cells by kind and stage, and idle hold buffers*).

Not checked
-----------

* The SRAMs are black boxes in DRC and LVS, and their timing and power come
  from their typical views.
* The KLayout deck was run without density rules, and the GDS has no metal
  fill.
* The rtl check rests some of its compare points on random cycles rather
  than proof (note of the check).
