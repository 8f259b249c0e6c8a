Timing scan_en at sign-off
==========================

Sign-off times the block in two modes, func and shift, at three grades and
at ss, tt and ff. ``scan_en`` drives the SE pins of the 8,213 scan flops, the
test enables of the 102 clock gates (the four SRAM port gates among them)
and the enable of ``clk_spare_gate``, through a buffer tree of its own.
*Puffin-VLD integration notes*, "Port budgets", give it 16 ns outside
against ``clk`` and against ``pclk`` in test mode.

Cause
-----

Before 4e5c332 the functional mode held ``scan_en`` at 0 and the shift mode
held it at 1, both by case analysis. A constant pin starts no path, so the
16 ns input delays of the shift mode were set but timed nothing, and the
enable tree was not checked at any corner, for setup or hold. The shift
hand-off views had no arc on ``scan_en`` for the same reason. Only the
layout's own mode bounded the tree, by a ``set_max_delay`` of 24 ns, and
sign-off never reads that mode. Sign-off's report of the shift mode lists
the port as constant (the fifth field)::

    port  scan_en  input  0  1  0  buffer rebuffer5982/A

Mend
----

From 4e5c332 the shift mode holds ``test_mode`` at 1 and leaves ``scan_en``
free. The input delays that were already in the SDC (16 ns maximum and 0
minimum, against ``clk`` and against ``pclk``) then time every edge of
``scan_en``, the last shift edge before capture and the capture edge
included. The functional mode still holds both test pins at 0. No mode was
added, because the limits define clocks for func and shift only.

The layout's mode keeps its bound of 24 ns without clock latency. It is
looser than sign-off at the clock gates, whose clock pins sit ahead of the
mean arrival. The worst gate, ``u_scan.g_bank[0].u_bank.u_gate``, has
21.46 ns from the port at ss where the layout allows 24 ns, and its tree
takes 9.20 ns of that. With 12.25 ns of slack left the layout's mode
stays as it is, and its comment now says that ``scan_en`` changes in test mode
rather than in shift alone.

Runs
----

The layout is the routed build of ddbcfec, which carries the new prediction
direction and escape syntax in its RTL. Its final database, DEF, GDS,
netlists, SPEF, synthesized netlist and SRAM views were copied into a build
folder of this run and judged with the constraints of 2412488 (before) and
4e5c332 (after). The IHP reference netlist was synthesized there from the
RTL of 2412488 (19 s). Every run had 8 threads and ran alone.

======================================== ======================================== ====== ========== ========
Run                                      Checks                                   SDC    Result     Time
======================================== ======================================== ====== ========== ========
11.11 ns, routed                         slack                                    before PASS       3.8 min
11.11 ns, routed                         slack, sdc, constrained, exceptions,     after  PASS       9.8 min
                                         clocks
12.0 ns, routed                          slack, sdc, constrained, exceptions      after  PASS       11.0 min
13.33 ns, routed                         slack, sdc, constrained, exceptions      after  PASS       8.8 min
11.11 ns, early on the placed DEF        lock, sdc, constrained, exceptions, taps after  PASS       3.6 min
IHP reference, early on its netlist      lock, sdc, constrained, exceptions       after  PASS       0.9 min
======================================== ======================================== ====== ========== ========

The 11.11 ns run after the change was::

    signoff run signoff/puffin_vld_90.toml --only slack,sdc,constrained,exceptions,clocks \
        -j 8 --out build/signoff/slack90_new

The shift mode is 40 ns on both clocks at every grade, and its SDC does not
depend on the grade. The shift-mode path ends of the 12.0 and 13.33 ns runs
matched those of the 11.11 ns run one for one at ss and ff, slack for slack,
so the figures below hold at every grade.

Sign-off's ``sta.tsv`` gives the worst path of each end, but not the clock
that launched it. To split the ``scan_en`` paths by clock, sign-off's own
database and SPEF of each corner were timed in an OpenROAD session with
the same SDC and settings (propagated clocks, OCV, gated clock checks),
about 50 s a corner. Its worst figures are those of sign-off to the picosecond.

Results
-------

Worst ``scan_en`` slack in the shift mode, in ns:

================ ============ ============ =========================================================
Check, corner    Before       After        End
================ ============ ============ =========================================================
setup, ss        not timed    +11.870      ``spare_58_flop_0/SCE``
setup, ff        not timed    +19.586      ``u_scan.g_bank[0].u_bank.u_gate.u_cell/SCE``
hold, ss         not timed    +0.900       ``u_scan.g_bank[0].u_bank.value[21][3]$_DFFE_PP_/SCE``
hold, ff         not timed    +0.207       ``u_scan.g_bank[0].u_bank.value[21][3]$_DFFE_PP_/SCE``
================ ============ ============ =========================================================

By the clock of the input delay (launch) and of the register (capture),
setup at ss and hold at ff, in ns. Between the clocks the SDC's crossing
bound applies (40 ns without clock latency, no hold check).

====== ======= ======================= ============================================ ==============================================================
Launch Capture Ends                    Setup, ss                                    Hold, ff
====== ======= ======================= ============================================ ==============================================================
clk    clk     SE of 8,125 flops       +12.584 ``spare_58_flop_0``                  +0.207 ``u_scan.g_bank[0].u_bank.value[21][3]``
clk    clk     test enable of 95 gates +12.254 ``u_scan.g_bank[0].u_bank.u_gate``   +0.974 ``u_scan.u_mem_fifo.u_write_gate``
clk    clk     ``clk_spare_gate``      +15.529                                      +2.554
pclk   pclk    SE of 88 flops          +15.915 ``u_apb.height[6]``                  +0.706 ``u_apb.prdata[21]``
pclk   pclk    test enable of 7 gates  +17.680 ``u_apb.u_cg``                       +1.450 ``u_apb.clockgate$_1``
pclk   clk     SE of 8,125 flops       +11.870 ``spare_58_flop_0``                  none
pclk   clk     test enable of 95 gates +12.804 ``u_scan.g_bank[0].u_bank.u_gate``   none
pclk   clk     ``clk_spare_gate``      +18.021                                      none
clk    pclk    SE of 88 flops          +12.723 ``u_apb.height[6]``                  none
clk    pclk    test enable of 7 gates  +15.498 ``u_apb.clockgate$_2``               none
====== ======= ======================= ============================================ ==============================================================

``scan_en`` meets everywhere. The worst setup path runs through 18
buffers and inverters, 9.99 ns at ss from the port to the SE pin of
``spare_58_flop_0``, which the layout built against its 24 ns bound. The
worst hold is three cells from the port, at a flop of the first scan bank.
The worst clock gate for hold is the FIFO's write port gate. The lines of
sign-off's ``sta.tsv`` (shift, ss and ff)::

    slack  max  setup  0  11.870283  spare_58_flop_0/SCE  scan_en
    slack  min  hold   0  0.206590   u_scan.g_bank[0].u_bank.value[21][3]$_DFFE_PP_/SCE  scan_en
    slack  min  hold   0  0.974477   u_scan.u_mem_fifo.u_write_gate.u_cell/SCE  scan_en
    port   scan_en  input  0  0  0  buffer rebuffer5982/A

and of its ``setup.rpt`` in the ``clk`` group at ss::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_scan.g_bank[0].u_bank.u_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
    ...
                                         12.2539   slack (MET)

Other figures of the same runs:

======================================== ============ ============
Figure                                   Before       After
======================================== ============ ============
setup path ends, shift, each corner      21,370       38,002
hold path ends, shift, each corner       21,343       29,659
worst setup, shift, ss (``rst_n``)       +11.569 ns   +11.569 ns
worst hold, shift, ff                    +0.112 ns    +0.112 ns
worst setup, func, ss, 11.11 ns          +0.801 ns    +0.801 ns
``timed_endpoints``                      44,056       52,372
``excepted_endpoints``                   1,264        17,896
``exceptions``                           12           11
======================================== ============ ============

Nothing else moved. The path ends of both modes at ss and ff
were compared one by one: every end of the old shift mode kept its startpoint and slack,
the func mode is the same, and the only new ends are the 8,315 SE and test
enable pins and the enable of ``clk_spare_gate``, all from ``scan_en``. The
flop D and DE pins, the clock gate enables and the SRAM inputs were timed in
the shift mode before as well, since the timer keeps a flop's D check when
SCE is held at 1. The clock arrivals and the reference pins of both modes
are unchanged. The last three figures in the table are sign-off's own. Their
before column holds the figures recorded at release 5.0, and the 8,316 new
endpoints make up the whole difference in ``timed_endpoints``. These three lie more than 2%
from ``runs/signoff.csv``, so the record check will fail on them until a run
with ``--record`` renews the file.

Hand-off views
--------------

``make handoff`` writes each view from the mode's SDC, so the view scripts
needed no change. The shift views of the 11.11 ns grade were written in
the run's build folder with the constraints of both commits, and then every view with
the new ones (``make check-views`` with ``-o`` on the final database and the
SRAM views, so that nothing was rebuilt). ``scan_en`` now has
``setup_rising`` and ``hold_rising`` arcs against ``clk`` and ``pclk`` in both
shift views, and the func views have none, as before. The view check passed
on all 15 views in 473 s, with 1,773 values in each shift view (1,765
before, the eight new ones those of ``scan_en``)::

    view shift_90 ss_100C_1v60: 472 ports, 1773 values, worst setup +3.2 ps (scan_en rise), hold +2.5 ps (pwdata[22] fall), output late +6.9 ps (coef_data[69] fall), output early -6.2 ps (scan_out[4] rise) PASS
    view shift_90 ff_n40C_1v95: 472 ports, 1773 values, worst setup +4.1 ps (paddr[7] rise), hold -0.7 ps (scan_in[1] rise), output late +1.3 ps (coef_data[85] fall), output early -1.5 ps (coef_data[12] rise) PASS

The old shift view at ss, checked against the new hand-off SDC, fails as it
should::

    view shift_90 ss_100C_1v60: 472 ports, 1765 values, ..., 8 problems, first: scan_en has no setup arc on clk at rise FAIL

Not checked
-----------

* No whole sign-off was run. Of the timing group slack, sdc,
  constrained and exceptions ran at every grade and clocks at 11.11 ns,
  with the early runs above. Electrical, corners and parasitics were not run
  again, nor any check outside timing.
* The layout is the build of ddbcfec, not the release 5.0 layout. The new
  layout or ECO that carries the RTL changes must be signed off again at
  every grade.
* ``scan_en`` at tt was timed by the runs but not read.
* A ``scan_en`` edge counted from one clock has no hold check at the
  registers of the other, by the crossing exceptions. Each register's hold
  is checked against its own clock only.
* Capture at a functional clock was not timed, and no test patterns were
  made.
* Only the view check compares the new arcs, at one point of each table as
  for every other port.
