Placed cells by unit and cause against the release 2.0 base
============================================================

Release 3.0 signs off at 12.0 ns and 13.33 ns on one layout, with a goal of
54,000 placed cells, spares included. We table what the faster grade costs
against the release 2.0 base built again with the repair margins of release
1.3, by unit and by cause. ``make cell-table`` reads every stage database of
a layout folder (``CELL_TABLE_FROM``, by default ``build/puffin_vld``) and of
the reference up to ``CELL_TABLE_STAGE`` (by default ``6_final``), dumps each
with ``scripts/cell_table.tcl`` into ``build/cells/table/`` and writes the
tables with ``scripts/cell_table.py``. It never builds a database. The
release 3.0 tables below are against the 2.0 base, which ``make
cell-reference-2.0`` builds (``make cell-reference`` at the time). For
release 4.0 the reference is release 3.0 itself (section "Release 3.0 as the
reference"). All figures below were made with ``PNR_THREADS=4
SYNTH_THREADS=4``.

Reference build
---------------

``make cell-reference-2.0`` extracts commit ae25f15 (release 2.0) into
``build/cells_ref20/source`` and builds ``6_final`` there with that commit's
own Makefile, so the main build folder is never touched. Before the build,
sed sets ``place_setup_margin`` from 0.1 to 0.3 ns and ``tree_setup_margin``
from 0 to 0.3 ns in the copy's ``flow/config.tcl``. The target then compares
the copy with its commit and stops unless exactly these two lines differ.
The build took under five minutes.

=============================== ========= ============== ===========
Figure at ``6_final``           This run  Earlier figure Difference
=============================== ========= ============== ===========
Placed cells without spares     46,546    47,191         -645
Spare clusters                  1,918     1,918          0
Spare clock tree and gate       173       not counted
Placed cells with spares        48,637    49,109         -472
Clusters alone added to 46,546  48,464    49,109         -645
=============================== ========= ============== ===========

The earlier figures come from *Spare cell clusters*, section *Integration on
the 2.0 base*. The 47,191 run had no spare stage, and 49,109 is 47,191 plus
the 1,918 cluster cells. Its placement is the same as ours: both hold
45,181 cells after detailed placement and 46,616 after the tree. The two
runs part at the repair behind the tree, which in the 2.0 flow runs after
the spares are in:

* Without spares, the tree repair added 527 cells (46,616 to 47,143),
  set off by one endpoint at +0.286 ns.
* With spares, its worst endpoints were the scan enable pins of spare
  flops (``spare_9_flop_0/SCE`` at -0.181 ns against the margin). The
  repair removed 1,630 buffers and inserted 1,482, and the stage ended 91
  cells lighter (48,707 to 48,616).

Routing and the ECO then added 21 cells, against 48 in the earlier run.
The 618 cells at the tree repair and the 27 after it make up the 645. The
reference's final stage summary reads setup +0.415 ns at ss and hold
+0.090 ns at ff on the flow's extraction.

How cells are counted
---------------------

Taps, fill and the SRAMs are left out, and neither layout holds a decap
cell. Every other cell of the tabled stage gets a kind from the cell
breakdown (``flow/cell_breakdown.py``, imported) and a cause from its kind:

============= ===============================================================
Cause         Kinds
============= ===============================================================
synthesis     logic from synthesis, flip-flops, scan flip-flops, clock gates,
              tie cells
setup repair  logic rebuilt by setup repair, setup repair buffers, electrical
              repair buffers
hold repair   hold buffers
ports         port buffers, scan-out buffers
clock tree    clock tree buffers, and the ``pclk_tree_*`` cells
spares        ``spare_*``, the spare clock tree and ``clk_spare_gate``
other         antenna diodes, antenna loads and repeaters
============= ===============================================================

The release 3.0 tables below were made before the ports column was split
off, so their other column holds the port and scan-out buffers as well. A
second table counts the buffers and inverters alone by the same rules,
delay cells and clock tree cells included.

The cell breakdown has no kind for the spares or for the ``pclk`` tree,
which the clock tree stage builds by name, so the table script sorts those
two out by name first. Any other cell without a kind stops the script.

A synthesis cell carries its unit in its name (``u_pred._12345_``), and a
synthesis cell without a unit prefix belongs to the top level, the reset
synchronizers included. A cell that the layout added takes the unit that
most of its loads belong to, followed through other added cells. A tie is
settled by the unit of its drivers. A cell whose loads reach no unit (an
output port buffer, an antenna diode) takes the unit of its drivers in the
same way. Ports count for no unit. The spares form a row of their own, and
repair buffers whose loads are spare flops (the scan enable and scan-in
nets of the spares) fall into that row by the same rule.

The netlist column counts the cells of the floorplan database, which is the
synthesized netlist. It stays out of the total. The synthesis column is what
is left of it at the tabled stage, so the difference between the two is
logic that repair took out or rebuilt.

Release 3.0
-----------

The tables are from ``make cell-table`` in the release 3.0 sign-off (``make
signoff`` from a clean checkout of 1c9e221), on ``6_final`` of the release
layout, which was synthesized and laid out at 12.0 ns. The reference was
synthesized at 13.33 ns.

Release 3.0, ``build/puffin_vld/6_final.odb``, 48,817 placed cells, 46,726
without spares:

========= ======= ========= ============ =========== ========== ====== ===== =====
unit      netlist synthesis setup repair hold repair clock tree spares other total
========= ======= ========= ============ =========== ========== ====== ===== =====
u_apb         237       236           29          10         40      0    71   386
u_win        1867      1781          289          40         59      0   139  2308
u_ctl        1205      1159          240          36         75      0   101  1611
u_vlc        8166      6580         3785           0         94      0    36 10495
u_bpl        2810      2734          421           0         50      0    12  3217
u_pred      11794     10986         3073          43        478      0    27 14607
u_scan      10729     10329         2652          28        757      0   206 13972
top level      74        20            4           2          1      0    16    43
spares          0         0           26          60          0   2091     1  2178
total       36882     33825        10519         219       1554   2091   609 48817
========= ======= ========= ============ =========== ========== ====== ===== =====

Difference, release 3.0 less reference:

========= ======= ========= ============ =========== ========== ====== ===== =====
unit      netlist synthesis setup repair hold repair clock tree spares other total
========= ======= ========= ============ =========== ========== ====== ===== =====
u_apb          -2         0          -34         +10        +10      0    -9   -23
u_win        -127       -52         -253         +38         -8      0    +5  -270
u_ctl         +11       -10          +19         +28        +12      0    +1   +50
u_vlc        +185      -290         +556          -4        -10      0    -8  +244
u_bpl         +36        -5          -68          -5         +8      0    -3   -73
u_pred       -222       +49         -795         +31        +63      0   -25  -677
u_scan       +681      +524         +287         +17        +43      0   +10  +881
top level     -12        -2            0          +2         +1      0   +10   +11
spares          0         0          -18         +54          0      0    +1   +37
total        +550      +214         -306        +171       +119      0   -18  +180
========= ======= ========= ============ =========== ========== ====== ===== =====

Release 3.0 holds 180 cells more than the reference, and 5,183 fewer than the
goal of 54,000.

* The synthesized netlist grew by 550 cells, 681 of them in ``u_scan`` (the
  FIFO word counts of both forms side by side), while ``u_pred`` lost 222
  and ``u_win`` 127 to their speed changes. This column holds the RTL change
  and the shorter period of synthesis together.
* Setup repair took 306 cells fewer than in the reference, though both
  repaired to 0.3 ns: the speed changes left less to repair in ``u_pred``
  (-795) and ``u_win`` (-253), while ``u_vlc`` (+556) and ``u_scan`` (+287)
  took more at 12.0 ns.
* Hold repair added 171 cells, 54 of them on the spares' scan inputs and
  most of the rest in ``u_win``, ``u_pred`` and ``u_ctl``, with the ECO's
  hold margin of 0.10 ns on extracted wires (0.05 ns in the reference).
* The clock tree has 119 cells more, the three delay cells of the insertion
  target among them. The spares are the same 2,091 cells.

The 12.0 ns trial of the rolled-in RTL before the speed changes
(``build/t12`` at 9ce2a15, 49,821 placed cells) held 1,184 cells more than
the reference, +1,502 of them in its netlist.

Release 3.0 as the reference
----------------------------

Release 4.0 is a new base layout, a drop-in for release 3.0, and its cells
are tabled against release 3.0. ``make release-3.0`` builds release 3.0 in
``build/release_3_0/source`` by the Makefile of commit 7eaa9fc and checks
the sha256 of its ``6_final.def``. ``make cell-reference`` now stands for
that build, and ``make cell-table`` reads the copy's stage databases
(``CELLS_REFERENCE_BUILD``), so the table costs no build of its own. The
2.0 base stays at hand with ``CELLS_REFERENCE_BUILD`` set to
``build/cells_ref20/source/build/puffin_vld``.

The build took 5 min 13 s on 4 threads::

    release 3.0: sha256 34a6bd2fc8814a7fde9604aeb145503ff41dfbc103d9c6dd74a508efaf1d4045 as released

and its synthesized netlist and all 17 stage databases equal those of the
release build byte for byte.

A dump folder now holds a file ``source`` with the real path of the layout
folder it was made from, and make empties the folder when another layout
folder takes its place. Both layouts of a comparison are often named
``puffin_vld``, and the time stamps alone would take the dumps of one for
the other whenever the dumps are newer than the databases.

Before the new layout existed, the table was run with the release 3.0
build as the layout side::

    make cell-table CELL_TABLE_FROM=/var/cache/puffin-vld/rel30-build/puffin_vld PNR_THREADS=4

It dumped 34 databases and wrote both tables in 48 s. Every difference is
zero, as it must be for one layout against itself:

===================== ======= ========= ============ =========== ===== ========== ====== ===== ======
release 3.0, 6_final  netlist synthesis setup repair hold repair ports clock tree spares other total
===================== ======= ========= ============ =========== ===== ========== ====== ===== ======
cells                  36,882    33,825       10,519         219   441      1,554  2,091   168 48,817
buffers and inverters   2,584     1,823        7,071         219   441      1,554    689   106 11,903
difference, either          0         0            0           0     0          0      0     0      0
===================== ======= ========= ============ =========== ===== ========== ====== ===== ======

The cells by unit are those of the release 3.0 section above, with the 609
cells of other parted into 441 at the ports and 168 others.

Release 4.0 against release 3.0
-------------------------------

``make cell-table`` on the release 4.0 layout (4865e09, the build that the
release sign-off judged) against the copy of release 3.0 that ``make
release-3.0`` builds. The 4.0 layout holds 48,276 placed cells, 541 fewer
than release 3.0, with 803 more buffers and inverters (12,706).

========= ======= ========= ============ =========== ===== ========== ====== ===== =====
unit      netlist synthesis setup repair hold repair ports clock tree spares other total
========= ======= ========= ============ =========== ===== ========== ====== ===== =====
u_apb          -3        -4          +18          +2    +1        -12      0    +8   +13
u_win         -13       +10          -74          +5     0         +5      0    -6   -60
u_ctl         +20       +38          -50          -9    +1        +16      0    +1    -3
u_vlc       -1015      -429          -59          +4    +1       +140      0    -2  -345
u_bpl         -36       +24          +27           0     0        +14      0    +8   +73
u_pred       -396       -89         -247         -16     0        +73      0    +7  -272
u_scan        +81      +200         -158         -19    +4        +23      0    -2   +48
top level      -5        +6           -3          -1    -6         -1      0     0    -5
spares          0         0           -7         +12     0          0     +6    -1   +10
total       -1367      -244         -553         -22    +1       +258     +6   +13  -541
========= ======= ========= ============ =========== ===== ========== ====== ===== =====

========= ======= ========= ============ =========== ===== ========== ====== ===== =====
unit      netlist synthesis setup repair hold repair ports clock tree spares other total
========= ======= ========= ============ =========== ===== ========== ====== ===== =====
u_apb          -2        -2          +18          +2    +1        -12      0    +5   +12
u_win         -13         0           -8          +5     0         +5      0     0    +2
u_ctl         +15       +15          -38          -9    +1        +16      0    +4   -11
u_vlc         -47       +62         +385          +4    +1       +140      0    +1  +593
u_bpl         -39       -34          +77           0     0        +14      0    +7   +64
u_pred         -1       +30         +106         -16     0        +73      0    +2  +195
u_scan        +14       +40          -99         -19    +4        +23      0   -18   -69
top level      -5        +6           -3          -1    -6         -1      0     0    -5
spares          0         0           -7         +12     0          0    +18    -1   +22
total         -78      +117         +431         -22    +1       +258    +18     0  +803
========= ======= ========= ============ =========== ===== ========== ====== ===== =====

Synthesis of the gated RTL gave 1,367 cells fewer, 1,015 of them in the VLC
unit, whose ring entries are now written in 32 clocked blocks of their own.
We did not trace which cells went. Setup repair added 385 buffers
and inverters in the VLC unit, on the paths from the window register into
the ring and the symbol registers, and 106 in the prediction unit, since
global route and the ECO repair to +0.3 ns as well (*Clock gating and the
12.0 ns trial of release 4.0*). The clock tree gained 258 cells, the
buffers behind the 38 new gates (179 behind the ring entries, 169 behind
the columns) less the buffers that the free-running tree no longer needs
and those of the stronger tree at the slew aim of 0.15 ns. Hold repair and
the ports are as in release 3.0.

Bad inputs
----------

Each run below failed with the message shown, exit 2 from make and 1 from
the script.

====================================== ==============================================================
Input                                  Message
====================================== ==============================================================
layout folder without databases        ``cell table: no database build/cells/table/no_layout/2_1_floorplan.odb``
(``make cell-table``)
the script on a dump folder without    ``cell table: no database build/cells/table/t12/2_1_floorplan.odb``
databases
a dump with a cell ``mystery_1`` that  ``cell table: 1 unclassified cells in build/t12/4_3_cts_repair: mystery_N 1``
no kind matches
a dump older than its database         ``cell table: build/cells/table/bad_kind/3_4_repair.tsv is older than build/t12/3_4_repair.odb``
``CELL_TABLE_STAGE=4_3_tree``          ``cell table: 4_3_tree is not a stage``
margins applied to a commit that       ``margins: the copy must differ from cee9cf3 in the two margin lines alone``
already has 0.3 ns (cee9cf3)
``make release-3.0`` on the copy's     ``release 3.0: build/release_3_0/source/build/puffin_vld/6_final.def has sha256 41065b6f...``
DEF with one blank line added          ``the release has 34a6bd2f...``
``RELEASE_30_SHA256`` set to a wrong   the same message with both sums
sum
reference folder without databases     ``cell table: no database build/no_release/2_1_floorplan.odb``
(``CELLS_REFERENCE_BUILD``)
the script on the release 3.0 dumps    ``cell table: the dumps in build/cells/table/puffin_vld are of /var/cache/puffin-vld/rel30-build/puffin_vld,``
given as those of another layout       ``not /var/cache/puffin-vld/build/puffin_vld``
the script on a dump folder without    ``cell table: build/cells/table/reference does not name its layout folder``
its ``source`` file
====================================== ==============================================================

What failed or went unchecked
-----------------------------

* The reference lands 645 cells below 47,191 without spares. The cause
  above is read from the stage counts and the repair log. No run of the
  reference without its spare stage was made to confirm it.
* The unit of an added cell is a convention. A buffer that serves two units
  evenly goes to its driver's unit, and the clock tree's upper levels go to
  the unit with the most subtrees, not the most sinks.
* The netlist column does not separate the RTL change from the effect of
  the shorter period on synthesis. A synthesis of the 3.0 RTL at 13.33 ns
  would part them and was not made.
* The zero difference against release 3.0 compares two builds that are the
  same byte for byte. It shows that both sides are read and counted alike,
  not that the units and causes hold up on a layout that differs.
* ``make release-3.0`` checks the sum of the DEF alone. The stage databases
  that the cell table reads were seen equal to the release build's once, in
  the run above, and are not summed by the target.
* The copy is built on ``PNR_THREADS`` and ``SYNTH_THREADS`` as given, and
  the release was built on 8 threads. The same bytes came out on 4 threads
  in the one run above. A build on other counts relies on the sum check.

Release 5.0 against release 4.0
-------------------------------

Release 5.0 is the RTL of release 4.0 laid out again at 11.11 ns, and its
cells are tabled against release 4.0. ``make release-4.0`` builds release
4.0 in ``build/release_4_0/source`` by the Makefile of commit 8811f63 and
checks the sha256 of its ``6_final.def`` (4e0f3449..., as released), and
``make cell-reference`` now stands for that build. ``make cell-table`` ran
among the own checks of the release 5.0 sign-off, in its clean clone. The
5.0 layout holds 49,850 placed cells, 1,574 more than release 4.0:

========= ======= ========= ============ =========== ===== ========== ====== ===== =====
unit      netlist synthesis setup repair hold repair ports clock tree spares other total
========= ======= ========= ============ =========== ===== ========== ====== ===== =====
u_apb         +13       +11          +51          +3     0        +19      0    +1   +85
u_win         +28       +25         +130         +31     0         -5      0    +2  +183
u_ctl          -9       -18          +14           0     0        -12      0    -5   -21
u_vlc         +52      -842         +633          +5    -1        -44      0   -14  -263
u_bpl          +2       -57         +122          +5     0         -6      0    -7   +57
u_pred       +280      -546        +1288         +46     0         -4      0    -2  +782
u_scan        -19      -201        +1075         +23   -32        -54      0   +11  +822
top level      +2        -5           +1           0   +30         +1      0    +2   +29
spares          0         0           +7         -72     0          0    -36    +1  -100
total        +349     -1633        +3321         +41    -3       -105    -36   -11 +1574
========= ======= ========= ============ =========== ===== ========== ====== ===== =====

Of these, buffers and inverters are 13,602 against 12,706 (+896): setup
repair +1,159, hold repair +41, clock tree -105, synthesis -203. The same
RTL synthesized at 11.11 ns gave 349 cells more (35,864 against 35,515),
and repair at 11.11 ns rebuilt more of the cones that synthesis left: the
synthesis column is 1,633 cells smaller and setup repair 3,321 larger. The speed
of release 5.0 costs these 1,574 cells and no power at 12.0 ns
(*Power parts of release 5.0*). The spare cells are 36 fewer, since the 2.0
rule on the new placement made four flops fewer (146 against 150).

* The unit and cause columns rest on the same name rules as before, and
  were not read cell by cell.


Release 6.0 against release 5.0
-------------------------------

Release 6.0 is the RTL of 54872c7 laid out again at 11.11 ns with the
clock tree of single-stage cells, and its cells are tabled against release
5.0. ``make release-5.0`` builds release 5.0 in ``build/release_5_0/source``
by the Makefile of commit 1ced96e and checks the sha256 of its
``6_final.def`` (b3c8bea9..., as released), and ``make cell-reference`` now
stands for that build. ``make cell-table`` ran among the own checks of the
release 6.0 sign-off, in its clean clone. The 6.0 layout holds 49,247
placed cells, 603 fewer than release 5.0:

========= ======= ========= ============ =========== ===== ========== ====== ===== =====
unit      netlist synthesis setup repair hold repair ports clock tree spares other total
========= ======= ========= ============ =========== ===== ========== ====== ===== =====
u_apb         -13       -21           +1          -8     0        -15      0    -3   -46
u_win          +4       +11          -98         -56     0         +6      0    -2  -139
u_ctl         -37       -40          +17          -4    +1         -1      0    +3   -24
u_vlc         +11      +425         -323          +2    +1        +78      0   +16  +199
u_bpl         +83       +76          -65          -1     0         +6      0    +3   +19
u_pred         +1      +417         -691         -12    +1        -32      0   +11  -306
u_scan       -189      -150         -207         -31   +28        +11      0    +3  -346
top level     -12        -5           +1           0   -27         -1      0    -2   -34
spares          0         0           +5         +68     0          0     +2    -1   +74
total        -152      +713        -1360         -42    +4        +52     +2   +28  -603
========= ======= ========= ============ =========== ===== ========== ====== ===== =====

Of these, buffers and inverters are 13,458 against 13,602 (-144): setup
repair -311, hold repair -42, clock tree +52, synthesis +160. Synthesis of
the mended RTL gave 152 cells fewer in the netlist (35,712 against 35,864)
and kept more of its cones (+713 in the synthesis column), and setup repair
added 1,360 fewer cells. The VLC unit, whose escape header grew, gained 199
cells, and the prediction and scan units lost 306 and 346. The spares row
is 74 cells larger: the 2.0 rule on the new placement made two spare
flops more (148 against 146), and the hold repair cells counted to the spares
rose from 0 to 68. Which nets those 68 cells serve was not read.

* The unit and cause columns rest on the same name rules as before, and
  were not read cell by cell.
* The table does not part the RTL change from the new tree and the new
  placement; no build of the 5.0 RTL with the single-stage tree was made.
