Hand-off views
==============

The SoC takes the routed sky130 block as a set of files that ``make handoff``
writes into ``build/puffin_vld/handoff/``, each file a target of its own and
each named after the block. The timing views are written in the two modes of
sign-off, func and shift, rather than in the layout's own mode, where
``scan_en`` and ``test_mode`` are free. The func views hold both test pins low
by case analysis. From 4e5c332 the shift views hold ``test_mode`` high and
leave ``scan_en`` free, so they give it setup and hold arcs against ``clk``
and ``pclk`` (*Timing scan_en at sign-off*). The views below were written
before that, with ``scan_en`` held high, and have no arc on it.

We built them on a copy of the routed database of the fourth sign-off (RTL
d7ec242, flow ee8e4ae) in a build folder of our own, with the view scripts of
e59d924, the check of e120d87, the constraints of d086dab and 4 threads::

    make SKY=build/handoff_dev PNR_THREADS=4 -o build/handoff_dev/6_final.odb \
        -o build/puffin_vld_ihp/1_synth.v handoff check-views

The two ``-o`` options keep make from rebuilding the layout stages and the
IHP synthesis behind the copies. ``make handoff`` was not run in
``build/puffin_vld`` on that layout, and sign-off was not run. The files,
sizes and SDC figures below are from that build. The views of the layout of
37dc932 were checked in place (*View check on the layout of 37dc932*).

Files
-----

Times are those of each target alone, in a second run from an empty hand-off
folder.

===================================== ====================== ======== ======
File                                  Target                 Size     Time
===================================== ====================== ======== ======
``puffin_vld.gds``                    ``handoff-gds``        143.2 MB 0.1 s
``puffin_vld.lef``                    ``handoff-lef``        0.20 MB  1.4 s
``puffin_vld.v``                      ``handoff-netlist``    11.1 MB  0.0 s
``puffin_vld_pg.v``                   ``handoff-pg-netlist`` 15.5 MB  0.4 s
``puffin_vld_ss_100C_1v60.spef``      ``handoff-spef``       100.3 MB 0.2 s
``puffin_vld_tt_025C_1v80.spef``      (three files)          97.4 MB
``puffin_vld_ff_n40C_1v95.spef``                             93.5 MB
``puffin_vld_func.sdc``               ``handoff-sdc``        0.20 MB  5.5 s
``puffin_vld_shift.sdc``              (two files)            0.20 MB
``puffin_vld_func_ss_100C_1v60.lib``  ``handoff-lib``        1.08 MB  13.6 s
``puffin_vld_func_tt_025C_1v80.lib``  (five files)           1.19 MB
``puffin_vld_func_ff_n40C_1v95.lib``                         1.19 MB
``puffin_vld_shift_ss_100C_1v60.lib``                        1.08 MB
``puffin_vld_shift_ff_n40C_1v95.lib``                        1.19 MB
``puffin_vld_ihp.v``                  ``handoff-ihp``        9.2 MB   0.0 s
===================================== ====================== ======== ======

The GDS, the netlist, the SPEF files and the IHP netlist are copies of what
the GDS merge, the final stage and ``synth-ihp`` write, and the time that
they take is spent in those targets. Every target depends on
``6_final.odb`` (the IHP netlist on its synthesis) and on the script that
writes it, and a second ``make handoff`` did nothing.

* The netlist with supplies comes from ``write_verilog -include_pwr_gnd`` with
  the fill cells removed. It has the same 98,580 instances as the plain one,
  with ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` on ``VDD`` and ``VSS``, and the
  nine SRAMs with ``vccd1`` and ``vssd1`` on them.
* Each SDC is written by ``write_sdc`` in a session that has read the three
  corners' SPEF and then the mode's constraints, so ``at_mean_arrival`` picks
  its register on the extracted trees of all three corners. Every port budget
  becomes a number with a reference pin, ``u_pred.col_reg[5][67]$_DFFE_PP_/CLK``
  for ``clk`` and ``u_apb.prdata[26]$_DFFE_PN0P_/CLK`` for ``pclk``. The
  driving cells lose their ``-library``, which named the slow library, so that
  a session at any one corner reads them. The writer stops if the file sources
  anything, names ``at_mean_arrival`` or holds an absolute path.
* Each Liberty view is written in a session with one corner and its SPEF, from
  a copy of the mode's hand-off SDC without ``set_driving_cell``. The library
  is named ``puffin_vld_<mode>_<corner>``.

We read each hand-off SDC in OpenSTA on the hand-off netlist and SPEF, and
the mode's constraints on the same, to see that the resolved file times as
the constraints do.

============= ================== ==================
Mode, corner  Hand-off SDC       ``constraints/``
============= ================== ==================
func, ss      +0.137 / +0.484 ns +0.137 / +0.484 ns
func, ff      +4.548 / +0.136 ns +4.547 / +0.136 ns
shift, ss     +11.552 / +0.534   +11.555 / +0.536
shift, ff     +17.968 / +0.136   +17.968 / +0.136
============= ================== ==================

The figures are worst setup / hold slack. The reference pin of the
constraints is picked at the one corner loaded, that of the hand-off SDC at
all three, which accounts for the 3 ps. The func setup slack is below the
fourth sign-off's +0.266 ns because d086dab derates the SRAM setup checks,
and the worst path now ends on ``u_scan.u_mem_fifo.u_sram0/din0[2]``.

View check
----------

``make check-views`` runs ``scripts/check_views.tcl`` in OpenSTA, a timer
other than the one that writes the views. For each view it opens a session
with the view's corner, the hand-off netlist, that corner's SPEF and the
mode's hand-off SDC, and times every port at 0 against each clock in turn,
with ideal edges and without clock uncertainty, as the views count. It then
reads the view with a reader of its own and with OpenSTA's, and compares the
setup and hold of every input, at rising and falling data, and the late and
early clock-to-output of every output at the SDC's load. A missing view,
port or arc, an arc that the block does not time, a table or statement it
can't read, or a difference over 20 ps fails the view. Two timers and the
view's tables differed by up to 13 ps on the fourth sign-off layout, and
20 ps stays under half of the SDC's 50 ps of hold uncertainty.

On the fourth sign-off layout, in the folder above, the whole check took
102 s for the five views on 4 threads and passed, with a largest difference
of 13.3 ps. Its figures are beside those of the layout of 37dc932 below. The
largest hold difference was on ``pwrite`` into ``u_apb.width[0]``, whose
clock passes two clock gates on ``pclk``, and the view asked 13 ps more hold
there than the block needs, which is on the safe side. The 26 input bits that
the interface lets the block ignore have no arc in any view, and the block
times no path from them either.

The check first failed on the good views in two ways. OpenSTA reads a slack
of exactly 0 at a port that has a delay but no path, so the unread bits and
the test pins looked timed. Such a slack is now taken from the worst path, if
any. In shift, the SDC joins the bounds of both resets into one
``set_max_delay -from [list ...]``, which the check did not drop at first, and
``rst_n`` then read 4.1 ns apart at ss.

View check on the layout of 37dc932
-----------------------------------

The views that ``make handoff`` wrote into ``build/puffin_vld/handoff/`` for
the layout of 37dc932 (RTL d7ec242) were checked on 4 threads with::

    make check-views HANDOFF_LOGS=build/views_check/logs \
        -o build/puffin_vld/1_synth.sum -o build/puffin_vld/2_1_floorplan.sum ... -o build/puffin_vld/6_final.sum

with one ``-o`` for each of the 17 stage sums. Every sum, computed again
outside make, matched the one beside its database, so no stage was out of date,
and ``make -n`` with the options listed the check alone. The options keep
make from writing the sums again beside the databases, and
``HANDOFF_LOGS`` puts the check's logs in ``build/views_check/``. The views
are those of the final stage: the netlist, the GDS and the slow SPEF are
byte for byte the files beside ``6_final.odb``. The check took 92 s and
failed on the two ss views::

    view func ss_100C_1v60: 472 ports, 1762 values, worst setup +3.0 ps (coef_ready fall), hold +30.0 ps (pwrite rise), output late +4.7 ps (res_data[21] fall), output early -5.6 ps (scan_out[4] rise), 1 problems, first: pwrite hold on pclk at rise: view 0.1630, block 0.1331 FAIL
    view func tt_025C_1v80: 472 ports, 1762 values, worst setup +1.7 ps (coef_ready rise), hold +14.2 ps (pwrite rise), output late +3.4 ps (scan_out[1] fall), output early -1.9 ps (scan_out[2] rise) PASS
    view func ff_n40C_1v95: 472 ports, 1762 values, worst setup +1.3 ps (paddr[0] rise), hold +6.2 ps (pwrite rise), output late +4.0 ps (scan_out[1] fall), output early -0.9 ps (scan_out[2] rise) PASS
    view shift ss_100C_1v60: 472 ports, 1764 values, worst setup +3.0 ps (coef_ready fall), hold +30.0 ps (pwrite rise), output late +4.7 ps (res_data[21] fall), output early -5.6 ps (scan_out[4] rise), 1 problems, first: pwrite hold on pclk at rise: view 0.1630, block 0.1331 FAIL
    view shift ff_n40C_1v95: 472 ports, 1764 values, worst setup +1.3 ps (paddr[2] rise), hold +6.2 ps (pwrite rise), output late +4.0 ps (scan_out[1] fall), output early -0.9 ps (scan_out[2] rise) PASS
    check_views: 5 views in 92 s
    FAIL: 2 views

The worst difference of each kind, view minus block, in ps, on the layout of
37dc932 and, in parentheses, on the fourth sign-off layout:

================ ============ ============= ============ ============ ============
View             Setup        Hold          Output late  Output early Result
================ ============ ============= ============ ============ ============
func, ss         +3.0 (+2.7)  +30.0 (+13.3) +4.7 (+5.5)  -5.6 (-4.5)  FAIL (PASS)
func, tt         +1.7 (+1.4)  +14.2 (+10.1) +3.4 (+4.0)  -1.9 (-1.6)  PASS (PASS)
func, ff         +1.3 (+1.0)  +6.2 (+3.0)   +4.0 (+2.4)  -0.9 (-1.0)  PASS (PASS)
shift, ss        +3.0 (+2.6)  +30.0 (+13.3) +4.7 (+5.5)  -5.6 (-4.5)  FAIL (PASS)
shift, ff        +1.3 (+1.0)  +6.2 (+3.0)   +4.0 (+2.4)  -0.9 (-1.0)  PASS (PASS)
================ ============ ============= ============ ============ ============

The port and value counts are those of the fourth sign-off layout, and only
the hold of ``pwrite`` differs by more than 6 ps in any view. The one
failure is that hold at a rising edge at ss, where the view asks 0.163 ns
and the block needs 0.133 ns. In OpenSTA the block's path runs from
``pwrite`` through its port buffer, ``u_apb._148_`` and ``u_apb._208_``
into ``u_apb.dc_set``, whose ``pclk`` arrives 1.27 ns after the edge at ss.
A view that asks more hold than the block needs is on the safe side, but the
difference is over the check's 20 ps, so these views did not pass it.

The cause is the timer. The views are written by the router, and the check
times the block in OpenSTA. The router's own report of the same path on the
same SPEF and SDC copy gives 0.1630 ns, the view's value, and the two
reports differ in one stage only:

================================== ========== ==========
Stage of the ``pwrite`` hold path  Router     OpenSTA
================================== ========== ==========
``input22626`` (clkbuf_2)          0.2220     0.2220
``u_apb._148_`` (a21o_4)           0.4044     0.4044
``u_apb._208_`` (a22o_1)           0.2764     0.3051
``pclk`` at ``u_apb.dc_set``       1.2704     1.2702
hold requirement                   0.1630     0.1331
================================== ========== ==========

So the view is right for the timer that wrote it, and 30 ps pessimistic for
the one that sign-off uses. A view that asks less than the block needs would
hide a miss at the SoC, and one that asks more costs margin only. From
834e947 the check holds optimism to 20 ps as before and pessimism to 50 ps.
With that, the same views pass and the damaged views below fail as before
(the scaled table reads 62 ps pessimistic). The tolerance is stated in
*Puffin-VLD integration notes*.

On damaged views
----------------

The run below is that of e120d87. The check of 834e947, with the tolerance
split, gave the same four failures and the same lines on these views.

In a copy of the hand-off folder we scaled one late ``cell_rise`` table of
``coef_data[5]`` in the func ss view by 1.01, took the hold arc of
``bs_valid`` out of the func tt view, cut the func ff view in half and
removed the shift ff view. The check exited 1::

    $ BUILD=build/handoff_dev TOP=puffin_vld HANDOFF=build/handoff_dev/handoff_bad \
        CHECK_LOGS=build/handoff_dev/handoff_bad_logs sta -no_init -no_splash -exit scripts/check_views.tcl
    view func ss_100C_1v60: 472 ports, 1762 values, worst setup +2.7 ps (coef_ready fall), hold +13.3 ps (pwrite fall), output late +62.2 ps (coef_data[5] rise), output early -4.5 ps (scan_out[1] rise), 1 problems, first: coef_data[5] late on clk at rise: view 6.1134, block 6.0511 FAIL
    view func tt_025C_1v80: 472 ports, 1760 values, worst setup +1.4 ps (coef_ready rise), hold +10.1 ps (pwrite fall), output late +4.0 ps (bs_ready fall), output early -1.6 ps (pready rise), 2 problems, first: bs_valid has no hold arc on clk at rise FAIL
    view func ff_n40C_1v95: view not read: unclosed arguments of values FAIL
    view shift ss_100C_1v60: 472 ports, 1764 values, worst setup +2.6 ps (coef_ready fall), hold +13.3 ps (pwrite fall), output late +5.5 ps (cmd_ready fall), output early -4.5 ps (scan_out[1] rise) PASS
    view shift ff_n40C_1v95: view not read: couldn't open "build/handoff_dev/handoff_bad/puffin_vld_shift_ff_n40C_1v95.lib": no such file or directory FAIL
    check_views: 5 views in 65 s
    FAIL: 4 views

The SDC writer's test for sources, ``at_mean_arrival`` and absolute paths was
run alone in ``tclsh`` on copies of the func SDC with each added, and found
each one. It was not seen to stop the writer itself, since ``write_sdc`` gives
it nothing to find.

Weaknesses
----------

* The views carry the block's derates in their setup and hold arcs but not in
  their clock-to-output arcs. Without a load, ``bs_ready`` at ss reads 6.11 ns
  in the view, against 6.41 ns late and 5.80 ns early in the block with the
  SDC's 5%. The
  SoC must derate the view's delay arcs as those of any cell, and the check
  compares them after that scaling.
* The SDC bounds ``rst_n`` and ``presetn`` by one period without clock
  latency. A Liberty arc can't hold that, so the views give them setup arcs
  against the clock pin, with the latency counted (-4.16 ns for ``rst_n`` at
  ss in func), and the check times them the same way.
* In func the views keep setup and hold on ``scan_in``, since neither timer
  turns off the scan flops' scan-data checks when ``scan_en`` is held low.
* The check compares each arc at one point, with ideal edges and the SDC's
  load. The slopes of the tables and the arcs of the clock pins (pulse width,
  period, clock tree path) are not compared.
* Each session finds drivers without parasitics, 416 on the fourth sign-off
  layout and 426 on that of 37dc932. On the fourth all of them were tie
  cells or outputs that drive nothing (unused SRAM read ports, adder
  carries), and the 426 were not looked at one by one. The check prints the
  count and does not judge it.
* On the layout of 37dc932 the check fails the two ss views on the hold of
  ``pwrite`` (30 ps against 20 ps), on the safe side. The views are not
  accepted by the check until that is resolved.
* The SRAMs have typical Liberty only, so every view leans on it with the
  SDC's 10% derate.
* ``flow/timing_model.tcl``, which wrote the views in the layout's own mode,
  is no longer called by make.
