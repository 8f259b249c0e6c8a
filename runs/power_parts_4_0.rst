Power parts of release 4.0
==========================

The release 4.0 layout draws 59.69 mW on the workload at 12.0 ns and 57.38 mW
at 13.33 ns, both at ss_100C_1v60 with ``pclk`` at 20 ns, against 63.99 and
61.25 mW in release 3.0. Of either figure, 36.0 mW is the fixed 4 mW that
sign-off adds to each of the nine SRAMs, so the block's own share fell from
27.99 to 23.69 mW at 12.0 ns and from 25.25 to 21.38 mW at 13.33 ns. The
goals are 61.7 and 59.5 mW. We split the figures as in *Power parts of
release 3.0*, whose columns stand beside them.

Sources
-------

* Parts: ``scripts/power_parts.py --instances power/instances.tsv
  --macro-mw 4 --trees build/gates_40/flops/gate_flops_cells.txt`` on the
  instance tables of the partial sign-off runs of the release layout
  (4865e09, ``--only power,slack,clocks``, 12.0 ns and 13.33 ns). The
  release sign-off judged a layout built from the same commit to the same
  bytes of ``6_final.def``, and read the same ``power_mw`` (section *Release
  runs* of *Release 4.0*).
* Flops, gates and tree buffers: ``make gate-flops
  GATE_NETLIST=build/puffin_vld/6_final.v GATES=build/gates_40/flops``. The
  script's trace check first refused the 4.0 netlist, since the delay cell
  ahead of the spare clock gate (``clk_spare_delay_0``) was in the trace but
  not in its name rule. The rule now counts it as a clock tree buffer.
* Duty: the committed record of ``make gate-duty-record``
  (``scripts/gate_duty_record.txt``), on the RTL of the release with the
  bench run of sign-off's activity run (workload, seed 1).

::

    gate_flops: 6654 flops behind 103 gates and 1563 on clk and pclk make the netlist's 8217
    gate_flops: 12 SRAM clock pins reached and 6 tied, of 18
    gate_flops: PASS on build/puffin_vld/6_final.v (93703 instances, 45418 without Liberty), in 5.2 s

Power by part
-------------

=============================================== ============= ============= ============= =============
Part, mW (cells)                                3.0, 12.0 ns  4.0, 12.0 ns  3.0, 13.33 ns 4.0, 13.33 ns
=============================================== ============= ============= ============= =============
Flip-flops                                      10.79 (8,219) 7.74 (8,217)  9.73          6.99
Clock tree buffers                              8.10 (1,710)  6.73 (1,989)  7.30          6.06
Clock gates                                     0.13 (65)     0.21 (103)    0.12          0.19
FIFO SRAMs, write and read port clocks          2.56          2.56          2.31          2.31
Top-store SRAMs, port 0 clock                   0.71          0.71          0.65          0.65
Flag-store SRAMs                                0.03          0.03          0.03          0.03
Buffers and inverters                           3.40 (10,193) 3.48 (10,717) 3.07          3.14
Other logic                                     2.27 (28,333) 2.23 (26,940) 2.05          2.02
Fixed SRAM power, 4 mW a macro                  36.00         36.00         36.00         36.00
Total, sign-off ``power_mw``                    63.99         59.69         61.25         57.38
Clock power, tree and gates                     8.23          6.94          7.41          6.25
=============================================== ============= ============= ============= =============

The flops draw 3.05 mW less at 12.0 ns and the tree 1.37 mW less, against
0.08 mW more in the gates and 0.08 mW more in the buffers and inverters of
repair. The SRAMs did not change. Of the 4.30 mW saved at 12.0 ns, 1.29 mW
is clock power.

Flops behind no clock gate
--------------------------

1,563 of the 8,217 flops sit on a free-running clock (2,907 in release 3.0).

============== ===== ============== ============== ============== ==============
Unit           Flops Behind no gate Behind no gate Behind a gate  Behind a gate
                     3.0 / 4.0      mW 12.0, 4.0   4.0            mW 12.0, 4.0
============== ===== ============== ============== ============== ==============
``u_pred``     2,280 1,347 / 675    1.907          1,605          0.323
``u_ctl``      363   342 / 342      1.101          21             0.001
``u_scan``     3,677 331 / 331      1.086          3,346          2.055
``u_vlc``      812   812 / 140      0.484          672            0.192
``u_win``      376   56 / 56        0.208          320            0.329
``u_apb``      107   12 / 12        0.027          95             0.002
resets         4     4 / 4          0.010          0              0
spares         150   3 / 3          0.006          147            0.003
``u_bpl``      448   0 / 0          0              448            0.009
all            8,217 2,907 / 1,563  4.827          6,654          2.913
============== ===== ============== ============== ============== ==============

The ring entries draw 0.192 mW behind their gates where they drew about
1.8 mW free-running, and the column and row registers about 0.2 mW where
they drew about 1.8 mW. The free-running flops left are the control unit's
queues and counters, the scan unit's output data and pointers, the
prediction unit's slot arrays, DC and corner registers and pipeline state,
and the VLC unit's symbol registers and decoder state (*Clock gating and the
12.0 ns trial of release 4.0*, section *Survey*).

Clock tree by branch
--------------------

============================================ ====== ====== =========== ===========
Tree buffers                                 Cells  Cells  mW 12.0 ns  mW 13.33 ns
                                             3.0    4.0    3.0 / 4.0   3.0 / 4.0
============================================ ====== ====== =========== ===========
Free-running ``clk`` (with the delay cells)  459    417    6.751/4.974 6.078/4.478
Free-running ``pclk``                        5      5      0.034/0.032 0.034/0.032
Behind the gates of ``clk``                  1,236  1,557  1.312/1.723 1.183/1.554
of which the three scan banks                460    475    1.055/1.227 0.951/1.107
of which the 32 ring entry gates             0      179    0/0.037     0/0.035
of which the 6 column gates                  0      169    0/0.167     0/0.150
of which the spare tree                      156    176    0.002/0.002 0.002/0.002
Behind the gates of ``pclk``                 10     10     0/0         0/0
============================================ ====== ====== =========== ===========

Duty of the gates
-----------------

The duty is the share of the root clock's edges after reset at which the
enable was high, over 7,531 ``clk`` edges at 12.0 ns. The counts are the
same at 13.33 ns over 7,524 edges, and the gates of release 3.0 keep the
duty of the release 3.0 record to the cycle.

========================================= ===== ===== ================= ===============
Gate                                      Gates Flops Tree buffers each Duty, 12.0 ns
                                                each
========================================= ===== ===== ================= ===============
``u_vlc.g_ring[0..31].u_gate``            32    21    3 to 8            2.32 to 4.86%
``u_pred.g_column[0..1].u_gate``          2     168   52, 30            10.98, 11.15%
``u_pred.g_column[2..5].u_gate``          4     84    19 to 25          3.82 to 11.07%
the 65 gates of release 3.0               65    as in release 3.0       as in release 3.0
========================================= ===== ===== ================= ===============

What was not measured
---------------------

* The power of a full sign-off run was not split again. The release run's
  ``power_mw`` and ``clock_power_mw`` are those of the partial runs above.
* Glitch power, other corners and tests other than the workload, the
  split of each SRAM's power between its pins, and the duty on the routed
  netlist, as in release 3.0.
* The flop power per register group within a unit. The ring and column
  figures above are the unit figures of the gated flops, and the release 3.0
  figures beside them are estimates at the unit's mean power a flop.
