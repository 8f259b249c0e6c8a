Power parts of release 5.0
==========================

The release 5.0 layout draws 61.38 mW on the workload at 11.11 ns, 59.55 mW
at 12.0 ns and 57.26 mW at 13.33 ns, all at ss_100C_1v60 with ``pclk`` at
20 ns. The goals are 63.8, 61.7 and 59.5 mW, and for clock power 8.34, 7.72
and 7.0 mW. Of each figure, 36.0 mW is the fixed 4 mW that sign-off adds to
each of the nine SRAMs. The RTL and its gates are those of release 4.0, so
the figures differ from 4.0's by the layout built at 11.11 ns and by the
clock rate. We split them as in *Power parts of release 4.0*.

Sources
-------

* Parts: ``scripts/power_parts.py --instances power/instances.tsv
  --macro-mw 4 --trees build/gates_50/flops/gate_flops_cells.txt`` on the
  instance tables of the 11.11 ns trial A (``--only power,slack,clocks``,
  whose layout has the same ``6_final.def`` bytes as the release) and of
  the release sign-off runs at 12.0 and 13.33 ns.
* Flops, gates and tree buffers: ``make gate-flops
  GATE_NETLIST=build/puffin_vld/6_final.v GATES=build/gates_50/flops``::

      gate_flops: 6650 flops behind 103 gates and 1563 on clk and pclk make the netlist's 8213
      gate_flops: 12 SRAM clock pins reached and 6 tied, of 18
      gate_flops: PASS on build/puffin_vld/6_final.v (95277 instances, 45418 without Liberty), in 5.1 s

* Duty: the committed record of ``make gate-duty-record``
  (``scripts/gate_duty_record.txt``), now with its 11.11 ns sections.

Power by part
-------------

=============================================== ============= ============= ============= ============= =============
Part, mW (cells)                                5.0, 11.11 ns 4.0, 12.0 ns  5.0, 12.0 ns  4.0, 13.33 ns 5.0, 13.33 ns
=============================================== ============= ============= ============= ============= =============
Flip-flops                                      8.31 (8,213)  7.74 (8,217)  7.71          6.99          6.96
Clock tree buffers                              7.02 (1,878)  6.73 (1,989)  6.51          6.06          5.86
Clock gates                                     0.22 (103)    0.21 (103)    0.21          0.19          0.19
FIFO SRAMs, write and read port clocks          2.76          2.56          2.56          2.31          2.31
Top-store SRAMs, port 0 clock                   0.77          0.71          0.71          0.65          0.65
Flag-store SRAMs                                0.03          0.03          0.03          0.03          0.03
Buffers and inverters                           3.92 (11,724) 3.48 (10,717) 3.63          3.14          3.28
Other logic                                     2.35 (27,652) 2.23 (26,940) 2.18          2.02          1.98
Fixed SRAM power, 4 mW a macro                  36.00         36.00         36.00         36.00         36.00
Total, sign-off ``power_mw``                    61.38         59.69         59.55         57.38         57.26
Clock power, sign-off ``clock_power_mw``        7.24          6.93          6.71          6.25          6.05
=============================================== ============= ============= ============= ============= =============

At 12.0 ns the 5.0 layout draws 0.14 mW less than 4.0. The tree draws
0.22 mW less and the flops 0.03 mW less, against 0.15 mW more in the
buffers and inverters that repair added to keep +0.56 ns at 11.11 ns
(1,007 more of them, section *Cells* below). The re-layout at 11.11 ns is
the only speed change of the release, so its price is those 1,007 cells
and, at 12.0 ns, no power. At 11.11 ns the block's own dynamic power scales
with the clock as the plan's estimate assumes (4.0 scaled by 12.0 / 11.11
is 61.55 mW, 5.0 draws 61.38 mW).

Spares clocked from the start
-----------------------------

No spare flop of the release is clocked from the start. The trial that
clocked 57 of them from the start on 11 branches, so that every ``clk``
spare flop stands within 200 um of a free-running leaf, read the following
in sign-off's power, slack and clocks checks (runs pre50, same RTL and
placement, spare sites of the trial):

============================= ============= ============= =============
Figure                        11.11 ns      12.0 ns       13.33 ns
============================= ============= ============= =============
Power, release / trial        61.38 / 62.92 59.55 / 60.97 57.26 / 58.54
Clock power, release / trial  7.24 / 8.59   6.71 / 7.96   6.05 / 7.17
Clock power goal              8.34          7.72          7.0
============================= ============= ============= =============

The branches cost 1.35 mW of clock power at 11.11 ns, 1.25 mW at 12.0 ns
and about 1.1 mW at 13.33 ns, which breaks the clock power goal at every
grade (*Spare sites of release 5.0*).

Flops behind no clock gate
--------------------------

1,563 of the 8,213 flops sit on a free-running clock, as in release 4.0.

============== ===== ============== ================ ============== ================
Unit           Flops Behind no gate Behind no gate   Behind a gate  Behind a gate
                                    mW 11.11 / 12.0                 mW 11.11 / 12.0
============== ===== ============== ================ ============== ================
``u_pred``     2,280 675            2.065 / 1.913    1,605          0.347 / 0.324
``u_ctl``      363   342            1.192 / 1.104    21             0.001 / 0.001
``u_scan``     3,677 331            1.179 / 1.092    3,346          2.197 / 2.040
``u_vlc``      812   140            0.517 / 0.479    672            0.206 / 0.192
``u_win``      376   56             0.224 / 0.207    320            0.327 / 0.303
``u_apb``      107   12             0.027 / 0.027    95             0.002 / 0.002
resets         4     4              0.011 / 0.010    0              0
spares         146   3              0.006 / 0.006    143            0.003 / 0.003
``u_bpl``      448   0              0                448            0.009 / 0.009
all            8,213 1,563          5.221 / 4.838    6,650          3.092 / 2.873
============== ===== ============== ================ ============== ================

Clock tree by branch
--------------------

============================================ ====== ====== ============ ============ ============
Tree buffers                                 Cells  Cells  mW 12.0 ns   mW 11.11 ns  mW 13.33 ns
                                             4.0    5.0    4.0 / 5.0    5.0          4.0 / 5.0
============================================ ====== ====== ============ ============ ============
Free-running ``clk`` (with the delay cells)  417    352    4.974/4.805  5.189        4.478/4.326
Free-running ``pclk``                        5      5      0.032/0.032  0.032        0.032/0.032
Behind the gates of ``clk``                  1,557  1,511  1.723/1.668  1.800        1.554/1.505
of which the three scan banks                475    435    1.227/1.169  1.261        1.107/1.054
of which the 32 ring entry gates             179    144    0.037/0.034  0.034        0.035/0.032
of which the 6 column gates                  169    191    0.167/0.185  0.199        0.150/0.166
of which the spare tree                      176    171    0.002/0.002  0.002        0.002/0.002
Behind the gates of ``pclk``                 10     10     0/0          0            0/0
============================================ ====== ====== ============ ============ ============

The free-running ``clk`` tree has 65 buffers fewer than in release 4.0 and
draws 0.17 mW less at 12.0 ns. The slew aim of 0.15 ns stays: at 0.17 ns the
11.11 ns trial drew 0.05 mW more clock power, not less (*Worklist and 11.11
ns trial of release 5.0*).

Duty of the gates
-----------------

The gates and their enables are those of release 4.0. ``make gate-duty-all``
holds every gate to its record at the three grades. The counts of 99 of the
100 recorded enables are the same at every period, and the APB gate's duty
in the inter run is 0.0065 at 11.11 ns against 0.0055 at 13.33 ns, because
the run is shorter at 11.11 ns while its APB traffic is the same, so each
period keeps its own section of the record (*Four-state, scan and IHP checks*, section "Gate
duty").

What was not measured
---------------------

* The 11.11 ns parts come from the trial run, whose layout has the same
  bytes as the release but which is not the release sign-off itself.
* Glitch power, other corners and tests other than the workload, the
  split of each SRAM's power between its pins, and the duty on the routed
  netlist, as in release 4.0.
