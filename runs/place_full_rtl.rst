Placed design on the full RTL
=============================

RTL at 05b4162, flow at 9db3b47, built from a clean ``build/`` with
``make ci-place synth-ihp`` on 8 threads. The outputs are in
``build/puffin_vld/`` (``3_place.def``, ``3_place.v``, ``3_place.png``,
``3_place_setup.rpt``, ``3_place_endpoints.rpt``) and in
``build/puffin_vld_ihp/``. Two runs from the same inputs gave the same DEF,
byte for byte.

Synthesis
---------

Synthesis at ss_100C_1v60 met the 13.33 ns clock by its own estimate
(``FLOW-040``: 37,070 cells, 0.11 ns to spare). Of the enables it could have
gated, it gated 74 bits with 6 gates and kept their multiplexers, because
the registers are kept by name. The 16 gates in the table below are the
RTL's own, by unit, plus those 6.

=========== ====== ========== ========= ===== ====== ====================
Unit        Cells  Area (um2) Registers Gates Macros IHP reference cells
=========== ====== ========== ========= ===== ====== ====================
puffin_apb  235    3,895      107       7     0      363
puffin_bpl  2,743  26,178     406       1     3      4,091
puffin_win  1,923  18,708     376       3     0      2,412
puffin_ctl  1,243  16,017     363       0     0      1,940
puffin_vlc  8,497  60,141     812       0     0      9,563
puffin_pred 12,100 124,807    2,126     2     3      17,503
puffin_scan 10,241 145,267    3,565     3     3      19,030
top level   79     437        4         0     0      311
Total       37,061 395,449    7,759     16    9      55,213
=========== ====== ========== ========= ===== ====== ====================

The sky130 count is 2.5% under the planned 38,000 cells. The IHP reference
(sg13g2 slow corner, its SRAMs as macros) has 55,213 cells, under its
ceiling of 106,000.

Stage times
-----------

========================================= ========
Stage                                     Time (s)
========================================= ========
Synthesis                                 15
Floorplan, taps, power grid, scan swap    2
First global placement                    4
Scan stitching                            1
Timing-driven global placement            8
Repair                                    5
Detailed placement, reports               2
Picture                                   2
CI checks (``check_place``, floorplan)    2
Total of ``make ci-place``                41
IHP synthesis                             12
Equivalence (``make equiv``)              23
Early sign-off, sky130                    110
Early sign-off, IHP                       41
========================================= ========

Placed design
-------------

===================================== ============================
Figure                                Value
===================================== ============================
Setup WNS, TNS at ss (``clk``)        +1.884 ns, 0
Setup WNS, ``pclk``                   +5.42 ns
Hold WNS (ideal clocks)               +0.308 ns
Starting utilization (scan netlist)   46.55%
Placed utilization                    47.1%
Area, cells, taps and macros          2,567,873 um2
Global placement overflow             0.0998
Routing estimate, top 1% of bins      1.159 of the target
Wire length estimate                  3.07 m
Slew, load and fanout misses          none
Scan chains                           85, then 1096 or 1097 flops
===================================== ============================

The worst paths lie in the prediction unit and the window, and none comes
near the -0.67 ns limit. Depth counts the gates between the two flops.

============================================ ============================= ======= =====
Start                                        End                           Slack   Depth
============================================ ============================= ======= =====
``u_pred.g_lane[0].u_lane.value_q[1]``       ``u_pred.v_result[4][7]``      +1.884  25
``u_pred.slot_dir_top[1]``                   ``u_pred.g_lane[1].u_lane``    +1.910
                                             ``.factor_q[20]``
``u_pred.fin_ptr[0]``                        ``u_scan.g_bank[1].u_bank``    +1.984  40
                                             ``.held[16]``
``u_win.window[63]``                         ``u_win.window[5]``            +1.992  28
============================================ ============================= ======= =====

The worst path runs through six full adders (``fa_1``, 0.76 to 1.1 ns each
at ss) of a prediction lane's scaler. Its capture flop is ``sedfxtp_1``, the
scan twin of the enable flop that synthesis chose, whose setup time at ss is
0.99 ns against 0.26 ns for ``sdfxtp_1``. The bit-pointer loop of the window
has 1.99 ns left, above the 1 ns at which the architecture would turn the
shift into a one-hot select. No path is an RTL fault at this stage.

``report_checks`` lines of the worst path::

    5 0.019 0.284 1.016 1.016 v u_pred.g_lane[0].u_lane.value_q[1]$_DFFE_PP_/Q (sedfxtp_1)
    1 0.006 0.170 1.024 3.691 v u_pred._11604_/COUT (fa_1)
    1 0.005 0.176 1.083 5.536 v u_pred._11606_/SUM (fa_1)
    2 0.005 0.181 1.105 6.640 v u_pred._11701_/SUM (fa_1)
                        -0.993 11.937   library setup time
                                1.884   slack (MET)

The placer keeps the front end in the south band in data-flow order (window
at x 800 to 990 um, bitplane 930 to 1340, VLC 1075 to 1740, control 1380 to
1550), but it puts 99% of the prediction unit in the channel under the top
predictors, and 70% of the inverse scan in the FIFO write channel.

Early sign-off
--------------

Both runs end ``SIGNOFF PARTIAL`` with nothing failed.

* ``signoff run signoff/puffin_vld.toml --early build/puffin_vld/3_place.def``:
  lock, constrained (19), exceptions (3), sdc (21) and placement (taps, 43,429
  cells) pass.
* ``signoff run signoff/puffin_vld_ihp.toml --early build/puffin_vld_ihp/1_synth.v``:
  lock, constrained, exceptions and sdc pass; placement is N/A.
* ``signoff run signoff/puffin_vld.toml --only crossings`` on the placed
  DEF: 7 of 7 items pass. The core-reset crossing into ``pclk`` is listed as
  ``other`` and is taken on its reason, not verified.

Not checked
-----------

* Hold, clock skew and port timing after the clock tree, routing, DRC,
  antennas and IR drop: the flow ends at placement.
* The crossings of the IHP reference: the check needs a layout, and the IHP
  configuration has none.
* The scan chains are checked for structure only, and no shift simulation
  was run here.
