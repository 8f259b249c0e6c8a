SRAM pin timing on the fourth sign-off layout
=============================================

The nine SRAMs are timed from the kit's typical Liberty view at every corner.
This run measures how much of the block's slack at their pins rests on that
view. It read the fourth sign-off layout in ``build/puffin_vld/`` (RTL
d7ec242, flow ee8e4ae) with ``scripts/sram_pins.tcl`` of 92ac109. The
command, on 4 threads, took 5 s::

    make sram-report

It wrote ``build/sram_pins/sram_pins.txt`` and the sums of its inputs:

================================= ==============
Input                             SHA-256, start
================================= ==============
``6_final.odb``                   6bb8845b1c8c
``6_final_slow.spef``             541e07c25096
``6_final_fast.spef``             c2aee6337af1
================================= ==============

Setup is timed at ss on the slow SPEF and hold at ff on the fast SPEF, in
the functional mode. A limit is the largest SRAM setup, hold or
clock-to-output time at that corner that keeps the slack at zero, the time
now used plus the slack. "t_su now", "t_h now" and "t_co now" are the times
that the checks and arcs use. Setup and hold are the typical values, since
the SDC's 10% derate reaches only the delay arcs. The clock-to-output is
derated. Every figure here rests on the typical-only model and is an
estimate. The table as written::

    Layout build/puffin_vld/6_final.odb, func mode, setup at slow, hold at fast, corners in session: slow fast
    Limits (max) are the largest SRAM setup (ss), hold (ff) or clock-to-output (ss) time at zero slack.

    ================================= ========================== ====== ======== ======== ========================== ====== ======== ======== ========================== ======== ========
    Macro kind                        Worst setup                Group  Setup    t_su max Worst hold                 Group  Hold     t_h max  Worst read                 Setup    t_co max
    ================================= ========================== ====== ======== ======== ========================== ====== ======== ======== ========================== ======== ========
    sky130_sram_2kbyte_1rw1r_32x512_8 u_pred.u_mem_top.u_sram0   csb0   +3.437   3.540    u_pred.u_mem_top.u_sram2   din0   +0.183   0.127    u_pred.u_mem_top.u_sram0   +4.244   4.688
    sky130_sram_1kbyte_1rw1r_32x256_8 u_scan.u_mem_fifo.u_sram0  din0   +0.146   0.249    u_scan.u_mem_fifo.u_sram1  addr1  +0.202   0.146    u_scan.u_mem_fifo.u_sram1  +1.689   2.084
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_bpl.u_mem.u_sram0        addr0  +3.878   3.981    u_bpl.u_mem.u_sram2        addr0  +0.378   0.322    u_bpl.u_mem.u_sram0        +3.161   3.582
    ================================= ========================== ====== ======== ======== ========================== ====== ======== ======== ========================== ======== ========
    Worst setup into an SRAM: +0.146 ns from u_scan.place_pos[0]$_DFFE_PN0P_/Q to u_scan.u_mem_fifo.u_sram0/din0[2]

    ========================== ====== ========= ========= ======== ======== ======== ====== ====== ========= ======== ========
    Macro                      Group  Pins      Setup ss  t_su now t_su max Path ns  Cell%  Wire%  Hold ff   t_h now  t_h max
    ========================== ====== ========= ========= ======== ======== ======== ====== ====== ========= ======== ========
    u_pred.u_mem_top.u_sram0   addr0  9         +6.940    0.103    7.043    5.526    96.4   3.6    +0.677    -0.056   0.621
    u_pred.u_mem_top.u_sram0   addr1  tied 9    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram0   din0   32        +10.459   0.103    10.562   2.143    95.8   4.2    +0.391    -0.056   0.335
    u_pred.u_mem_top.u_sram0   wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram0   csb0   1         +3.437    0.103    3.540    9.037    99.3   0.7    +1.217    -0.056   1.161
    u_pred.u_mem_top.u_sram0   csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram0   web0   1         +9.218    0.103    9.321    3.270    97.7   2.3    +0.901    -0.056   0.845
    u_pred.u_mem_top.u_sram1   addr0  9         +7.038    0.103    7.141    5.432    98.1   1.9    +0.637    -0.056   0.581
    u_pred.u_mem_top.u_sram1   addr1  tied 9    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram1   din0   32        +10.414   0.103    10.517   2.191    98.8   1.2    +0.240    -0.056   0.184
    u_pred.u_mem_top.u_sram1   wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram1   csb0   1         +3.442    0.103    3.545    9.036    99.3   0.7    +1.215    -0.056   1.159
    u_pred.u_mem_top.u_sram1   csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram1   web0   1         +9.225    0.103    9.328    3.266    97.8   2.2    +0.898    -0.056   0.842
    u_pred.u_mem_top.u_sram2   addr0  9         +7.831    0.103    7.934    4.642    99.5   0.5    +0.433    -0.056   0.377
    u_pred.u_mem_top.u_sram2   addr1  tied 9    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram2   din0   32        +10.900   0.103    11.003   1.492    99.9   0.1    +0.183    -0.056   0.127
    u_pred.u_mem_top.u_sram2   wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram2   csb0   1         +4.757    0.103    4.860    7.724    99.7   0.3    +0.804    -0.056   0.748
    u_pred.u_mem_top.u_sram2   csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram2   web0   1         +10.016   0.103    10.119   2.479    99.3   0.7    +0.632    -0.056   0.576
    u_scan.u_mem_fifo.u_sram0  addr0  8         +0.946    0.103    1.049    11.462   98.7   1.3    +0.443    -0.056   0.387
    u_scan.u_mem_fifo.u_sram0  addr1  8         +10.188   0.103    10.291   2.224    99.5   0.5    +0.337    -0.056   0.281
    u_scan.u_mem_fifo.u_sram0  din0   32        +0.146    0.103    0.249    12.263   98.6   1.4    +0.327    -0.056   0.271
    u_scan.u_mem_fifo.u_sram0  wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram0  csb0   1         +2.114    0.103    2.217    10.295   98.4   1.6    +0.673    -0.056   0.617
    u_scan.u_mem_fifo.u_sram0  csb1   1         +5.389    0.103    5.492    7.104    99.6   0.4    +0.491    -0.056   0.435
    u_scan.u_mem_fifo.u_sram0  web0   tied 1    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram1  addr0  8         +1.463    0.103    1.566    10.997   98.4   1.6    +0.472    -0.056   0.416
    u_scan.u_mem_fifo.u_sram1  addr1  8         +10.483   0.103    10.586   2.223    99.6   0.4    +0.202    -0.056   0.146
    u_scan.u_mem_fifo.u_sram1  din0   32        +0.223    0.103    0.326    12.237   98.7   1.3    +0.370    -0.056   0.314
    u_scan.u_mem_fifo.u_sram1  wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram1  csb0   1         +1.894    0.103    1.997    10.566   98.4   1.6    +0.782    -0.056   0.726
    u_scan.u_mem_fifo.u_sram1  csb1   1         +4.958    0.103    5.061    7.617    99.6   0.4    +0.701    -0.056   0.645
    u_scan.u_mem_fifo.u_sram1  web0   tied 1    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram2  addr0  8         +1.722    0.103    1.825    10.829   98.5   1.5    +0.516    -0.056   0.460
    u_scan.u_mem_fifo.u_sram2  addr1  8         +10.822   0.103    10.925   1.698    98.3   1.7    +0.335    -0.056   0.279
    u_scan.u_mem_fifo.u_sram2  din0   32        +0.316    0.103    0.419    12.236   98.6   1.4    +0.354    -0.056   0.298
    u_scan.u_mem_fifo.u_sram2  wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram2  csb0   1         +1.985    0.103    2.088    10.567   98.4   1.6    +0.811    -0.056   0.755
    u_scan.u_mem_fifo.u_sram2  csb1   1         +4.974    0.103    5.077    7.619    99.5   0.5    +0.693    -0.056   0.637
    u_scan.u_mem_fifo.u_sram2  web0   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        addr0  10        +3.878    0.103    3.981    8.880    99.6   0.4    +0.498    -0.056   0.442
    u_bpl.u_mem.u_sram0        addr1  tied 10   -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        din0   8         +6.344    0.103    6.447    6.414    99.0   1.0    +0.645    -0.056   0.589
    u_bpl.u_mem.u_sram0        wmask0 tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        csb0   1         +6.551    0.103    6.654    6.118    99.6   0.4    +0.664    -0.056   0.608
    u_bpl.u_mem.u_sram0        csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        web0   1         +6.441    0.103    6.544    6.317    98.9   1.1    +1.019    -0.056   0.963
    u_bpl.u_mem.u_sram1        addr0  10        +3.880    0.103    3.983    8.879    99.6   0.4    +0.497    -0.056   0.441
    u_bpl.u_mem.u_sram1        addr1  tied 10   -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram1        din0   8         +6.375    0.103    6.478    6.383    99.5   0.5    +0.630    -0.056   0.574
    u_bpl.u_mem.u_sram1        wmask0 tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram1        csb0   1         +6.553    0.103    6.656    6.116    99.6   0.4    +0.663    -0.056   0.607
    u_bpl.u_mem.u_sram1        csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram1        web0   1         +7.063    0.103    7.166    5.695    99.5   0.5    +0.757    -0.056   0.701
    u_bpl.u_mem.u_sram2        addr0  10        +3.976    0.103    4.079    8.731    99.6   0.4    +0.378    -0.056   0.322
    u_bpl.u_mem.u_sram2        addr1  tied 10   -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram2        din0   8         +6.812    0.103    6.915    5.895    99.6   0.4    +0.518    -0.056   0.462
    u_bpl.u_mem.u_sram2        wmask0 tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram2        csb0   1         +6.974    0.103    7.077    5.593    99.7   0.3    +0.443    -0.056   0.387
    u_bpl.u_mem.u_sram2        csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram2        web0   1         +7.040    0.103    7.143    5.636    99.9   0.1    +0.598    -0.056   0.542
    ========================== ====== ========= ========= ======== ======== ======== ====== ====== ========= ======== ========

    ========================== ====== ========= ========= ========= ======== ====== ====== ========= ============================================
    Macro                      Port   Setup ss  t_co now  t_co max  Path ns  Cell%  Wire%  Hold ff   Worst setup endpoint
    ========================== ====== ========= ========= ========= ======== ====== ====== ========= ============================================
    u_pred.u_mem_top.u_sram0   dout0  +4.244    0.444     4.688     1.457    99.1   0.9    +7.077    u_pred.capture[6]$_DFF_P_/D
    u_pred.u_mem_top.u_sram1   dout0  +4.954    0.432     5.386     0.782    97.9   2.1    +6.955    u_pred.capture[32]$_DFF_P_/D
    u_pred.u_mem_top.u_sram2   dout0  +5.008    0.430     5.437     0.678    99.8   0.2    +6.974    u_pred.capture[76]$_DFF_P_/D
    u_scan.u_mem_fifo.u_sram0  dout1  +1.886    0.394     2.281     3.345    98.8   1.2    +7.088    u_scan.out_data[11]$_DFFE_PP_/D
    u_scan.u_mem_fifo.u_sram1  dout1  +1.689    0.395     2.084     3.538    99.6   0.4    +7.069    u_scan.out_data[3]$_DFFE_PP_/D
    u_scan.u_mem_fifo.u_sram2  dout1  +1.956    0.398     2.354     3.257    99.0   1.0    +7.136    u_scan.out_data[3]$_DFFE_PP_/D
    u_bpl.u_mem.u_sram0        dout0  +3.161    0.421     3.582     2.170    97.7   2.3    +7.311    u_bpl.read_byte[1]$_DFFE_PP_/D
    u_bpl.u_mem.u_sram1        dout0  +3.675    0.410     4.085     1.640    99.4   0.6    +7.231    u_bpl.read_byte[0]$_DFFE_PP_/D
    u_bpl.u_mem.u_sram2        dout0  +3.680    0.428     4.108     1.628    99.2   0.8    +7.204    u_bpl.read_byte[7]$_DFFE_PP_/D
    ========================== ====== ========= ========= ========= ======== ====== ====== ========= ============================================

    ================================== ====== =============== =============== ===============
    Macro (typical Liberty)            Group  Setup ns        Hold ns         Clock-to-out ns
    ================================== ====== =============== =============== ===============
    sky130_sram_2kbyte_1rw1r_32x512_8  addr0  0.103           -0.056          -
    sky130_sram_2kbyte_1rw1r_32x512_8  addr1  0.103           -0.056          -
    sky130_sram_2kbyte_1rw1r_32x512_8  din0   0.103           -0.056          -
    sky130_sram_2kbyte_1rw1r_32x512_8  wmask0 0.103           -0.056          -
    sky130_sram_2kbyte_1rw1r_32x512_8  csb0   0.103           -0.056          -
    sky130_sram_2kbyte_1rw1r_32x512_8  csb1   0.103           -0.056          -
    sky130_sram_2kbyte_1rw1r_32x512_8  web0   0.103           -0.056          -
    sky130_sram_2kbyte_1rw1r_32x512_8  dout0  -               -               0.383 to 0.529
    sky130_sram_2kbyte_1rw1r_32x512_8  dout1  -               -               0.383 to 0.529
    sky130_sram_1kbyte_1rw1r_32x256_8  addr0  0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_32x256_8  addr1  0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_32x256_8  din0   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_32x256_8  wmask0 0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_32x256_8  csb0   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_32x256_8  csb1   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_32x256_8  web0   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_32x256_8  dout0  -               -               0.339 to 0.484
    sky130_sram_1kbyte_1rw1r_32x256_8  dout1  -               -               0.339 to 0.484
    sky130_sram_1kbyte_1rw1r_8x1024_8  addr0  0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_8x1024_8  addr1  0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_8x1024_8  din0   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_8x1024_8  wmask0 0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_8x1024_8  csb0   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_8x1024_8  csb1   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_8x1024_8  web0   0.103           -0.056          -
    sky130_sram_1kbyte_1rw1r_8x1024_8  dout0  -               -               0.363 to 0.508
    sky130_sram_1kbyte_1rw1r_8x1024_8  dout1  -               -               0.363 to 0.508
    ================================== ====== =============== =============== ===============

Corners in one session
----------------------

Sessions of one corner each gave the same figures as the session with both,
in all 1,740 fields of the two tables::

    make sram-report SRAM_CORNERS=slow SRAM_TABLE=build/sram_pins/sram_pins_slow.txt
    make sram-report SRAM_CORNERS=fast SRAM_TABLE=build/sram_pins/sram_pins_fast.txt

The session with both corners warns that each SRAM Liberty "was read before"
(STA-1140) when the fast corner reads it. The one view then serves both
corners, as the flow intends. Sessions of one corner still matter for the
hand-off timing models (*Puffin-VLD clock tree, routing and hand-off*,
Outputs), but not for these checks.

Against sign-off
----------------

================================== =========== ===============
Worst setup path at ss, func       This run    Sign-off
================================== =========== ===============
to ``u_scan.u_mem_fifo.u_sram0``   +0.146      +0.266 or more
to ``u_scan.u_mem_fifo.u_sram1``   +0.223      +0.266
worst of the block                 +0.146      +0.266
================================== =========== ===============

Both paths start at ``u_scan.place_pos[0]``. OpenSTA (``sta``) on
``6_final.v`` with the same Liberty, the functional SDC and the slow SPEF
gives +0.1472 ns for the path to ``din0[2]`` of ``u_sram0``, against
+0.1455 ns here, and the same arrival at ``din0[21]`` of ``u_sram1`` within
2 ps. The 0.12 ns gap to sign-off therefore lies in the parasitics, the
flow's extraction with the kit's maximum rules against sign-off's own
extraction. The flow's SPEF is the more pessimistic.

Side measurements
-----------------

These were made once on the same layout and slow SPEF, in sessions of the
router with the setup of the script, and are not part of it.

* With ``set_timing_derate -late 1.10 -cell_check`` on the SRAM cells, the
  setup time of the worst path rose from 0.103 to 0.113 ns and its slack fell
  from +0.146 to +0.135 ns. The SDC's derate does not do this.
* Without ``read_spef``, the worst path's data path (clock pin to
  ``din0[2]``) was 10.41 ns against 12.26 ns with it. The report's fields put
  0.17 ns of it in wires, because a wire's load counts in the driving cell's
  delay. In all the wires cost about 1.85 ns, 15% of the path.
* For scale, the kit's ``dfxtp_1`` has a D setup time of 0.103 ns at
  tt_025C_1v80 and 0.260 ns at ss_100C_1v60 at the sharpest slews of its
  table, and a clock-to-output time of 0.265 and 0.523 ns.

Bad inputs
----------

The report stops with an error, and ``make`` exits 2, on these inputs. Each
was a copy of the build folder with one fault, read with::

    make sram-report SKY=build/sram_pins/bad SRAM_TABLE=build/sram_pins/bad/table.txt

* The Liberty view of ``sky130_sram_1kbyte_1rw1r_32x256_8`` without the setup
  group of ``din0``: ``Error: sram_pins.tcl, 184 no setup value for din0 in
  the Liberty view of sky130_sram_1kbyte_1rw1r_32x256_8``.
* The same view with a value written ``0.1O3``: the Liberty reader stops
  first with ``STA-0164 ... syntax error: a number is expected``.
* No fast SPEF, with ``SRAM_CORNERS=fast``: the input sums fail (``No such
  file or directory``) before the session starts.

The script also stops where a pin group of a macro is missing, an untied pin
has no timed path, an input pin is unconnected, or the cell and wire delays
of a path do not add up to its arrival. These were not forced on a bad input.

Not checked
-----------

* The SRAMs have no ss or ff view, so every limit above is a bound on a time
  that no view characterizes, not a measured margin.
* The shift mode and the typical corner were not read.
* Sign-off's own extraction was not read. Its figure comes from
  *Fourth sign-off: SIGNOFF PASS*.
* Hold is given without a cell and wire split.
