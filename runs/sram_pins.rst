SRAM pin timing on the routed layout
====================================

The nine SRAMs are timed from the kit's typical Liberty view at every corner.
This run measures how much of the block's slack at their pins rests on that
view. It read the layout of 37dc932 in ``build/puffin_vld/`` (RTL d7ec242)
with ``scripts/sram_pins.tcl`` of 92ac109. That layout has the clock root
buffer and leaf clusters of afca0f6, the hold-buffer trim of e033f68 and the
SRAM setup derate of d086dab. The command, on 4 threads, took 4 s::

    make sram-report

It wrote ``build/sram_pins/sram_pins.txt`` and the sums of its inputs:

================================= ==============
Input                             SHA-256, start
================================= ==============
``6_final.odb``                   ac69f8dde48b
``6_final_slow.spef``             56fbc267b1b3
``6_final_fast.spef``             7404432d90f9
================================= ==============

Setup is timed at ss on the slow SPEF and hold at ff on the fast SPEF, in
the functional mode. A limit is the largest SRAM setup, hold or
clock-to-output time at that corner that keeps the slack at zero, the time
now used plus the slack. "t_su now", "t_h now" and "t_co now" are the times
that the checks and arcs use. Since d086dab the SDC derates the SRAM setup
checks by 10% late (``-cell_check``), so "t_su now" is 0.113 ns, 1.10 times
the typical 0.103 ns, and every setup limit includes the derate. The hold
checks are not derated and use the typical -0.056 ns. The clock-to-output is
derated by ``-cell_delay`` as before. Every figure here rests on the
typical-only model and is an estimate. The table as written::

    Layout build/puffin_vld/6_final.odb, func mode, setup at slow, hold at fast, corners in session: slow fast
    Limits (max) are the largest SRAM setup (ss), hold (ff) or clock-to-output (ss) time at zero slack.

    ================================= ========================== ====== ======== ======== ========================== ====== ======== ======== ========================== ======== ========
    Macro kind                        Worst setup                Group  Setup    t_su max Worst hold                 Group  Hold     t_h max  Worst read                 Setup    t_co max
    ================================= ========================== ====== ======== ======== ========================== ====== ======== ======== ========================== ======== ========
    sky130_sram_2kbyte_1rw1r_32x512_8 u_pred.u_mem_top.u_sram0   csb0   +3.142   3.255    u_pred.u_mem_top.u_sram2   din0   +0.234   0.178    u_pred.u_mem_top.u_sram0   +4.498   4.965
    sky130_sram_1kbyte_1rw1r_32x256_8 u_scan.u_mem_fifo.u_sram2  din0   +0.593   0.706    u_scan.u_mem_fifo.u_sram2  addr1  +0.301   0.245    u_scan.u_mem_fifo.u_sram1  +1.781   2.167
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_bpl.u_mem.u_sram0        addr0  +3.878   3.991    u_bpl.u_mem.u_sram2        addr0  +0.461   0.405    u_bpl.u_mem.u_sram0        +3.101   3.523
    ================================= ========================== ====== ======== ======== ========================== ====== ======== ======== ========================== ======== ========
    Worst setup into an SRAM: +0.593 ns from u_scan.place_pos[0]$_DFFE_PN0P_/Q to u_scan.u_mem_fifo.u_sram2/din0[7]

    ========================== ====== ========= ========= ======== ======== ======== ====== ====== ========= ======== ========
    Macro                      Group  Pins      Setup ss  t_su now t_su max Path ns  Cell%  Wire%  Hold ff   t_h now  t_h max
    ========================== ====== ========= ========= ======== ======== ======== ====== ====== ========= ======== ========
    u_pred.u_mem_top.u_sram0   addr0  9         +6.317    0.113    6.430    6.186    98.2   1.8    +0.621    -0.056   0.565
    u_pred.u_mem_top.u_sram0   addr1  tied 9    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram0   din0   32        +10.411   0.113    10.524   2.082    93.8   6.2    +0.389    -0.056   0.333
    u_pred.u_mem_top.u_sram0   wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram0   csb0   1         +3.142    0.113    3.255    9.373    97.4   2.6    +0.708    -0.056   0.652
    u_pred.u_mem_top.u_sram0   csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram0   web0   1         +10.594   0.113    10.707   1.910    98.9   1.1    +0.504    -0.056   0.448
    u_pred.u_mem_top.u_sram1   addr0  9         +6.325    0.113    6.438    6.188    98.1   1.9    +0.575    -0.056   0.519
    u_pred.u_mem_top.u_sram1   addr1  tied 9    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram1   din0   32        +10.776   0.113    10.889   1.697    98.1   1.9    +0.268    -0.056   0.212
    u_pred.u_mem_top.u_sram1   wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram1   csb0   1         +3.154    0.113    3.267    9.371    97.4   2.6    +0.699    -0.056   0.643
    u_pred.u_mem_top.u_sram1   csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram1   web0   1         +10.610   0.113    10.723   1.903    99.3   0.7    +0.493    -0.056   0.437
    u_pred.u_mem_top.u_sram2   addr0  9         +8.061    0.113    8.174    4.609    96.8   3.2    +0.467    -0.056   0.411
    u_pred.u_mem_top.u_sram2   addr1  tied 9    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram2   din0   32        +11.091   0.113    11.204   1.402    99.5   0.5    +0.234    -0.056   0.178
    u_pred.u_mem_top.u_sram2   wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram2   csb0   1         +3.386    0.113    3.499    9.295    97.4   2.6    +0.753    -0.056   0.697
    u_pred.u_mem_top.u_sram2   csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_pred.u_mem_top.u_sram2   web0   1         +11.355   0.113    11.468   1.315    99.4   0.6    +0.357    -0.056   0.301
    u_scan.u_mem_fifo.u_sram0  addr0  8         +1.753    0.113    1.866    10.748   99.3   0.7    +0.491    -0.056   0.435
    u_scan.u_mem_fifo.u_sram0  addr1  8         +10.179   0.113    10.292   2.311    99.6   0.4    +0.464    -0.056   0.408
    u_scan.u_mem_fifo.u_sram0  din0   32        +0.610    0.113    0.723    11.891   99.2   0.8    +0.410    -0.056   0.354
    u_scan.u_mem_fifo.u_sram0  wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram0  csb0   1         +2.863    0.113    2.976    9.638    99.0   1.0    +0.687    -0.056   0.631
    u_scan.u_mem_fifo.u_sram0  csb1   1         +4.933    0.113    5.046    7.630    99.4   0.6    +0.646    -0.056   0.590
    u_scan.u_mem_fifo.u_sram0  web0   tied 1    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram1  addr0  8         +2.473    0.113    2.586    10.069   99.2   0.8    +0.489    -0.056   0.433
    u_scan.u_mem_fifo.u_sram1  addr1  8         +10.399   0.113    10.512   2.311    99.7   0.3    +0.312    -0.056   0.256
    u_scan.u_mem_fifo.u_sram1  din0   32        +0.731    0.113    0.844    11.810   98.8   1.2    +0.426    -0.056   0.370
    u_scan.u_mem_fifo.u_sram1  wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram1  csb0   1         +2.662    0.113    2.775    9.879    99.0   1.0    +0.757    -0.056   0.701
    u_scan.u_mem_fifo.u_sram1  csb1   1         +4.271    0.113    4.384    8.370    99.3   0.7    +0.815    -0.056   0.759
    u_scan.u_mem_fifo.u_sram1  web0   tied 1    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram2  addr0  8         +2.464    0.113    2.577    10.074   99.2   0.8    +0.453    -0.056   0.397
    u_scan.u_mem_fifo.u_sram2  addr1  8         +10.940   0.113    11.053   1.831    99.0   1.0    +0.301    -0.056   0.245
    u_scan.u_mem_fifo.u_sram2  din0   32        +0.593    0.113    0.706    11.945   99.1   0.9    +0.440    -0.056   0.384
    u_scan.u_mem_fifo.u_sram2  wmask0 tied 4    -         -        -        -        -      -      -         -        -
    u_scan.u_mem_fifo.u_sram2  csb0   1         +2.653    0.113    2.766    9.885    99.1   0.9    +0.738    -0.056   0.682
    u_scan.u_mem_fifo.u_sram2  csb1   1         +4.309    0.113    4.422    8.371    99.3   0.7    +0.798    -0.056   0.742
    u_scan.u_mem_fifo.u_sram2  web0   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        addr0  10        +3.878    0.113    3.991    8.918    99.6   0.4    +0.491    -0.056   0.435
    u_bpl.u_mem.u_sram0        addr1  tied 10   -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        din0   8         +5.875    0.113    5.988    6.925    99.4   0.6    +0.638    -0.056   0.582
    u_bpl.u_mem.u_sram0        wmask0 tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        csb0   1         +7.226    0.113    7.339    5.471    99.5   0.5    +0.734    -0.056   0.678
    u_bpl.u_mem.u_sram0        csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram0        web0   1         +6.936    0.113    7.049    5.860    98.9   1.1    +1.021    -0.056   0.965
    u_bpl.u_mem.u_sram1        addr0  10        +3.883    0.113    3.996    8.913    99.7   0.3    +0.479    -0.056   0.423
    u_bpl.u_mem.u_sram1        addr1  tied 10   -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram1        din0   8         +5.896    0.113    6.009    6.904    99.7   0.3    +0.621    -0.056   0.565
    u_bpl.u_mem.u_sram1        wmask0 tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram1        csb0   1         +7.230    0.113    7.343    5.467    99.6   0.4    +0.732    -0.056   0.676
    u_bpl.u_mem.u_sram1        csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram1        web0   1         +7.420    0.113    7.533    5.376    99.3   0.7    +0.770    -0.056   0.714
    u_bpl.u_mem.u_sram2        addr0  10        +4.444    0.113    4.557    8.304    99.7   0.3    +0.461    -0.056   0.405
    u_bpl.u_mem.u_sram2        addr1  tied 10   -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram2        din0   8         +6.264    0.113    6.377    6.484    99.7   0.3    +0.499    -0.056   0.443
    u_bpl.u_mem.u_sram2        wmask0 tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram2        csb0   1         +7.802    0.113    7.915    4.847    99.6   0.4    +0.577    -0.056   0.521
    u_bpl.u_mem.u_sram2        csb1   tied 1    -         -        -        -        -      -      -         -        -
    u_bpl.u_mem.u_sram2        web0   1         +7.892    0.113    8.005    4.856    99.7   0.3    +0.507    -0.056   0.451
    ========================== ====== ========= ========= ======== ======== ======== ====== ====== ========= ======== ========

    ========================== ====== ========= ========= ========= ======== ====== ====== ========= ============================================
    Macro                      Port   Setup ss  t_co now  t_co max  Path ns  Cell%  Wire%  Hold ff   Worst setup endpoint
    ========================== ====== ========= ========= ========= ======== ====== ====== ========= ============================================
    u_pred.u_mem_top.u_sram0   dout0  +4.498    0.468     4.965     1.187    86.5   13.5   +7.059    u_pred.capture[23]$_DFF_P_/D
    u_pred.u_mem_top.u_sram1   dout0  +4.766    0.443     5.210     0.978    99.0   1.0    +6.927    u_pred.capture[55]$_DFF_P_/D
    u_pred.u_mem_top.u_sram2   dout0  +4.972    0.436     5.408     0.680    99.8   0.2    +6.901    u_pred.capture[69]$_DFF_P_/D
    u_scan.u_mem_fifo.u_sram0  dout1  +1.873    0.427     2.300     3.475    99.0   1.0    +7.116    u_scan.out_data[5]$_DFFE_PP_/D
    u_scan.u_mem_fifo.u_sram1  dout1  +1.781    0.385     2.167     3.522    99.7   0.3    +7.086    u_scan.out_data[9]$_DFFE_PP_/D
    u_scan.u_mem_fifo.u_sram2  dout1  +1.901    0.398     2.299     3.373    99.4   0.6    +7.128    u_scan.out_data[9]$_DFFE_PP_/D
    u_bpl.u_mem.u_sram0        dout0  +3.101    0.422     3.523     2.158    99.1   0.9    +7.396    u_bpl.read_byte[1]$_DFFE_PP_/D
    u_bpl.u_mem.u_sram1        dout0  +3.461    0.437     3.899     1.785    99.6   0.4    +7.315    u_bpl.read_byte[2]$_DFFE_PP_/D
    u_bpl.u_mem.u_sram2        dout0  +3.226    0.406     3.632     2.078    99.4   0.6    +7.308    u_bpl.read_byte[7]$_DFFE_PP_/D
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

Against the fourth sign-off layout
----------------------------------

The same report on the fourth sign-off layout (RTL d7ec242, flow ee8e4ae,
read at 92ac109 with no derate on the setup checks) gave the figures on the
left. Its whole table is in this record as committed at 52e657a. Slacks and
limits in ns:

=========================== ============================= =============================
Worst of                    Fourth sign-off layout        Layout of 37dc932
=========================== ============================= =============================
setup, top predictors       ``u_sram0/csb0`` +3.437,      ``u_sram0/csb0`` +3.142,
                            limit 3.540                   limit 3.255
setup, FIFO                 ``u_sram0/din0`` +0.146,      ``u_sram2/din0`` +0.593,
                            limit 0.249                   limit 0.706
setup, FIFO addresses       ``u_sram0/addr0`` +0.946,     ``u_sram0/addr0`` +1.753,
                            limit 1.049                   limit 1.866
setup, flag planes          ``u_sram0/addr0`` +3.878,     ``u_sram0/addr0`` +3.878,
                            limit 3.981                   limit 3.991
hold, top predictors        ``u_sram2/din0`` +0.183,      ``u_sram2/din0`` +0.234,
                            limit 0.127                   limit 0.178
hold, FIFO                  ``u_sram1/addr1`` +0.202,     ``u_sram2/addr1`` +0.301,
                            limit 0.146                   limit 0.245
hold, flag planes           ``u_sram2/addr0`` +0.378,     ``u_sram2/addr0`` +0.461,
                            limit 0.322                   limit 0.405
read, top predictors        ``u_sram0/dout0`` +4.244,     ``u_sram0/dout0`` +4.498,
                            limit 4.688                   limit 4.965
read, FIFO                  ``u_sram1/dout1`` +1.689,     ``u_sram1/dout1`` +1.781,
                            limit 2.084                   limit 2.167
read, flag planes           ``u_sram0/dout0`` +3.161,     ``u_sram0/dout0`` +3.101,
                            limit 3.582                   limit 3.523
=========================== ============================= =============================

The FIFO write data gained 0.45 ns and is no longer the worst path of the
block. The derate itself takes 10 ps (see below), so the gain comes from
the new synthesis, placement and clock tree. The top predictors' chip
selects lost 0.30 ns but keep more than 3 ns. The worst hold rows rose by
0.05 to 0.10 ns, although the ECO now takes out idle hold buffers down to
0.08 ns of hold slack.

The worst read path of the top predictors now puts 13.5% of its 1.19 ns in
wires (0.9% before), the only path of the report above 10%. It has 4.5 ns of
slack.

Corners in one session
----------------------

Sessions of one corner each gave the same figures as the session with both,
in every one of the 870 fields of the pin and read tables::

    make sram-report SRAM_CORNERS=slow SRAM_TABLE=build/sram_pins/sram_pins_slow.txt
    make sram-report SRAM_CORNERS=fast SRAM_TABLE=build/sram_pins/sram_pins_fast.txt

The session with both corners warns that each SRAM Liberty "was read before"
(STA-1140) when the fast corner reads it. The one view then serves both
corners, as the flow intends. Sessions of one corner still matter for the
hand-off Liberty views (*Hand-off views*), but not for these checks. The
fourth sign-off layout gave the same result.

Against sign-off
----------------

Sign-off's slack check on this layout (``--only`` with slack, electrical,
clocks, routing, antenna, structure, equivalence and placement, all PASS)
reads:

================================== =========== ===========
Worst setup path at ss, func       This run    Sign-off
================================== =========== ===========
to ``u_scan.u_mem_fifo.u_sram2``   +0.593      +0.754
to any SRAM pin                    +0.593      +0.754
worst of the block                 +0.410      +0.581
================================== =========== ===========

================================== =========== ===========
Worst hold path at ff, func        This run    Sign-off
================================== =========== ===========
to any SRAM pin                    +0.234      +0.229
worst of the block                 +0.100      +0.087
================================== =========== ===========

The SRAM figures are sign-off's per-endpoint slacks at ``din0[7]`` of
``u_sram2`` and ``din0[8]`` of the top predictors' ``u_sram2``. The block's
worst setup path starts at ``u_pred.g_lane[0].u_lane.value_q[2]`` and ends
at ``u_pred.v_result[4][17]`` in both. The flow's figures for the block are
those of its final summary (``6_final_summary.txt``).

OpenSTA (``sta``) on ``6_final.v`` with the same Liberty, the functional SDC
and the slow SPEF gives +0.5934 ns for the path from ``u_scan.place_pos[0]``
to ``din0[7]`` of ``u_sram2``, the same as the report. The 0.161 ns gap to
sign-off therefore lies in the parasitics, the flow's extraction with the
kit's maximum rules against sign-off's own extraction. The flow's SPEF is
the more pessimistic for setup, as on the fourth sign-off layout (0.12 ns or
more). For hold into the SRAMs the two agree within 5 ps.

Side measurements
-----------------

These were made once on the same layout and slow SPEF, in sessions of the
router with the setup of the script, and are not part of it.

* With the setup derate taken off again (``set_timing_derate -late 1.0
  -cell_check`` on the SRAM cells), the setup time of the worst path fell
  from 0.113 to 0.103 ns and its slack rose from +0.593 to +0.604 ns.
* Without ``read_spef``, the worst path's data path (clock pin of
  ``u_scan.place_pos[0]`` to ``din0[7]``) was 10.28 ns against 11.95 ns with
  it, so the wires cost about 1.67 ns, 14% of the path. The report's fields
  put 0.9% of it in wires, because a wire's load counts in the driving
  cell's delay. On the fourth sign-off layout the same measure gave 1.85 ns
  (15%).
* ``din0[7]`` sees 0.158 ns of slew at ss, against 0.48 ns at ``din0[2]``
  of ``u_sram0`` on the fourth sign-off layout.
* For scale, the kit's ``dfxtp_1`` has a D setup time of 0.103 ns at
  tt_025C_1v80 and 0.260 ns at ss_100C_1v60 at the sharpest slews of its
  table, and a clock-to-output time of 0.265 and 0.523 ns.

Bad inputs
----------

The report stops with an error, and ``make`` exits 2, on these inputs. Each
was a copy of the build folder with one fault, read on the fourth sign-off
layout with the same script (not repeated here)::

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
* The hold checks into the SRAMs carry no derate, only the clock-to-output
  arcs and the setup checks do.
* The shift mode and the typical corner were not read.
* Sign-off's figures come from its slack check on this layout. The whole
  sign-off of this layout had not finished when this was written, and its
  figures are not in this record.
* Hold is given without a cell and wire split.
