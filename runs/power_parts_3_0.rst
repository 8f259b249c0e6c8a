Power parts of release 3.0
==========================

The release 3.0 layout (``6_final.def`` sha256 34a6bd2f...) signs off at
63.99 mW on the workload at 12.0 ns and at 61.25 mW at 13.33 ns, both at
ss_100C_1v60 with ``pclk`` at 20 ns. Of either figure, 36.0 mW is the fixed
4 mW that sign-off adds to each of the nine SRAMs, so the block's own share
is 27.99 mW at 12.0 ns and 25.25 mW at 13.33 ns, against 25.3 mW in release
1.1. We split both figures into the parts of *Power by part* in the power
recovery record for release 1.1, and list the flops behind no clock gate and
the enable duty of every gate, as in its *Clock gates of clk*. This is a
record only, and no design change follows from it.

Sources
-------

Every power figure comes from the sign-off of release 3.0: ``make signoff``
from a clean checkout of 1c9e221, whose build the release runs at 7eaa9fc
judged again with ``--release``. The folders ``signoff/puffin_vld_83``
(12.0 ns) and ``signoff/puffin_vld`` (13.33 ns) of that build hold
``report.json`` and ``power/instances.tsv``. The instance tables of the
release runs (``signoff/release_83``, ``signoff/release_75``) are equal to
them byte for byte, and their power figures are the same.

* Parts: ``scripts/power_parts.py --instances power/instances.tsv
  --macro-mw 4 --total-mw POWER --trees build/gates_30/gate_flops_cells.txt``,
  with the ``power_mw`` of each ``report.json`` and the ``macro_mw`` of the
  limits.
* Flops, gates and tree buffers of each clock tree: ``make gate-flops
  GATE_NETLIST=build/puffin_vld/6_final.v GATES=build/gates_30``. The
  netlist equals that of the clean checkout (sha256 14762ccc...).
* Enable duty: ``make gate-duty GATES=build/gates_30/duty_83
  GATE_RUN='+test=workload +period_ns=12.0'``, and the same with
  ``duty_75`` and 13.33. The RTL and the bench are those of the release
  (unchanged since 1c9e221), and the bench runs seed 1 as in sign-off's
  activity run.

::

    gate_flops: 5312 flops behind 65 gates and 2907 on clk and pclk make the netlist's 8219
    gate_flops: 12 SRAM clock pins reached and 6 tied, of 18
    gate_flops: PASS on build/puffin_vld/6_final.v (94244 instances, 45418 without Liberty), in 5.2 s
    gate_duty: PASS, 62 enables (58 of puffin_clock_gate, 1 of puffin_mem_top, 2 of puffin_mem_fifo, 1 of puffin_mem_flag) on +test=workload +period_ns=12.0, in 1.2 s
    gate_duty: PASS, 62 enables (58 of puffin_clock_gate, 1 of puffin_mem_top, 2 of puffin_mem_fifo, 1 of puffin_mem_flag) on +test=workload +period_ns=13.33, in 1.1 s

For this record ``gate_flops.py`` also writes the flops of each unit and a
table of every flop, gate and tree buffer with its clock tree. With that
table, ``power_parts.py`` splits the flop power by unit and the tree buffer
power by tree. It first checks that the netlist's trace and its own split
by cell name find the same flops, gates and tree buffers. The check refused
twice, as it should: with the trace of the synthesized netlist (152 flops
of the instance table not in it, the spares) and with the name rule of
before this change, which left the 15 cells of the flow's ``pclk`` tree
(``pclk_tree_*``) among the buffers and inverters. The rule now counts them
as clock tree buffers (0.03 mW). The release 1.1 layout has none of these
cells.

Power by part
-------------

The SRAM rows are each store's Liberty power, almost all of it at the
clock pins, and the fixed 4 mW a macro is given apart. The release 1.1
column is that of the power recovery record.

====================================================== ============= ============= =============
Part                                                   Release 1.1   Release 3.0   Release 3.0
                                                       13.33 ns      13.33 ns      12.0 ns
                                                       mW (cells)    mW (cells)    mW (cells)
====================================================== ============= ============= =============
Flip-flops                                             10.13 (7,871) 9.73 (8,219)  10.79 (8,219)
Clock tree buffers                                     7.30 (1,343)  7.30 (1,710)  8.10 (1,710)
Clock gates                                            0.11 (60)     0.12 (65)     0.13 (65)
FIFO SRAMs, write and read port clocks                 2.31          2.31          2.56
Top-store SRAMs, port 0 clock                          0.65          0.65          0.71
Flag-store SRAMs, behind the bitplane gate             0.03          0.03          0.03
Buffers and inverters (synthesis, repair, ports, hold) 2.86 (9,190)  3.07 (10,193) 3.40 (10,193)
Other logic                                            1.92 (26,753) 2.05 (28,333) 2.27 (28,333)
Fixed SRAM power, 4 mW a macro                         36.00         36.00         36.00
Total, sign-off ``power_mw``                           61.31         61.25         63.99
====================================================== ============= ============= =============

Taps, diodes and ties draw 0.00 mW, and nothing of ``power_mw`` is left
outside the instance table. Sign-off's own figures:

============================= ============ ============ ============
Figure                        Release 1.1  Release 3.0  Release 3.0
                              13.33 ns     13.33 ns     12.0 ns
============================= ============ ============ ============
``power_mw``                  61.31        61.25        63.99
``clock_power_mw``            7.41         7.41         8.23
``sequential_power_mw``       10.13        9.73         10.79
``macro_power_mw``            38.99        38.99        39.30
``leakage_power_mw``          n/r          0.42         0.42
Workload length               n/r          100,420 ns   90,485 ns
Workload energy               n/r          6,151 nJ     5,790 nJ
============================= ============ ============ ============

The clock tree buffers and the gates make up ``clock_power_mw``
(8.10 + 0.13 and 7.30 + 0.12 mW), the flops ``sequential_power_mw``, and
the three stores with the fixed power ``macro_power_mw``. Going from 13.33
to 12.0 ns raises each part by close to the ratio of the periods (1.11),
the flops by 1.109 and the tree by 1.110. Leakage stays at 0.42 mW and
the fixed SRAM power at 36.0 mW, so the workload takes 6% less energy at
12.0 ns, being 10% shorter.

Against release 1.1 at the same period, the flops draw 0.40 mW less with
348 more of them (152 of those spares), and the tree draws the same with
367 more buffers, 156 of them in the idle spare tree. The buffers and
inverters and the other logic draw 0.34 mW more.

Clock tree by branch
--------------------

=============================================== ====== =========== ===========
Tree buffers                                    Cells  mW 13.33 ns mW 12.0 ns
=============================================== ====== =========== ===========
Free-running ``clk`` (with the 3 delay cells)   459    6.078       6.751
Free-running ``pclk``                           5      0.034       0.034
Behind the gates of ``clk``                     1,236  1.183       1.312
of which the three scan banks                   460    0.951       1.055
of which the spare tree (``clk_spare_gate``)    156    0.002       0.002
Behind the gates of ``pclk``                    10     0.000       0.000
=============================================== ====== =========== ===========

At 12.0 ns the free-running part of the ``clk`` tree draws 6.75 of the
8.10 mW of the tree, and the flops behind no gate draw 8.36 of the
10.79 mW of the flops. Together they are 15.11 mW, 54% of the block's own
27.99 mW (13.61 of 25.25 mW at 13.33 ns).

Flops behind no clock gate
--------------------------

2,907 of the 8,219 flops (35.4%) sit on a free-running clock, 2,893 on
``clk`` and 14 on ``pclk``, against 3,059 of 7,871 in release 1.1. The
other 5,312 are behind the 65 gates. The power columns are the flop power
of each unit in the instance tables.

============== ===== ============== ============== =============
Unit           Flops Behind no gate Behind no gate Behind a gate
                                    mW 13.33 / 12  mW 13.33 / 12
============== ===== ============== ============== =============
``u_pred``     2,280 1,347 (59.1%)  3.340 / 3.708  0.087 / 0.094
``u_vlc``      812   812 (100%)     1.998 / 2.217  0 / 0
``u_ctl``      363   342 (94.2%)    0.987 / 1.096  0.000 / 0.001
``u_scan``     3,677 331 (9.0%)     0.974 / 1.082  1.845 / 2.041
``u_win``      376   56 (14.9%)     0.189 / 0.210  0.258 / 0.286
``u_apb``      107   12 (11.2%)     0.026 / 0.027  0.002 / 0.002
``u_rst_core`` 2     2 (100%)       0.006 / 0.006  0 / 0
``u_rst_apb``  2     2 (100%)       0.004 / 0.004  0 / 0
spares         152   3 (2.0%)       0.006 / 0.006  0.003 / 0.003
``u_bpl``      448   0              0 / 0          0.009 / 0.009
all            8,219 2,907 (35.4%)  7.529 / 8.355  2.204 / 2.436
============== ===== ============== ============== =============

Of the 12 free-running flops of ``u_apb``, 9 are on ``pclk`` (``pready``,
``pslverr``, ``req``, ``replay``, ``commit_start`` and the ``ack`` and
``core_seen`` synchronizers) and 3 on ``clk`` (``ack`` and the ``req``
synchronizer). The three free-running spares are the ``pclk`` spares
beside the APB unit (``spare_70_flop_0`` to ``_2``). The largest
free-running register groups are the output ring of the VLC unit
(``u_vlc.ring``, 672 flops), the column registers of the prediction unit
(``u_pred.col_reg``, 504), the scan unit's output data (``u_scan.out_data``,
96) and the prediction rows ``u_pred.row_y0`` and ``row_y1`` (84 each),
counted from ``gate_flops_cells.txt`` by register name.

Clock gates
-----------

The flops, SRAM clock pins and tree buffers behind each gate are those of
the routed netlist, and n/m marks a duty that was not measured. The duty is
the share of the root clock's edges after reset at which the enable was
high, over 7,531 ``clk`` edges at 12.0 ns and 7,524 at 13.33 ns. For
``u_apb.u_cg`` it is over the ``pclk`` edges (4,519 and 5,015).

========================================= ===== ===== ======= ========= ============ =============== ===============
Gate                                      Clock Gates Flops   SRAM pins Tree buffers Duty            Duty
                                                      each              below each   12.0 ns         13.33 ns
========================================= ===== ===== ======= ========= ============ =============== ===============
``u_pred.u_mem_top.u_port0_gate``         clk   1     0       3         5            9.56%           9.57%
``u_scan.u_mem_fifo.u_write_gate``        clk   1     0       3         4            26.24%          26.26%
``u_scan.u_mem_fifo.u_read_gate``         clk   1     0       3         4            26.24%          26.26%
``u_bpl.u_gate``                          clk   1     448     3         47           0.01%           0.01%
``u_scan.g_bank[0..2].u_bank.u_gate``     clk   3     832     0         146 to 163   18.56 to 25.73% 18.58 to 25.76%
``u_scan.g_desc[0..31].u_gate``           clk   32    17      0         4 to 7       0.37 to 0.39%   0.37 to 0.39%
``u_scan.u_column_gate``                  clk   1     96      0         7            4.50%           4.51%
``u_scan.u_skid0_gate``, ``u_skid1_gate`` clk   2     105     0         16, 14       0%              0%
``u_pred.u_write_gate``                   clk   1     105     0         56           11.95%          11.96%
``u_pred.u_lanes_gate``                   clk   1     168     0         25           3.05%           3.06%
``u_pred.u_capture_gate``                 clk   1     96      0         28           1.59%           1.59%
``u_pred.g_slot_word[0..3].u_gate``       clk   4     96      0         26 to 36     0.40%           0.40%
``u_pred.g_v_chunk[0..1].u_gate``         clk   2     72, 54  0         16, 20       0.46%           0.47%
``u_pred.g_d_chunk[0].u_gate``            clk   1     54      0         9            2.12%           2.13%
``u_win.u_window_gate``                   clk   1     64      0         11           99.95%          99.95%
``u_win.u_slot0_gate``, ``u_slot1_gate``  clk   2     128     0         16, 14       1.29%           1.29%
``u_ctl.u_act_gate``                      clk   1     21      0         25           0.04%           0.04%
``u_apb.u_pending_gate``                  clk   1     21      0         9            0.04%           0.04%
``clk_spare_gate``                        clk   1     149     0         156          n/m             n/m
``u_apb.u_cg``                            pclk  1     0       0         1            0.11%           0.10%
``u_apb.clockgate$_1`` to ``_4``          pclk  4     7 to 14 0         1 or 2       n/m             n/m
``u_apb.clockgate$_5``, ``_6``            pclk  2     16      0         2            n/m             n/m
========================================= ===== ===== ======= ========= ============ =============== ===============

The enable counts are the same at both periods, since the workload is the
same sequence of ``clk`` cycles (7,475 and 7,468 cycles to the last
transfer, 49.3 cycles per macroblock). Only the window register's enable,
high in all but four cycles, follows the count of edges. The duty is
therefore one figure for both grades within 0.03 points. Where the power
recovery record gives a duty, it is the same here (9.6% for the top-store
port, 26.3% for the FIFO ports, 19 to 26% for the banks, 99.95% for the
window register), except that the bitplane gate, given there as 0%, was
enabled in one cycle. The gates new since release 1.1 are the result
chunks and the top-store write buffer of the prediction unit
(``g_v_chunk``, ``g_d_chunk``, ``u_write_gate``, 285 flops) and the spare
gate (149 flops). The skid entries load only when the output stalls, which
the workload never does.

The flag store's own enable (``u_bpl.u_mem``, ``en``) was never high; its
clock pins sit behind ``u_bpl.u_gate``, enabled in one cycle. ``u_apb.u_cg``
feeds the four synthesis gates ``clockgate$_1`` to ``_4`` (42 flops).

What was not measured
---------------------

* The duty of the six synthesis gates of ``u_apb`` and of
  ``clk_spare_gate`` (n/m above). The probe binds only to the RTL gate
  module, and the spare gate is placed by the layout flow. The spare gate
  is enabled by ``scan_en``, which the bench ties low, so its 149 flops
  draw 0.003 mW, but no probe counted its edges.
* Glitch power. Sign-off's activity comes from a run without cell delays.
* The split of each store's power between its clock pins and its other
  pins. The instance table gives one figure per macro, and the SRAM power
  is only its Liberty power plus the fixed 4 mW.
* Other corners, and tests other than the workload. In the bench the skid
  gates are exercised by the ``stalls`` runs only.
* The duty on the routed netlist. It was taken on the RTL, with the bench
  run of the same test, seed and periods as sign-off's activity run.
* The flop power behind no gate in release 1.1, whose instance table was
  not split by clock tree. Only its count (3,059) is known.
