Puffin-VLD clock tree, routing and hand-off
===========================================

The placed block (see *Puffin-VLD floorplan and clocking*) goes through
eight more stages to a routed database, a DEF and a merged GDS. Each stage is
one session of the router that reads the database of the stage before it and
saves its own in ``build/puffin_vld/``, and ``make`` reruns a stage when the
sum of its inputs changes. *Implementation tools* names the tool that runs
each step.

=================== ============================= ========================================
Stage               Script                        Work
=================== ============================= ========================================
``4_1_cts``         ``flow/cts.tcl``,             clock gates at their sinks, clock
                    ``flow/pclk_tree.tcl``        trees, SRAM clock drivers, ``pclk``
                                                  tree rebuilt and brought to its
                                                  target, SDC read again on the tree
``4_2_spares``      ``flow/spares.tcl``,          spare clusters placed and locked,
                    ``flow/spare_points.py``      spare flops stitched into the scan
                                                  chains, their clocks
``4_3_cts_repair``  ``flow/cts_repair.tcl``       slew, setup and hold repair at both
                                                  corners, legalization
``5_1_grt``         ``flow/global_route.tcl``     global route, repair on the routes,
                                                  antenna diodes
``5_2_route``       ``flow/detailed_route.tcl``   detailed route
``5_3_eco``         ``flow/eco.tcl``,             extraction, ``clk`` insertion target
                    ``flow/clock_target.tcl``     on the extracted tree, repair on the
                                                  extracted wires, new routes for the
                                                  nets touched, trim of idle hold
                                                  buffers
``5_4_fill``        ``flow/fill.tcl``             filler cells
``6_final``         ``flow/final.tcl``            database, DEF, netlist, SDC, SPEF,
                                                  checks and reports
=================== ============================= ========================================

``make route`` builds the stages to ``6_final``, its GDS and a picture, a
new base laid out from the RTL. The release layout (``FINAL`` in the
Makefile) is ``7_final``, the metal-only ECO of release 6.1 on the routed
layout of release 6.0 (section *Revision ECO*), from which ``make handoff``
writes the views for the SoC and on which ``make signoff`` runs the whole
sign-off at the three grades. ``make release-6.0`` builds release 6.0 from
commit 90afccb by that commit's own Makefile into ``build/release_6_0/`` and
stops unless its DEF has the sha256 of the release build; the ECO starts
from that DEF, and the cell table reads the stage databases of the copy.
``make release-5.0``, ``release-4.0`` and ``release-3.0`` build the earlier
bases in the same way, the 5.0 copy being the cell table's reference.
Releases 1.2, 1.3 and 2.1 were ECO stages on the routed layouts of their own
commits, 9e8c519, 9817414 and 0027dd0, and are rebuilt from those commits
(sections *pclk tree ECO*, *FLAG ECO* and *Read-and-clear ECO*). ``make
release-2.1`` builds the release 2.1 DEF from its commit into
``build/release_2_1/``, the same bytes as the release.

Corners and wires
-----------------

From the clock tree on, every stage times two corners together.

======== =============== =========== ===================================
Corner   Library         RC rules    Use
======== =============== =========== ===================================
slow     ss_100C_1v60    max         setup, slew and load repair
fast     ff_n40C_1v95    min         hold repair
typical  tt_025C_1v80    nom         hand-off view only
======== =============== =========== ===================================

The SRAMs have a typical view only. It serves both corners, with the 10%
derate that the SDC sets on it.

Estimates of the wires follow the kit's maximum RC rules
(``rules.openrcx.sky130A.max.calibre``) in every stage, placement included.
We started with the wire values of the LEF (met2 for signals, met4 for
clocks). On those the global route read +0.60 ns at ss, and the extracted
layout read -3.89 ns, with clock latency up from 2.6 to 3.4 ns. With the
rules, the extracted slack came out 0.03 to 0.3 ns better than the
global-route estimate in every build. The fast corner is estimated with the maximum rules too, which reads
hold a little better than it is until the ECO times it with the minimum
rules.

Constraints
-----------

The block is timed in two modes, each with its own file that sets the mode
and reads the common SDC. The functional mode holds ``scan_en`` and
``test_mode`` low, and the shift mode holds ``test_mode`` high and leaves
``scan_en`` free, with every period at 40 ns, so that it times the scan
enable tree too (from release 6.0). The layout itself is built in a third
mode with both test pins free. Ten lines of the SDC are path exceptions.
Eight run in the functional and shift modes, and the two on ``test_mode``
run in the layout's mode only. Three more lines set case analysis on the
test pins, two in the functional mode and one in shift.

Every crossing between ``clk`` and ``pclk`` goes through the commit handshake.
The request and the acknowledge pass two-stage synchronizers. The pending
set (``pending_set``) is a qualified copy of the APB hold registers, loaded
through a clock gate that opens only once the request has been synchronized,
so the hold registers are stable when it samples them. The core reset also
clears six ``pclk`` registers of the handshake: its own synchronizer
(``u_core_seen``), and the request, the replay flag and the acknowledge
synchronizer, which are reset only while both resets are asserted. Each path is therefore bounded by one period of the
capturing clock, with clock latency left out, and has no hold check. Both
resets are asserted asynchronously and released through two-stage
synchronizers, and their port paths are bounded in the same way. In the shift
mode ``test_mode`` bypasses the synchronizers, so ``rst_n`` and ``presetn``
reach every reset pin of their domain directly.

``make exception-report`` (``scripts/exceptions.tcl``) reads a routed
layout in each mode, ties every exception that runs to its line of the SDC,
and counts the endpoints under it by group, for setup at ss and hold at ff.
It lists the case analysis lines after the path exceptions (C1 to C4), with
no endpoints under them, and ends with the lines that run in either mode and
the row sums of both modes. It stops on an SDC line that it cannot classify,
on an exception kind that it cannot count, and on totals that do not add up.
The counts below are from the release 1.1 layout. An endpoint under two
exceptions counts in both rows. Worst slacks are in ns, and a false path has
none.

==== ================================= ==================== ==================== ==================================
No.  SDC command                       Functional mode      Shift mode           Reason
==== ================================= ==================== ==================== ==================================
E1   ``set_max_delay                   clk to pclk: 7       clk to pclk: 1       The acknowledge into its
     -ignore_clock_latency             (1 data, 6 reset),   (data), +38.497      synchronizer, and the core reset
     $pclk_period -from clk -to pclk`` +16.446                                   into six pclk registers of the
                                                                                 handshake
E2   ``set_false_path -hold            clk to pclk: 7       clk to pclk: 1       Same paths as E1
     -from clk -to pclk``
E3   ``set_max_delay                   pclk to clk: 22,     pclk to clk: 22,     The request into its
     -ignore_clock_latency             +11.274              +37.944              synchronizer, and 21 bits of the
     $clk_period -from pclk -to clk``                                            qualified copy ``pending_set``
E4   ``set_false_path -hold            pclk to clk: 22      pclk to clk: 22      Same paths as E3
     -from pclk -to clk``
E5   ``set_max_delay                   rst_n to clk: 2      rst_n to clk: 465    Reset release through the
     -ignore_clock_latency             (reset), +13.331,    (463 reset, 2 clock  synchronizer, and in the shift
     $clk_period -from rst_n``         and the bypass mux   gate enables),       mode every reset pin through the
                                       input, +12.986       +11.853, rst_n to    bypass
                                                            pclk: 6 (reset),
                                                            +16.746
E6   ``set_false_path -hold            no path              rst_n to clk: 465,   Same paths as E5, with no
     -from rst_n``                                          rst_n to pclk: 6     removal check
E7   ``set_max_delay                   presetn to pclk: 2   presetn to pclk: 63  As E5, for the APB reset
     -ignore_clock_latency             (reset), +20.025,    (62 reset, 1 clock
     $pclk_period -from presetn``      and the bypass mux   gate enable),
                                       input, +19.679       +20.709
E8   ``set_false_path -hold            no path              presetn to pclk: 63  Same paths as E7
     -from presetn``
E9   ``set_max_delay                   not run              not run              Layout mode only, where the free
     -ignore_clock_latency                                                       ``test_mode`` reaches every reset
     $clk_period -from test_mode``                                               pin through the bypass
E10  ``set_false_path -hold            not run              not run              Same as E9
     -from test_mode``
==== ================================= ==================== ==================== ==================================

In the functional mode ``rst_n`` and ``presetn`` have no input delay, so only
E5 and E7 time them and E6 and E8 find no hold path. E5 and E7 then also end
at the unused input of the bypass mux (``A1`` of the mux after each
synchronizer), which case analysis blocks. In the shift mode both ports count
from the clock edge like every other port. Four reset pins of the APB
registers are reached from both resets, so they stand under E5 and E7. The
clock gate enables under E5 and E7 in the shift mode are those held open
during reset (the APB unit's gate and the two parameter-set gates).

========================================= ============ ============ ============ ============
Endpoints                                 Func setup   Func hold    Shift setup  Shift hold
========================================= ============ ============ ============ ============
With a path, false paths included         20,732       20,726       20,730       20,730
With a check                              20,732       20,701       20,730       20,180
Under one or more exceptions              35           29           553          553
Under no exception                        20,697       20,697       20,177       20,177
Under two exceptions                      0            0            4            4
========================================= ============ ============ ============ ============

Endpoints are register data and reset pins, SRAM pins, clock gate enables
and output ports, and in the functional mode the two mux inputs above.
Every endpoint on a side is either under no exception or under one or more,
and the report checks that these add up to the endpoints with a path.

Sign-off's exception check counts by other rules. The release 1.1 sign-off
(the ``--release`` run at 54ddd0d, on the release 1.1 layout of RTL ed0f75f)
reports 12 exceptions and 1,196 excepted endpoints, of 41,462 timed
endpoints. The timed endpoints agree with the report (20,732 in the
functional mode and 20,730 in the shift mode). Its timing logs of that run
list the SDC lines that it read in each mode and the endpoints under each.
Sign-off times the two modes and counts every SDC line that runs in either
of them once. Case analysis
counts as an exception there, as do disabled arcs, clock groups and clocks
on inner pins, while a clock created on a port does not. For the endpoints
it takes each exception in each mode, finds every endpoint that its
``-from`` and ``-to`` objects reach on the setup or the hold side, and adds
the counts. An endpoint under two exceptions, or in both modes, is counted
each time, so 1,196 is a sum and not a number of distinct endpoints. The
report instead gives each path to the one exception that governs it (a
named port before a clock), and counts a ``-hold`` false path on the hold
side only.

==== ================================ ========== ============================ ============================ ========== ==========
No.  SDC line                         Modes      Counted by sign-off          Counted by the report        Sign-off   Report
                                                                                                           func +     func +
                                                                                                           shift      shift
==== ================================ ========== ============================ ============================ ========== ==========
E1   ``set_max_delay -from clk        func,      yes, path exception          yes, path exception          7 + 7      7 + 1
     -to pclk`` (142)                 shift
E2   ``set_false_path -hold -from     func,      yes, path exception          yes, path exception          7 + 7      7 + 1
     clk -to pclk`` (143)             shift
E3   ``set_max_delay -from pclk       func,      yes, path exception          yes, path exception          22 + 22    22 + 22
     -to clk`` (144)                  shift
E4   ``set_false_path -hold -from     func,      yes, path exception          yes, path exception          22 + 22    22 + 22
     pclk -to clk`` (145)             shift
E5   ``set_max_delay -from rst_n``    func,      yes, path exception          yes, path exception          3 + 471    3 + 471
     (151)                            shift
E6   ``set_false_path -hold -from     func,      yes, path exception          yes, path exception          3 + 471    0 + 471
     rst_n`` (152)                    shift
E7   ``set_max_delay -from presetn``  func,      yes, path exception          yes, path exception          3 + 63     3 + 63
     (153)                            shift
E8   ``set_false_path -hold -from     func,      yes, path exception          yes, path exception          3 + 63     0 + 63
     presetn`` (154)                  shift
E9   ``set_max_delay -from            layout     no, runs in neither timed    yes, a line of the SDC, not  none       0 + 0
     test_mode`` (159)                           mode                         run in either mode
E10  ``set_false_path -hold -from     layout     no, as E9                    yes, as E9                   none       0 + 0
     test_mode`` (160)
C1   ``set_case_analysis 0 scan_en``  func       yes, case analysis           yes, case analysis           0          0
     (37)
C2   ``set_case_analysis 0            func       yes, case analysis           yes, as C1                   0          0
     test_mode`` (38)
C4   ``set_case_analysis 1            shift      yes, case analysis           yes, as C1                   0          0
     test_mode`` (42)
\-   ``create_clock`` clk and pclk    all        no, on ports                 no, a setting                none       none
     (26, 30)
==== ================================ ========== ============================ ============================ ========== ==========

The SDC has no multicycle path, disabled arc, clock group or generated
clock, and the port budget procedure that it reads sets input and output
delays only. Line numbers above are those of the common SDC. The counts
then come out as follows:

================================================ ============ =====================
Count                                            Sign-off     Report
================================================ ============ =====================
Path exception lines                             8            10 in the SDC, 8 run
Case analysis lines                              4            4
Exceptions, lines run in either mode             12           12
Endpoints, functional mode                       70           64
Endpoints, shift mode                            1,126        1,114
Endpoints, both modes                            1,196        1,178
================================================ ============ =====================

The 18 endpoints between the two sums come from two cases:

* E6 and E8 in the functional mode (3 each in sign-off, 0 in the report).
  There ``rst_n`` and ``presetn`` have no input delay, so the false paths
  find no hold path. Sign-off counts the endpoints that the same ``-from``
  reaches on the setup side, the two reset pins and the bypass mux input
  that E5 and E7 time.
* E1 and E2 in the shift mode (7 each in sign-off, 1 in the report). There
  ``rst_n`` counts from the ``clk`` edge, so its paths into the six ``pclk``
  reset pins of the handshake also match ``-from clk -to pclk``. The report
  gives them to E5 and E6, which name the port, and sign-off counts them
  under both pairs.

The report used to count 10 lines, the path exceptions of the SDC text with
the two of the layout mode, and classed case analysis as a setting. It thus
left out four lines that sign-off calls exceptions. It now lists them (C1 to
C4) and prints the lines run in either mode, 12 as in sign-off, and the row
sums of both modes, 1,178. Its endpoint rule stays as it is, because the
report is meant to show which exception governs each path.

Clock tree
----------

``clk`` drives 60 clock gates, the three SRAM port gates among them, and
each gate drives a group that loads together: a bank, a descriptor, a slot
word, a skid entry or the SRAM clock pins of one store's port
(section *Clock gates of clk* of *Power recovery for release 1.1* lists
them with their flops and enable duty). ``flow/cts.tcl`` first moves every
gate to the centre of the clock pins that it drives and legalizes it, so
that a gate's branch is short and a closed gate stops its buffers as well as
its flops. The builder
then grows one tree for each clock from its pin and balances the branches
behind the gates against the free-running ones. From release 6.0 it takes
single-stage buffers and inverters alone (``clock_tree_cells``), since a
two-stage ``bufinv_16`` on the trunk once made the tree 0.48 ns late (section
*Release 6.0 tree*). The SRAM clock pins hang on their port gates, so each
SRAM is clocked only in the cycles with an access.

* Leaf clusters hold at most 30 sinks within 80 um
  (``clock_cluster_size``, ``clock_cluster_diameter``).
* The slew aim is 0.15 ns at ss. It leaves every register clock pin under
  about 111 ps at typical, against the limit of 150 ps. Up to release 3.0
  it was 0.17 ns (section *Release 4.0 tree*).
* The channels beside the SRAMs are blocked for cells, so a leaf buffer can
  stand 240 um from the SRAM clock pin that it drives alone. The stage gives
  each such buffer ``buf_8``, which brings that pin to about 100 ps at
  typical.
* The skew bound is 0.15 ns, so the registers on port paths stay near the
  mean clock arrival that the port budgets count from.

The SoC balances its own tree to the block's mean ``clk`` arrival of release
1.0, 3.762 ns at ss and 1.402 ns at ff, so the tree is built to that target
and must stay within 0.10 ns at ss and 0.05 ns at ff (goals of both sign-off
configurations). The builder's latency moves by up to 1 ns between
placements, so the tree is built short of the target and delay cells make up
the rest. Up to release 2.0 the clock tree stage did that on estimated wires.
At 12.0 ns the estimates missed sign-off by -0.005 to +0.341 ns at ss from
one build to the next (*12.0 ns trial and the speed changes of release 3.0*),
so from release 3.0 the ECO stage does it on the extracted tree
(``flow/clock_target.tcl``). It reads the mean arrival at both corners on
the extraction, then tries every chain of up to three cells (``clkbuf_1``,
``clkbuf_2``, ``clkbuf_4`` or ``dlygate4sd1_1``) between the ``clk`` pin and
all its loads, the root buffer of the tree and the spare clock gate alike,
and keeps the chain whose slow and fast means come nearest the aim. Every
register sees the same shift, so each trial is read at the output of the
root buffer. The aim (``clock_arrival_aim``, 3.714 and 1.358 ns) is the
target less the difference between the flow's extraction and sign-off's,
+0.048 ns at ss and +0.044 ns at ff on the first layout of release 4.0
(+0.036 and +0.033 ns on the first 12.0 ns layout of release 3.0). On the release 3.0 layout the stage found 3.201 and 1.206 ns, chose
three ``clkbuf_4`` (3.672 and 1.374 ns), and sign-off read 3.689 and 1.398
ns. Greedy, one cell at a time, it had chosen one ``clkbuf_1``, 0.11 ns over
the aim at ss.

The gated tree first reached a mean arrival of 4.55 ns at ss on estimates,
with the gates where the placer had left them. Every branch was balanced to
the long branches behind the SRAM port gates, which each reach three macros
up to 1.5 mm apart. With the gates at the centres of their sinks it reached
3.32 ns. The root buffer that release 1.0 placed at the centre of the ``clk``
sinks then lost: on the placement of the 1.5 ns slew limit the tree reached
4.13 ns with it, over the aim, and 3.43 ns without it. Clusters of 20 within
60 um reached 3.53 ns with 1,813 buffers against 1,295, and letting the
builder copy the gates reached 3.90 ns. On the first gated layout sign-off
read 3.457 ns at ss and 1.309 ns at ff without delay cells, and 3.755 and
1.420 ns with two.

On the release 1.1 layout the builder reports these trees, at ss on
estimated wires and before the delay cells:

============ ======= ======= ====== ======= ================ ====== =========
Clock        Sinks   Buffers Leaf   Levels  Latency (ns)     Skew   Wire (um)
============ ======= ======= ====== ======= ================ ====== =========
``clk``      7,798   1,308   1,017  10-14   3.186 - 3.268    82 ps  155,701
``pclk``     85      32      23     4-6     1.693 - 1.701    7 ps   1,712
============ ======= ======= ====== ======= ================ ====== =========

The insertion target then added ``clkbuf_1``, ``clkbuf_2`` and ``clkbuf_2``,
which moved the estimated mean from 3.206 to 3.701 ns at ss and from 1.288
to 1.471 ns at ff. The final database holds 1,343 clock tree cells, 752
buffers and 591 inverters, against 1,081 in release 1.0. Sign-off's figures
of the release 1.1 layout are in *Power recovery for release 1.1*.

After the ``clk`` target the stage rebuilds ``pclk`` (``flow/pclk_tree.tcl``).
The builder balances ``pclk`` to the registers behind two gates in series,
and on a routed trial of the release 1.3 placement the flow's extraction
read its tree at 1.686 ns at ss and 0.584 ns at ff, against the 1.436 and
0.505 ns of release 1.0 that the SoC balances to. The script takes out the
builder's buffers and inverters between the pin and the APB registers and
builds the structure that release 1.2 made as an ECO, from rules that read
the gates and registers of the new placement:

* One ``clkbuf_8`` root under the pin drives the whole domain.
* The commit holding registers (``u_apb.hold_*``) come one stage later,
  behind a ``clkbuf_16``, since their paths from the APB inputs are long.
* The free-running registers hang on the root through a delay cell and a
  ``clkbuf_2``.
* Every register group gets ``clkbuf_8`` leaves of at most 12 registers.

``clkbuf_1`` or ``clkbuf_2`` cells behind the pin then bring the mean to
``pclk_arrival_aim``, 1.440 ns at ss and 0.523 ns at ff. The aim was
settled on the routed trial, where sign-off read 0.004 ns earlier than the
estimate at ss and 0.018 ns earlier at ff. On the 2.0 base sign-off read
the tree 0.014 ns later than the estimate at ss and 0.009 ns earlier at ff,
both well inside the windows, so the aim stands. The rules, the trials and
the settings are in *pclk tree in the clock tree stage*.

On the release 2.0 base (8656e87) neither target added a delay cell. The
means of the registers, on the stage's estimates and at sign-off, in ns:

======== ============= ======== ======== ======== ============== ==============
Clock    Estimate      Sign-off Sign-off Sign-off Window ss      Window ff
         ss / ff       ss       tt       ff
======== ============= ======== ======== ======== ============== ==============
``clk``  3.605 / 1.451 3.770    2.109    1.415    3.662 to 3.862 1.352 to 1.452
``pclk`` 1.413 / 0.503 1.427    0.758    0.494    1.336 to 1.536 0.455 to 0.555
======== ============= ======== ======== ======== ============== ==============

Sign-off's clocks check passes all 16 items on that layout. The slowest
register clock pin reads 122 ps at tt, and the ``clk`` port registers lie
at most 0.237 ns from the mean at ss (limit 0.5 ns).

After the tree the stage sets ``::clock_tree_built`` and reads the SDC again,
so that every port delay follows the tree through ``at_mean_arrival``. Every
later stage does the same when it opens the database.

The spare flops (section *Spare cells*) are clocked in ``4_2_spares``,
after both trees. They never join the main ``clk`` tree, since with them in
it the builder balanced every register to the far spares. Most registers sit behind the
60 clock gates, so the free-running part of the ``clk`` tree is sparse, and
its nearest pin lay 276 um from a spare on average and 1,408 um at worst.
Spares hung on those nets broke sign-off's clock pin slew (552 ps at tt)
and the ``clk`` port skew. The 147 ``clk`` spares therefore get a tree of
their own, behind one clock gate:

* A clock gate (``clk_spare_gate``, ``sdlclkp_2``) on the net of the
  ``clk`` pin drives ``clk_spare``, which the builder grows into a tree
  with the stage's slew, skew and leaf settings (169 buffers in six levels
  on the base).
* ``scan_en`` enables the gate, and its test enable is on the LO output of
  a tie cell beside it (``clk_spare_enable``). The spares therefore shift
  with the chains and are idle in the functional mode.
* Delay cells (``dlygate4sd3_1``) go in ahead of the gate one at a time
  until the spares' mean arrival at ss is less than 0.4 ns short of the
  registers'. On the base one cell moved the spares from 2.720 to 3.779 ns,
  against 3.651 ns for all registers.

A free-running spare tree cost 2.9 mW of clock power at ss on the workload
(sign-off on the base of 8656e87: clock power 10.59 mW against the goal of
8.0 mW, 1.37 mW in the tree's cells and 1.52 mW in its wires), and the
goal left 0.6 mW for the spares, so the plan's free-running spare flops
were given up for the gate. With the gate's enable tied low and ``scan_en``
on its test enable, sign-off's timer took the spares as clocked in no mode
and left 80 scan inputs unconstrained, so ``scan_en`` drives the enable.
With the gate the clock power is 7.72 mW (partial sign-off of d27a740).

A fix that takes a spare flop must not open the gate for it. A metal change
that moves the gate's enable, or its test enable, to the tie's HI output
clocks all 147 ``clk`` spares through the 169 buffers of the spare tree in
every cycle. In the sign-off of 8656e87, where the spares were clocked so,
the tree's cells and wires drew 2.89 mW and the spare flops' clock pins 0.43
mW, which would bring the clock power near 11 mW against the goal of 8.0 mW.
Such a fix instead moves the clock pin of the flop it takes, in metal, from
the spare tree to the nearest free-running leaf net of the ``clk`` tree. A
leaf net drives register clock pins and no further buffer or inverter, and
it is free-running when its driver chain reaches the ``clk`` pin through
buffers, inverters and delay cells alone, with no clock gate on the way.
Release 4.0 gates large register groups in the RTL, so the leaf nearest a
spare flop may sit behind a gate whose enable the new register does not
share, and such a leaf is never taken. The move adds one clock pin to the
leaf, about 3 uW at ss by the figures above, and some leaf wire, and moves
the leaf's arrival by picoseconds, which sign-off's clock and slack checks
then judge. The flop keeps its place in its scan chain. The spare report
measures the distance from every spare flop to its nearest free-running
leaf (section *Report*), and the spare flop trial has made the move once
for a flop beside ``u_ctl``.

The spare tree adds one input to the pin's net and leaves the main tree and
its target as they are. Its arrival is held near the registers' mean
because a spare flop shifts with its chain neighbours now and will launch
and capture with registers of the main tree once a fix uses it. The three
``pclk`` spares stand beside the APB unit and take the free-running
``pclk`` leaf (``pclk_tree_leaf_free_0_clk``), 10 to 22 um from its
nearest register, at a cost of three clock pins.

Release 4.0 tree
----------------

Release 4.0 adds 38 gates in the RTL, one for each VLC ring entry and one for
each prediction column kind (*Puffin-VLD specification*, "Clock gating"), so
``clk`` drives 103 gates and 1,563 of the 8,217 flops stay on a free-running
clock (2,907 in release 3.0). The clock tree stage places the new gates at
the centres of their flops like the others, and the builder balances their
branches against the free-running ones. The tables compare the tree of the
release 3.0 sign-off with that of the 4.0 layout (run record *Power parts of
release 4.0*), by branch at both grades.

==================================== ========= ========= ==================== ====================
Tree buffers                         Cells 3.0 Cells 4.0 mW 3.0, 12.0 / 13.33 mW 4.0, 12.0 / 13.33
==================================== ========= ========= ==================== ====================
free-running ``clk``, delay cells in 459       417       6.751 / 6.078        4.974 / 4.478
free-running ``pclk``                5         5         0.034 / 0.034        0.032 / 0.032
behind the gates of ``clk``          1,236     1,557     1.312 / 1.183        1.723 / 1.554
of these, the three scan banks       460       475       1.055 / 0.951        1.227 / 1.107
of these, the 32 ring entry gates    none      179       none                 0.037 / 0.035
of these, the 6 column gates         none      169       none                 0.167 / 0.150
of these, the spare tree             156       176       0.002 / 0.002        0.002 / 0.002
behind the gates of ``pclk``         10        10        0 / 0                0 / 0
==================================== ========= ========= ==================== ====================

The free-running tree lost 42 buffers and 1.78 mW at 12.0 ns, and the gated
branches gained 321 buffers and 0.41 mW, so the tree draws 1.37 mW less. The
new branches are open 2 to 11% of the cycles.

The gated branches set the tree's depth, since each adds a gate between two
tree levels, and the builder delays the free-running flops to match them. At
the slew aim of 0.17 ns the first gated layouts came out 0.03 to 0.06 ns
above the insertion aim at ss, where delay cells cannot help, and signed off
at 3.833 and 1.437 ns, 15 ps under the upper edge of the ff window. At 0.15
ns the tree's stages are stronger and it came out at 3.310 and 1.231 ns on
the extraction; the ECO stage added ``clkbuf_1``, ``clkbuf_1`` and
``clkbuf_4`` ahead of it (3.704 and 1.367 ns), and sign-off read 3.750 and
1.400 ns, 12 and 2 ps under the window centres. The slew aim costs 476 cells
and 0.73 mW at 12.0 ns against the layout at 0.17 ns (*Clock gating and the
12.0 ns trial of release 4.0*).

Setup is repaired to +0.3 ns at global route and in the ECO as well as at
placement and on the tree. The first gated layout, repaired to 0 on the
routed wires, signed off +0.491 ns at 12.0 ns, under the grade's goal of
+0.6 ns, on the bit-pointer loop and the ring's data inputs. With the repair
it signed off +0.948 ns, and the release layout +0.844 ns.

Release 5.0 tree
----------------

Release 5.0 builds the layout at the 90 MHz grade: synthesis and every
repair take the flow SDC at 11.11 ns with the budgets of that grade, and
the margins, slew aim and insertion aim are those of release 4.0. The tree
has the same gates and the same structure. Against release 4.0 at 12.0 ns
(run record *Power parts of release 5.0*):

==================================== ========= ========= ==================== ==============
Tree buffers                         Cells 4.0 Cells 5.0 mW 12.0, 4.0 / 5.0   mW 5.0, 11.11
==================================== ========= ========= ==================== ==============
free-running ``clk``, delay cells in 417       352       4.974 / 4.805        5.189
free-running ``pclk``                5         5         0.032 / 0.032        0.032
behind the gates of ``clk``          1,557     1,511     1.723 / 1.668        1.800
of these, the three scan banks       475       435       1.227 / 1.169        1.261
of these, the 32 ring entry gates    179       144       0.037 / 0.034        0.034
of these, the 6 column gates         169       191       0.167 / 0.185        0.199
of these, the spare tree             176       171       0.002 / 0.002        0.002
behind the gates of ``pclk``         10        10        0 / 0                0
==================================== ========= ========= ==================== ==============

Sign-off read the ``clk`` means at 3.747 and 1.425 ns and ``pclk`` at 1.390
and 0.481 ns, all inside their windows. A slew aim of 0.17 ns was tried on
the same placement: it drew 0.05 mW more clock power at 11.11 ns and put the
``clk`` mean at ff at 1.456 ns, over the window's 1.452 ns, so the aim stays
at 0.15 ns (*Worklist and 11.11 ns trial of release 5.0*). Repair at
11.11 ns placed 1,159 buffers and inverters more than in release 4.0, and
setup signed off +0.801 ns at 11.11 ns.

Release 6.0 tree
----------------

Release 6.0 keeps the gates, margins, slew aim and insertion aim of release
5.0. On the first placement of its RTL the builder put a ``bufinv_16`` on the
``clk`` trunk (0.69 ns at ss) and the tree came out 0.48 ns after the
insertion target, which delay cells can only raise. Sign-off read the
``clk`` means at 4.229 and 1.574 ns, outside both windows, and every unit
lost about 0.25 ns of setup to the derated clock paths. With the cell list
the tree came out at 3.576 ns before its delay cells, and one ``clkbuf_4``
behind the pin brings the means inside the windows (run record *Release 6.0
sign-off*).

Spare cells
-----------

The base carries spare cells so that a later functional fix can be made in
metal and vias alone. ``4_2_spares`` adds them in clusters, one at each
point of a lattice that brings every logic cell within 200 um of a complete
cluster, and writes the plan (``spares.txt``, one line a cell) and the chain
list (``scan_chains.txt``) beside its database. The run record is *Spare
cell clusters*.

Plan
~~~~

======== ===== ================================================== ========
Cluster  Cells Contents                                           Clusters
======== ===== ================================================== ========
standard 14    2 ``inv_2``, 1 each of ``nand2_1``, ``nor2_1``,    108
               ``nand3_1``, ``nor3_1``, ``a21oi_1``, ``o21ai_1``,
               ``o22ai_1`` and ``mux2_1``, 2 ``buf_4``,
               1 ``sdfrtp_1``, 1 ``conb_1``
large    29    4 ``inv_2``, 3 each of ``nand2_1`` and ``nor2_1``, 13
               2 each of ``nand3_1``, ``nor3_1``, ``a21oi_1``,
               ``o21ai_1``, ``o22ai_1`` and ``mux2_1``,
               3 ``buf_4``, 3 ``sdfrtp_1``, 1 ``conb_1``
apb      29    as large, with the flops on ``pclk``               1
======== ===== ================================================== ========

A point gets a large cluster where the cells of ``u_bpl``, ``u_ctl``,
``u_vlc`` and ``u_apb`` are the majority of the logic cells within the
pitch. The point nearest the APB read data registers gets the apb
cluster (cluster 70, at (2465.1, 1655.9) um). The base holds 1,918 spare
cells, 150 of them flops (147 on ``clk``, 3 on ``pclk``) and 122 tie cells.

* Every input of a spare gate is on the LO output of its cluster's tie
  cell and every output is open. Gates, tie cells and both tie nets are
  ``dont_touch``, so repair neither sizes nor removes them.
* A spare flop takes D on LO, RESET_B on HI and SCE from the scan enable
  net of the chain flop that it joins, and its Q drives only the next SCD.
  It joins the chain of its own clock after the nearest chain flop, never
  at the end of a chain (each chain ends on a flop with a reset) and never
  between the two stages of a synchronizer. The flops are not
  ``dont_touch``, since a ``dont_touch`` sink stops the clock tree, and
  repair may size them.

The chains then hold 8,024 flops, 7,874 functional ones and 150 spares.

Points
~~~~~~

Cluster points stand on a diamond lattice with a pitch of 170 um
(``spare_pitch``), which covers the plane within 170 um (Manhattan). The
rows are sampled every 10 um, 33,786 samples of which 31,044 lie outside
the soft blockages. ``flow/spare_points.py`` tries every offset of the
lattice over one lattice cell in 20 um steps. For each it moves points that
fall on a macro or a blockage to the nearest free sample, drops points that
only cover what others cover, and adds a point wherever a row sample is
left more than 175 um (``spare_reach``) from every point. The samples in
the soft-blocked channels between the macros count too, since repair fills
the channels with buffers. The offset with the fewest points wins. On the
base that is (80, 0) um, with 97 lattice points and 25 added, most of them
deep in the macro channels, for 122 clusters. The search takes about 20 s.
The remaining 25 um of the budget is for the spread of a cluster.

Order and placement
~~~~~~~~~~~~~~~~~~~

The spares go in after the clock tree and not after global placement.
With the clusters in place before the tree, the builder's ``clk`` tree came
out 0.5 to 1.8 ns later, and the insertion target can only add delay:

================================================ ======================
Placement at the tree                            Mean ``clk`` at ss (ns)
================================================ ======================
No spares                                        3.17 to 3.31
Spares after global placement                    4.18 to 4.40
The same, every spare cell removed               3.174
The same, spare flops removed, gates kept        5.1
The same, spare gates removed, flops kept        3.74 to 3.90
Spares after the tree (the base)                 3.605
================================================ ======================

The figures are the stage's estimates, against an aim of 3.625 ns. The
spare cells disturb the tree as cells in the rows as much as the flops do
as sinks. With the spare ``buf_4`` cells present the builder also switched
its tree to the ``buf`` family, at 27% more latency by its own note.

Each cell of a cluster, the largest first, takes the free stretch of row
nearest its point, and the tie cell keeps a free site on each side. The
spares are then legalized with every other cell locked, which moved no cell
on the base, and they stay LOCKED for the rest of the flow. Clusters placed
as blocks and legalized with the rest had spread up to 153 um, and repair
had moved a free spare flop 150 um towards its scan neighbours. The clocks
of the spare flops are described in section *Clock tree*.

Report
~~~~~~

``make spare-report`` dumps the release layout (``scripts/spare_report.tcl``)
and judges the dump (``scripts/spare_report.py``). It checks the plan, the
ties, gates, flops, chains and clusters by the rules above. For every logic
cell it measures, from cell centres, the distance within which some complete
cluster lies whole, and it fails above 200 um. For every spare flop it
measures the distance from its CLK pin to the nearest free-running leaf of
its clock (section *Clock tree*), and it fails above 200 um or where there
is none. The leaf rule fails on the release 3.0 layout, where 67 of the 152
spare flops lie farther, the worst 1,199 um (*Four-state, scan and IHP
checks*, section "Spare flop leaves"). On ``6_final`` of 8656e87, before
that rule, every rule passed:

============================== ============================================
Item                           Value
============================== ============================================
Worst logic cell               187.6 um, ``output11138`` at (1605.6, 12.2)
                               um, an output port buffer on the south edge
Logic cells                    46,611
Spread of a cluster            6.9 to 26.4 um from its point, the most in
                               cluster 37
============================== ============================================

Cell budget
~~~~~~~~~~~

The sign-off goal is at most 48,000 placed cells. The base without spares, with the
repair margins of release 1.3, reached 47,191 placed cells against 45,453
in release 1.3. Setup repair to 0.3 ns at placement rebuilt about 1,000
cells more than in release 1.1, and the repair behind the tree another
1,100, set off by a single endpoint at +0.286 ns after the tree. Setup is
now repaired to 0.1 ns at placement and to 0 behind the tree (section
*Repair and margins*). With the spares and their tree the base holds 46,841
placed cells, with setup at +0.443 ns at ss and hold at +0.081 ns at ff
(sign-off at 8656e87), where release 1.3 had +0.705 ns of setup.

Capacity
~~~~~~~~

In release 2.0, ``make spare-capacity`` worked the release 1.3 change onto
the spares of the release layout, stand-ins and rebuilds included. It read
the release 1.3 layouts, which no longer build from main, so the target and
its script stay in the commits of releases 2.0 and 2.1 (*Spare capacity against the release 1.3 change* gives the
method). For each unit it also finds the largest change with the mix of
release 1.3 that the spares within 200 um (unbuffered reach) and 400 um of
the unit's centroid can take, and the kind that stops a larger one. On
``6_final`` of the release 2.0 base (flow of d27a740):

====== ============ ======== ====== ======= ======== ====== =======
Unit   Centroid     Clusters Change Limit   Clusters Change Limit
       (um)         200 um   200 um 200 um  400 um   400 um 400 um
====== ============ ======== ====== ======= ======== ====== =======
u_bpl  (1049, 362)  2        13     a21oi   7        74     a21oi
u_ctl  (1335, 107)  2        13     a21oi   5        61     a21oi
u_vlc  (1525, 297)  2        16     gates   7        95     a21oi
u_apb  (2465, 1589) 1        13     a21oi   5        34     a21oi
u_pred (1503, 1100) 9        54     a21oi   15       102    a21oi
u_scan (2428, 890)  2        13     a21oi   5        27     a21oi
u_win  (1003, 107)  2        12     gates   5        47     a21oi
====== ============ ======== ====== ======= ======== ====== =======

Changes are in cells of the release 1.3 mix (109 cells on 154 spares).
``gates`` means the spare gates run out together before any single kind
does.

The release 1.3 change itself does not fit. It needs 154 spares, 45 of
them stand-ins, from 15 clusters (1 apb, 9 large, 5 standard), and the
farthest wire runs 503.9 um, with 51 spares beyond 200 um, where the limit
is 400 um:

=========== ====== ==== ===========
Spare kind  Needed Used In the base
=========== ====== ==== ===========
inv         55     24   272
nand2       26     17   150
nor2        15     16   150
nand3       8      14   136
nor3        7      14   136
a21oi       16     16   136
o21ai       4      13   136
o22ai       7      12   136
mux2        0      12   136
buf         13     13   258
flop        3      3    147
pclk flop   0      0    3
=========== ====== ==== ===========

Two things stop it. Nothing stands in for an ``a21oi``, and the change needs
16 of them, while a standard cluster holds one and a large one two. And
three of its four cones end near the bitplane unit, at (1037, 408),
(1048, 236) and (1133, 212) um, where only two clusters lie within 200 um
of the unit's centroid. The FLAG error cone reaches 504 um and the gate
enable cone 363 um, against 21 um and 16 um in release 1.3.

Revision byte
-------------

The low byte of ID (*Puffin-VLD interface*) comes from eight ``conb_1``
cells, ``u_apb.u_revision.u_bit0`` to ``u_bit7``, one for each bit. A bit
takes the HI or the LO output of its own cell, so that a change of the
metal layers alone sets the byte. The byte reads 0x01, with bit 0 on HI.
Global placement puts each cell one site west of the read data register of
its bit (``u_apb.prdata[k]``) and sets the cell and its nets
``dont_touch``, so that repair leaves them. A metal change moves a bit's
net from one output of its cell to the other. A trial edit on the 2.0 base
set the byte to 0x03 by moving bit 1 from LO to HI (*Metal-only trial edits
on the release 2.0 base*). The ECO of release 2.1 sets it to 0x02 by moving
bit 0 from HI to LO and bit 1 from LO to HI, and the RTL of releases 3.0 to
6.0 holds that byte. The ECO of release 6.1 sets it to 0x03 by moving bit 0
from LO to HI (section *Revision ECO*), and the RTL from release 6.1 holds
0x03.

Repair and margins
------------------

Puffin-VLD closes at 13.33 ns at ss with about 38,000 synthesized cells, but
release 1.0 routed 52,932 standard cells, most of the difference in repair
buffers and inverters. The slew limit and the repair margins set how many the
flow puts in.

==================================== ======= ============================================
Setting                              Value   Reason
==================================== ======= ============================================
Maximum transition (SDC)             1.5 ns  the ss library's output max_transition and
                                             its default_max_transition
Slew margin                          10%     extracted slew stays within 1.11 times the
                                             estimate on 99% of the nets above 0.4 ns
Capacitance margin                   20%     extracted load stays within 1.20 times the
                                             estimate on 99% of the nets above 25% of
                                             their limit (17% would do)
SRAM input transition                0.4 ns  under the project's 0.5 ns (the macros'
                                             default_max_transition), since their
                                             views stop at 0.04 ns and a hold
                                             buffer's net read 0.501 ns extracted
                                             against 0.45 ns or less estimated
Setup margin, placement              0.3 ns  the routed wires and the final tree take
                                             part of it back (release 1.3's margin,
                                             back in release 3.0)
Setup margin, tree                   0.3 ns  as at placement; release 2.0 had 0.1
                                             and 0 ns to fit its cell goal
Setup margin, global route and ECO   0.3 ns  with 0 there the first release 4.0
                                             layout signed off +0.49 ns, under the
                                             12.0 ns goal of +0.6 ns; with 0.3 ns
                                             +0.95 ns for 8 cells fewer
Hold margin, estimates               0.15 ns fast-corner hold fell by up to 0.04 ns
                                             from global route to extraction
Hold margin, ECO                     0.10 ns wires are final there; at 0.05 ns
                                             sign-off read 0.049 ns at a top store
                                             input, 43 ps under the flow
Hold trim margin                     0.12 ns a hold buffer goes after the ECO's
                                             route where the worst hold paths
                                             through it keep this
Antenna ratio margin                 30%     detailed routes run longer than the
                                             global routes that are repaired
==================================== ======= ============================================

The SDC limits every transition to 1.5 ns, where release 1.0 used 0.75 ns.
The input slew tables of the ss library reach 5.0 ns, while the library gives
its output pins a max_transition of about 1.5 ns and a default_max_transition
of 1.5 ns. That makes 1.5 ns the highest limit that sign-off allows and the
lowest one that the library asks for. At 75 MHz a 1.5 ns edge is 11% of the
period. It costs its load 0.25 to 0.45 ns of delay per ns of slew
(``nand2_1`` and ``buf_2`` at mid load), and a flop up to 0.4 ns more setup
(``sdfxtp_1``). Setup repair buys that back on the paths that are short of
slack, with buffers only there. Hold gets easier with slower data edges at
ff. At 1.5 ns the load limits bind first, and the slowest pin after the tree
was 1.0 to 1.2 ns.

The slew margin comes from 43,518 nets of the release 1.0 layout, each
estimated at placement and extracted after routing. The ratio of extracted to
estimated slew has a median of 0.99, so the estimate carries no bias and the
margin only has to cover the spread. Above 0.4 ns of estimated slew, 99% of
the nets stay within 1.11 and the worst reaches 1.35. Repair to 90% of the
limit (0.9 times 1.11 is about 1.0) therefore keeps 99% of the slowest nets
under it after routing, and the ECO repairs the rest on extracted wires. The
largest slew of release 1.0 was 0.50 ns estimated and 0.56 ns extracted.
Every ``repair_design`` of the flow uses the 10%.

The capacitance margin comes from the same comparison of load capacitance,
made by ``make cap-spread`` on the release 1.1 layout (RTL ed0f75f). The load
of every signal net is estimated on the detailed placement, with the
extraction rules of the flow, and read from the slow extraction of the
routed layout. The limit is the driver pin's max_capacitance at ss. Of 45,390
nets at placement, 31,993 keep their driver cell and their loads up to the
routed layout. The others were resized or rebuffered by the repairs after
placement, were removed, or carry no estimate (clocks and tie cells).

================================== ======= ======== ======= ========
Estimated load, share of the limit Nets    Median   99%     Worst
================================== ======= ======== ======= ========
All                                31,993  0.997    1.261   14.79
Below 10%                          15,436  1.000    1.324   14.79
10% to 25%                         10,736  0.991    1.182   2.84
25% to 40%                         4,666   0.998    1.205   1.88
40% to 50%                         1,101   1.003    1.197   1.27
Above 50%                          54      1.002    1.093   1.09
Above 25%                          5,821   0.999    1.201   1.88
================================== ======= ======== ======= ========

The ratio of extracted to estimated load has a median of 1.00, so the
estimate carries no bias, and above a quarter of the limit 99% of the nets
stay within 1.20. The large ratios belong to nets estimated at a few
femtofarads whose cells moved after placement. The largest, 14.8, is a net
of 6 fF whose driving inverter moved 330 um, and it ends at 89 fF, 0.43 of
its limit. Only 54 nets are estimated above half of their limit, too few
for a 99th percentile, and the largest of them grows by 1.09. The largest
estimate on the placement is 0.59 of its limit. After routing the largest load
is 0.77 of its limit, on an input port buffer (``buf_2``) that was resized
to a delay cell (``dlygate4sd1_1``) for hold, which halved its limit. No net
exceeds its limit.

A net repaired to (1 - m) of its limit stays under it after routing as long
as (1 - m) times its ratio is at most 1. A ratio of 1.20 gives a margin of
17%. The 20% of the flow therefore covers 99% of the nets near their limit
(0.8 times 1.20 is 0.96), and the worst net above 40% of its limit would
reach 1.02 of it, which the ECO repairs on extracted wires. The figures
support 17%. That value is noted for the next base release and is not
applied to release 1.1, whose flow keeps 20%.

The SRAM inputs are held to 0.5 ns. Their Liberty views are characterized for
input slews from 0.00125 to 0.04 ns only, with flat constraint tables, and the
macros' default_max_transition of 0.5 ns is not applied to input pins by the
timer. At the 1.5 ns limit alone the SRAM inputs reached 0.7 to 0.97 ns,
against 0.49 ns in release 1.0. The flow's run-time copy of the SRAM Liberty
(``flow/macro_views.py``) therefore gives every input pin (address, data,
mask, select and write enable) a max_transition of 0.5 ns. On the address and
mask pins this replaces the kit's 0.04 ns, which no cell meets at ss and which
stops repair. The slowest SRAM pin after the tree then read 0.518 ns. A buffer
placed at each slow SRAM pin in the repair behind the tree was tried instead.
It cost 305 buffers and left pins at up to 0.74 ns, because setup repair
slowed other pins again. Sign-off holds these pins to the SDC's limit only, so
the 0.5 ns is a project limit. The SRAM pin report (``make sram-report``)
holds every SRAM input to it at ss, tt and ff on the final layout, and fails
when any input is above it. On the release 1.1 layout the slowest input reads
0.345 ns at ss (``csb0`` of ``u_pred.u_mem_top.u_sram2``). The report was seen
to fail on a copy of that layout in which the driver of
``u_pred.u_mem_top.u_sram0/addr0[6]`` was swapped from ``buf_12`` to ``buf_4``
with its wires kept, where that pin read 0.572 ns at ss.

Setup is repaired to +0.1 ns (``place_setup_margin``) after placement
(``flow/repair.tcl``), and to 0 behind the clock tree (``tree_setup_margin``,
``flow/cts_repair.tcl``), at global route and in the ECO. Up to release 1.3
both steps before routing repaired to +0.3 ns. From release 3.0 they do so
again, and from release 4.0 global route and the ECO repair to +0.3 ns as
well (section *Release 4.0 tree*). A target costs cells, but
holding the SRAM inputs to 0.5 ns costs setup. Without a target the run with
those inputs held ended at +0.184 ns after the tree (table below), and the
routed wires and the final tree take part of any slack back. On the 2.0 base
the 0.3 ns target cost more cells than the cell goal leaves beside the
spares (section *Spare cells*), and the routed base keeps +0.443 ns at ss
with the lower margins.

The ECO stage extracts the routed design at both corners, repairs slew, load,
setup and hold on the extracted wires, and legalizes. Every net at a cell
that is new, resized, moved or removed loses its wires, and the incremental
global route and the detailed route lay them again. On the layout of 37dc932
that was 16 nets, for 13 hold buffers and 10 resized cells.

Each stage from the tree on pads hold on its own wires, and later stages pad
the same paths again, so most hold buffers idle on the routed wires. After
its route the ECO therefore extracts again and takes out every hold buffer
whose worst hold paths keep ``hold_trim_margin`` without it, shortest delay
first, and routes the touched nets again. On the layout of 37dc932 that took
139 of 178 hold buffers, the 13 new ones among them. Setup stayed at
+0.410 ns at ss and hold ended at +0.100 ns at ff in the flow's extraction,
+0.581 and +0.087 ns at sign-off's slack check (*Cells by kind and stage,
and idle hold buffers*).

Most repeaters come from the timing-driven placer, which put 13,642 into
release 1.0 (6,688 inverters). We traced each repeater upstream through
buffers and inverters to the cell or port that drives its tree, and grouped
the trees by their loads:

* 6,198 on nets under 8 loads, 2,403 on nets of 8 to 31 loads, and 2,484 on
  nets of 32 loads and more (the VLC symbol values with up to 199 loads, the
  predictor enables and the pointers).
* 758 on ``scan_en`` (7,887 ``SCE`` pins), 585 on nets of 1,000 um and more,
  455 on SRAM inputs, 266 on SRAM outputs (0.028 pF limit), 428 on ports and
  64 on the resets (451 ``RESET_B`` pins behind the synchronizer bypass).

Timed on the wire-length placement before any buffering, at the 20% margin of
release 1.0, 6,169 of these repeaters sat on trees that broke a slew limit
and about 3,900 on trees that broke a load limit (``scan_en``, the resets and
the SRAM outputs among them). About 3,500 sat on trees that broke none, 2,547
of them on nets under 8 loads, so they serve setup or the rough placement in
which the placer repairs. The first repair then added only 362 buffers. Setup
repair before the tree took out 4,770 buffers and put in 3,386, and went on
from +0.32 ns, which sizing alone had reached, to +0.81 ns. Behind the tree
it took out 528 and put in 916, and the ECO added no repeater. After the tree
13,453 repeaters were left, 7,616 of them inverters.

We tried the changes on release 1.0's RTL, from synthesis to the clock tree,
and judged every run after the tree on estimated wires. Cells are standard
cells, and buffers and inverters include those of synthesis. Setup is the
functional mode at ss, hold is at ff, and SRAM is the worst SRAM input group
at ss, all in ns. The shift mode kept +8.7 ns or more, and no run below left
an electrical violation after the tree. The runs are repeatable, but a small
change moves the count by up to about 700 cells through setup repair and the
tree (clock cells alone ranged from 1,055 to 1,385), so only larger
differences count.

========================================== ====== ======= ========= ====== ====== ====== ======
Run                                        Cells  Buffers Inverters Clock  Setup  Hold   SRAM
========================================== ====== ======= ========= ====== ====== ====== ======
0.75 ns, margin 20% (release 1.0)          52,845 6,379   9,404     1,097  +0.404 +0.143 +0.404
the same, seed 2                           52,166 6,500   8,763     1,169  +0.295 +0.146 +0.295
1.5 ns, margin 10%                         45,719 3,400   5,614     1,055  +0.335 +0.138 +0.570
the same, seed 2                           46,201 3,323   6,066     1,083  +0.430 +0.142 +0.649
1.5 ns, placer keeps no repair             45,375 3,153   5,332     1,197  +0.169 +0.147 +0.267
1.5 ns, repair on the legal placement      45,913 3,452   5,673     1,385  +0.455 +0.143 +0.468
1.5 ns, power recovery before the tree     45,896 3,423   5,691     1,100  +0.245 +0.141 +0.408
1.5 ns, setup target 0.3 ns                46,259 3,188   5,923     1,203  +0.574 +0.148 +0.620
1.5 ns, target, slack above it to area     45,301 3,391   5,460     1,125  +0.368 +0.140 +0.391
1.5 ns, SRAM inputs 0.5 ns, no target      46,212 3,622   5,952     1,202  +0.184 +0.145 +0.184
1.5 ns, target, slack to area, SRAM 0.5 ns 46,712 3,540   6,450     1,165  +0.438 +0.136 +0.495
the same, seed 2                           46,375 3,550   6,133     1,321  +0.386 +0.135 +0.412
========================================== ====== ======= ========= ====== ====== ====== ======

* The limit is the lever. From 0.75 to 1.5 ns the cells fell by 7,126 and
  5,965 on the two seeds, and inverter pairs (an inverter whose only load is
  an inverter) from 1,401 to 414. Synthesis follows the limit too, with
  37,552 cells in place of 37,915. Runs at 1.0 and 1.2 ns fell in between.
* The placer keeps its own repair. Without it
  (``global_placement -timing_driven -keep_resize_below_overflow 0``) the
  first repair needs 8,026 buffers on 6,264 nets, and at 1.5 ns the run saved
  344 cells, within the noise, but lost setup and left an SRAM group at
  +0.267 ns. At 0.75 ns it cost 159 cells and setup fell from +0.404 to
  +0.209 ns. The later repairs replace the placer's buffers, and the
  placement around them times better.
* Repair on the legal placement kept setup but saved no cells, and its clock
  tree came out 330 cells larger. Power recovery before the tree lost setup
  and saved no cells either.
* The setup target alone raised setup to +0.574 ns for 540 cells. Giving the
  slack above the target to area saved 420 to 570 cells over the plain
  1.5 ns run, but brought the SRAM groups down to +0.31 to +0.39 ns. It is
  an option of the router and not of OpenROAD's commands, so the flow does
  not use it.
* The target brought back the setup that the SRAM limit took. The flow's
  combination, the target and the SRAM limit without slack given to area,
  was not among the runs.
* No option of ``repair_timing`` stopped setup repair from buffering past
  its target, and ``-skip_buffering`` left the run unchanged.

Power was not judged in these runs, since vectorless power moves with the
rebuilt logic and not with the repeaters, and none of them was routed. The
flow's combination was judged on the gated RTL of release 1.1, routed and
through sign-off's checks: the routed block holds 45,395 standard cells
against 51,356 with the settings of release 1.0 (4,637 electrical and 1,491
setup repair buffers against 9,383 and 3,271 in release 1.0), with setup at
+0.705 ns, hold at +0.079 ns, every SRAM input group at +0.795 ns or more
and 0.6 mW less power (*Power recovery for release 1.1*).

Routing
-------

Signals use met1 to met5. The global router keeps back part of the capacity
for detailed routing.

===== ========== ===========================================================
Layer Adjustment Reason
===== ========== ===========================================================
met1  0.2        rails and cell pins take tracks
met2  0.15       vias down to the cell pins take tracks
met3  0          21% used over the die
met4  0          9% used, the straps already count as blockages
met5  0          4% used, the straps already count as blockages
===== ========== ===========================================================

The VLC tables in the south band need the most horizontal tracks. With cuts
of 0.45 on met1, 0.35 on met2 and 0.1 above, as used on other sky130 blocks
to speed up detailed routing, the global route left about 1,400 tracks of
overflow there. With the values above it leaves none, and the detailed route
ends with no violation in 10 to 15 s on 8 threads.

Antenna diodes go in on the global routes. The router's own antenna check
reads the cell LEF, and the kit's LEF gives the pin of ``diode_2`` a gate
area equal to its diffusion (0.4347 um2). Every diode on a net then lowered
the ratios that the router computed, by a factor of 8 on an SRAM input. The
flow reads a run-time copy of the LEF without that gate area, made by
``flow/macro_views.py`` beside the SRAM views.

Outputs
-------

The final stage and the GDS merge write the layout into
``build/puffin_vld/``. The ECO of release 6.1 writes the same files under
``7_final`` (``7_antennas.rpt`` for the antenna report), from its spliced
DEF, and its stage folder ``7_1_revision_eco/``:

=============================== =============================================
File                            Contents
=============================== =============================================
``6_final.odb``, ``.def``       routed and filled layout
``6_final.gds``                 DEF merged with the kit's cell and SRAM GDS
``6_final.v``                   netlist without fillers
``6_final.sdc``                 the constraints as applied on the tree
``6_final_slow.spef`` and the   parasitics with the max, nom and min rules
typical and fast ones
``6_final_*.rpt``,              setup, hold, electrical and clock reports,
``6_final_summary.txt``         worst and total slack of each corner
``6_final.png``                 picture of the routed DEF
=============================== =============================================

``flow/gds.py`` streams the DEF in KLayout with the LEF paths given in full,
so no via is lost to a path that counts from the DEF's folder, and takes
every cell from the kit's GDS. The top-level pins come out of the DEF on the
pin datatype (16) only, so the script copies them to the drawing datatype
(20), where the routes meet them.

``make handoff`` (``flow/handoff.mk``) puts the views for the SoC into
``build/puffin_vld/handoff/``, each file a target of its own and named after
the block:

=========================================== ===================================
File                                        Contents
=========================================== ===================================
``puffin_vld.gds``                          copy of the merged GDS
``puffin_vld.lef``                          abstract, each used layer blocked,
                                            pins open (``flow/abstract.tcl``)
``puffin_vld.v``, ``puffin_vld_pg.v``       netlist, and netlist with supplies
``puffin_vld_<corner>.spef``                SPEF at ss, tt and ff
``puffin_vld_func.sdc``, ``_shift.sdc``     constraints of each mode with every
                                            port budget resolved
``puffin_vld_func_<corner>.lib``            Liberty at ss, tt and ff
``puffin_vld_shift_<corner>.lib``           Liberty at ss and ff
``puffin_vld_ihp.v``                        the IHP reference netlist
=========================================== ===================================

The timing views are written in the two modes of sign-off, with the test pins
held by case analysis, rather than in the layout's own mode. Each Liberty
view is written in a session that loads only its own corner and SPEF, since
a session with several corners gave the fast view the slow clock-to-output.
It starts from a copy of the mode's hand-off SDC without
``set_driving_cell``, which would otherwise count the port driver into every
arc. ``make check-views`` compares the port arcs of every view with the
block's own timing in OpenSTA. On the layout of 37dc932 it fails the two ss
views, which ask 30 ps more hold of ``pwrite`` than the block needs, against
a tolerance of 20 ps. The views, their sizes and the check are described in
*Hand-off views*.

SRAM pins and the typical view
------------------------------

The kit gives the three SRAMs a typical Liberty view only (TT, 1.8 V,
25 C), and both corners time the macros with it. Every input pin of the
three macros has a flat setup time of 0.103 ns and a hold time of -0.056 ns.
``dout`` changes 0.34 to 0.53 ns after the falling clock edge, so a read path
has half a period to the next rising edge. The SDC derates the SRAM cells by
10% (0.90 early, 1.10 late) with ``-cell_delay``, which scales the
clock-to-output arcs. Since d086dab the setup checks carry the late 10% as
well (``-cell_check``), so every SRAM setup time is timed as 0.113 ns. The
hold checks keep the typical -0.056 ns. On the worst path below the setup
derate costs 10 ps (+0.604 ns without it, +0.593 ns with it).

``make sram-report`` (``scripts/sram_pins.tcl``) reads the routed database
with the functional SDC, times setup at ss on the slow SPEF and hold at ff on
the fast SPEF, and writes ``build/sram_pins/sram_pins.txt``. For every macro
and input pin group it gives the worst setup and hold slack, the cell and
wire share of the worst setup path, and the limit, which is the largest SRAM
setup or hold time at that corner that keeps the slack at zero (the time now
used in the check plus the slack). A setup limit therefore includes the
derate. The read paths out of ``dout`` get the same with the clock-to-output
time. Tied groups are listed as tied: ``wmask0`` on every macro, ``addr1``
and ``csb1`` on the top predictors and flag planes, and ``web0`` on the FIFO.
Both corners are timed in one session, since sessions of one corner each
gave the same figures.

The figures below are from the layout of 37dc932 (RTL d7ec242), read by the
script of 92ac109. The run record is *SRAM pin timing on the routed layout*.
They are estimates that rest on a typical-only model of the SRAMs. Slacks and
limits are in ns.

=============== ================== ====== ======= ================== ====== =======
Store           Worst setup at ss  Slack  Setup   Worst hold at ff   Slack  Hold
                                          limit                             limit
=============== ================== ====== ======= ================== ====== =======
Top predictors  ``u_sram0/csb0``   +3.142 3.255   ``u_sram2/din0``   +0.234 0.178
FIFO            ``u_sram2/din0``   +0.593 0.706   ``u_sram2/addr1``  +0.301 0.245
Flag planes     ``u_sram0/addr0``  +3.878 3.991   ``u_sram2/addr0``  +0.461 0.405
=============== ================== ====== ======= ================== ====== =======

=============== ================== ====== ================ ================
Store           Worst read at ss   Slack  Clock-to-output  Clock-to-output
                                          now (derated)    limit
=============== ================== ====== ================ ================
Top predictors  ``u_sram0/dout0``  +4.498 0.468            4.965
FIFO            ``u_sram1/dout1``  +1.781 0.385            2.167
Flag planes     ``u_sram0/dout0``  +3.101 0.422            3.523
=============== ================== ====== ================ ================

The worst rows against the fourth sign-off layout (RTL d7ec242, flow
ee8e4ae), which had no setup derate on the checks:

============================== ============================= =============================
Item                           Fourth sign-off layout        Layout of 37dc932
============================== ============================= =============================
Worst setup into an SRAM       FIFO ``u_sram0/din0[2]``,     FIFO ``u_sram2/din0[7]``,
                               +0.146, limit 0.249           +0.593, limit 0.706
Worst FIFO address setup       +0.946, limit 1.049           +1.753, limit 1.866
Worst hold into an SRAM        top ``u_sram2/din0``,         top ``u_sram2/din0``,
                               +0.183, limit 0.127           +0.234, limit 0.178
Worst read                     FIFO ``u_sram1/dout1``,       FIFO ``u_sram1/dout1``,
                               +1.689, limit 2.084           +1.781, limit 2.167
Worst setup of the block,      +0.146, into the FIFO         +0.410, to
flow's extraction                                            ``u_pred.v_result[4][17]``
Worst setup of the block,      +0.266                        +0.581, slack check only
sign-off
============================== ============================= =============================

The new clock tree (afca0f6) and the synthesis on the derated constraints
moved the FIFO write data from the worst path of the block to 0.18 ns above
it. The derate itself took 10 ps.

These margins of the block rest on the typical view:

* Setup into the SRAMs. The worst setup path into a macro runs from
  ``u_scan.place_pos[0]`` to ``din0[7]`` of the FIFO's ``u_sram2``, +0.593 ns
  over 11.95 ns. It holds while the setup time that the check uses stays
  under 0.706 ns, which is 0.642 ns before the derate, 6.2 times the typical
  value. For scale, the kit's ``dfxtp_1`` needs 0.103 ns at tt and 0.260 ns
  at ss on a sharp data edge, and more on a slow one. ``din0[7]`` sees
  0.16 ns of slew. This is the margin that rests most on the typical view.
  The FIFO addresses absorb a setup time of 1.87 ns, and the other two
  stores more than 3.2 ns.
* The read paths. The tightest is the FIFO read port, which holds for a
  clock-to-output time at ss of up to 2.17 ns, 5.6 times the derated value
  now used. The kit's flops about double their clock-to-output from tt to ss.
* Hold into the SRAMs. The write data of the top predictors holds for an ff
  hold time of up to 0.178 ns and the FIFO read address up to 0.245 ns,
  against -0.056 ns now. The read paths have more than 6.9 ns of hold slack,
  since they launch at the falling edge.

The report puts 94 to 99.7% of each worst setup path in cells and at most
6.2% in wires. The worst read path of the top predictors has 13.5% of its
1.19 ns in wires, the only path above 10%. The wire delay is the RC delay
from driver to pin alone, while the charge of a wire's capacitance counts in
the delay of the cell that drives it. Timed without parasitics, the worst
path is 1.67 ns shorter, so its wires cost about 14% of it in all.

Sign-off reads the path to ``din0[7]`` of ``u_sram2`` at +0.754 ns, and
OpenSTA on the flow's slow SPEF at +0.593 ns, the same as the report. The
0.161 ns gap lies in the parasitics, the flow's extraction against
sign-off's own, and not in the timer. On the fourth sign-off layout it was
at least 0.12 ns on the same kind of path.

Compare points on random cycles
-------------------------------

Sign-off's rtl check compares the synthesized netlist with the RTL and rests
every point that its SAT step leaves open on 64 random runs of 20,000
cycles. In the runs of release 1.1 and the release run of release 1.2
(9e8c519), all on the same netlist, 192 of 24,274 points stayed open, the
same list in both release runs:

================================================ ====== ==================================
Points                                           Count  Logic in front of them
================================================ ====== ==================================
``addr0[0]`` and ``addr0[1]`` of the three FIFO  6      FIFO write address, ``wr_ptr`` or
macros                                                  the placed bank's ``word_addr``,
                                                        chosen by ``placing_wins``
``u_scan.desc_count[0]`` and ``[1]``             2      counts ``place_fire`` in
``u_pred.d_result``, ``u_pred.v_result``         180    lane product ``value_q * factor_q``
``u_bpl.size[7]`` to ``[9]``                     3      ``width * height``
``u_pred.g_slot_word[0].word[19]``               1      predictor word, a sum with
                                                        ``v_result``
================================================ ====== ==================================

Names are not the cause. Each of these registers is in the netlist under
its RTL name with the suffix of synthesis (``u_scan.desc_count[0]$_DFF_PN0_``),
and the clocks and resets of all 7,871 registers were proved. So were the
FIFO macros' clock pins behind the wrapper's two clock gates, their read
address, and bits 2 to 7 of the write address, which pass the same
multiplexer as bits 0 and 1. The SAT step gives up at 3,000 conflicts, and
it left 188 outputs undecided (the six address pins are two functions), with
no counterexample. The FIFO address and ``desc_count`` wait on the FIFO's
``place_fire`` decision: the popcount of ``place_mask``, the compare of
``fifo_words`` against 256 and the choice of the bank with the fewest words,
403 gates and 237 registers in front of ``addr0[0]``. Run again by hand on
the 188 outputs with 20,000 conflicts, the step proved the eight of the FIFO
address, ``desc_count``, ``size`` and the predictor word, and left the 180
lane products open after 9 minutes (the outputs were told apart by the
registers in their cones). With 100,000 conflicts it had not finished after
20 minutes. A change of register naming in the synthesis script would
change none of these cones and prove none of the points.

The sign-off run of release 1.2, and a whole run and an rtl-only run of the
main build, all on the same netlist, rested 2,383 points instead: 2,260
register next states and 123 macro inputs, the FIFO's write address, data
and select (``addr0``, ``din0`` and ``csb0`` of each macro) among them,
which puts FIFO addresses at the head of the check's note. Only 24 of the
2,383 and 6 of the 192 are FIFO address pins. In the two of these runs whose
files remain, the SAT step left an empty log and no reduced AIG. Its input
was the same AIG as in the 192-point runs, and the same command on it, run
by hand, finished in 120 s with the same 188 outputs open. From the start of
the step to the list of points took 429 and 430 s in these two runs, and 376
and 396 s in the release runs, so the step was stopped before it finished.
How sign-off stops it was not examined, and a larger ``patience``, which
stretches every time-out of sign-off, was not tried. The count of a run
follows from whether that step finished, not from the netlist.

Release 3.0
-----------

Release 3.0 is one layout for two grades. It is built, repaired and judged at
12.0 ns in both modes, from the constraints of the 83 MHz grade
(``constraints/func_83.sdc`` and ``shift_83.sdc`` for sign-off, and the
layout's own ``constraints/puffin_vld.sdc``, whose grade is 83 unless a file
sets it), and the same routed database is signed off at 13.33 ns as well.
The views are written at both grades.

The speed decisions were made on a 12.0 ns trial of the rolled-in RTL taken
through the clock tree and its repair, at ss with scan flops, clock gates, 5%
OCV, the setup uncertainty and the repair margins of release 1.3, reading
every unit's worst endpoint, every clock gate enable and every SRAM input
group (``make speed-paths``). The run record *12.0 ns trial and the speed
changes of release 3.0* gives the paths and the figures before and after.
In short:

* The layout's SDC gave ``scan_en`` 40% of the period outside, as in the
  functional mode. At 12.0 ns its enable tree of 8,000 scan inputs could not
  meet that and stopped repair short of everything else, so the layout now
  bounds it by the 24 ns that the shift mode leaves it. With that alone the
  trial came within 5 ps of the period after the tree.
* The FIFO write path (the word counts of both forms side by side, one-hot
  word selects), the prediction scaler (factors formed once from registered
  slot copies, radix-4 lane digits, results on clock gates per chunk) and
  the window, VLC and bitplane units (a byte and bit select shifter, flat
  prefix ORs for the table outputs, local copies of the bitplane limits)
  took every unit to at least +0.46 ns after the tree, and the slot-word
  gate enables to at least +0.80 ns.
* Setup repair is back at 0.3 ns at placement and on the tree, the margins of
  release 1.3 (section *Repair and margins*).
* The ``clk`` target is met on the extracted tree in the ECO stage (section
  *Clock tree*), since the tree estimates moved by up to 0.34 ns from one
  build to the next at 12.0 ns.
* The flow holds SRAM inputs to 0.4 ns of slew.

The cells that the grade costs are tabled by unit and by cause in the run
record *Placed cells by unit and cause against the release 2.0 base*,
against the release 2.0 base built again with the 1.3 margins (``make
cell-reference-2.0``, 48,637 placed cells with its spares).

Revision ECO
------------

Release 6.1 sets the revision byte to 0x03 in metal and vias alone, on the
routed layout of release 6.0, so that ID counts the change of function of
release 6.0. ``eco/layout.mk`` runs it in the way of the read-and-clear ECO
below:

* ``make release-6.0`` builds the 6.0 layout from its commit, and the stage
  stops unless the DEF has the sha256 of the release build
  (``RELEASE_60_SHA256``). ``make eco-base-moved`` sees it stop on a copy
  with the tie cell of bit 0 moved by a site.
* The scratch router session makes the edit of ``eco/revision_edit.tcl``:
  it expects bit 0 on the LO output of ``u_apb.u_revision.u_bit0`` and bit
  1 on HI, as in release 6.0, and moves the net of bit 0 (``u_apb._070_``,
  to the C input of the read logic's ``nand3b``) to the HI output. The
  lone net of the unused HI output is left empty, and LO has no net.
* ``eco/splice_def.py`` puts the edited nets into the base DEF as
  ``7_final.def``, and ``eco/def_diff.py`` finds every other section the
  same and 48,903 of the 48,905 nets held: the rerouted net runs 13.72 um
  on li1 to met4 (11.78 um on li1 to met2 before), and the emptied one has
  no wire.
* ``eco/final.tcl`` reads the DEF, sets the base's ``dont_touch`` marks and
  LOCKED cells again, and writes the database, netlist, SDC and SPEF of
  ``7_final`` by the same procedure as the final stage.

No cell is added, moved, resized or replaced, and no spare is taken. The
net is a constant, so no timing path and no switching changes; the flow's
summary of ``7_final`` reads the slack of ``6_final`` (+0.418 ns of setup at
ss, +0.126 ns of hold at ff, at 11.11 ns on the flow's extraction). The
stage takes about a minute. The run record is *Release 6.1 sign-off*.

Read-and-clear ECO
------------------

Release 2.1 adds the read-and-clear of STATUS counter 0 and ID 0x50560102
in metal and vias alone, on the routed 2.0 base. ``eco/layout.mk`` runs it:

* The stage stops unless ``6_final.def`` has the sha256 of the release 2.0
  build, which ``eco/base_2_0.sha256`` holds. ``make eco-base-moved`` sees it
  stop on a copy with one cell moved by a site.
* A scratch router session reads the base DEF, makes the edit of
  ``eco/clear_edit.tcl``, holds every other signal net as special wiring
  and routes the edited nets alone. It writes the edited nets
  (``edited_nets.txt``) and the spares taken (``spares_used.txt``) in
  ``7_1_clear_eco/``.
* ``eco/splice_def.py`` puts those nets into the base DEF as
  ``7_final.def``, and ``eco/def_diff.py`` fails if any other section or net
  differs from the base.
* ``eco/clear_final.tcl`` reads the DEF, sets the base's ``dont_touch``
  marks and LOCKED cells again, since DEF carries neither, and writes the
  database, netlist, SDC and SPEF. ``make eco-paths`` times the changed
  registers on the base and on the ECO, each on its own extraction.

The release 2.0 netlist holds ``gap_max`` through the A1 input of seven
``a22o`` cells and the B1_N input of one ``o21bai``. The edit drives those
inputs from a hold signal that is low on a count or a clear, made by five
spares of cluster 33: a ``nand3`` and an ``o21ai`` for the decode, an
``inv``, a ``buf_4`` for the eight loads, and a ``mux2`` that gates
``gap_max[7]``. No cell is added, moved, resized or replaced. The edit
changes 16 nets, the longest net that a spare drives runs 186 um, and the
slack at the ``gap_max`` registers went from +7.759 to +5.918 ns of setup at
ss at the worst, with hold at ff unchanged at +0.281 ns or more. The run
record is *Read-and-clear ECO for release 2.1*.

Taking the five cells leaves cluster 33 incomplete. Over the 121 complete
clusters left, the worst distance from a logic cell to a complete cluster is
344.8 um, and 2,472 logic cells (925 in ``u_vlc``, 828 at the top level, 577
in ``u_ctl``, 129 in ``u_win`` and 13 in ``u_bpl``) have none within the
188.9 um of release 2.0. The unused gates of cluster 33 stay within reach of
those cells. The capacity left to each unit is tabled in *Spare report with
used spares*. Against release 2.0, ``u_ctl`` has one ``inv``, ``nand3``,
``o21ai``, ``mux2`` and ``buf_4`` fewer within 200 um, and ``u_vlc`` and
``u_win`` lose the same five within 400 um.

pclk tree ECO
-------------

Release 1.2 brought ``pclk`` back to the arrival of release 1.0 with an ECO
on the routed layout of release 1.1, at commit 9e8c519. Its stage
``7_1_pclk_eco`` took out the builder's 32 ``pclk`` buffers and inverters,
put in 15 new cells at fixed places, routed and extracted the changed nets
and mended ``pclk`` hold, and ``7_final`` wrote the release layout. The mean
arrival went from 1.686 to 1.437 ns at ss and from 0.584 to 0.491 ns at ff
on the stage's own extraction. The ECO stages left main with the RTL freeze
of release 2.0, and the clock tree stage now builds the same structure
(section *Clock tree*). The run record is *pclk tree ECO for release 1.2*.

FLAG ECO
--------

Release 1.3 defined the FLAG of a plane that was not decoded in the present
picture and set ID to ``0x50560101``, as an ECO on the routed layout of
release 1.2, at commit 9817414. A patched copy of the RTL was synthesized,
and the stage ``8_1_flag_eco`` copied the cones of the changed registers
and of the bitplane unit's clock gate enable from that synthesis into the
layout: 93 cells, 13 buffers beside far source registers and three marker
flops on the raw markers' leaf and scan chain, with 34 cells of dead logic
swept. ``8_final`` wrote the release layout. The change is in the RTL since
the freeze of release 2.0, whose base is built afresh, and the patches,
stages and their sign-off configurations left main. The run record is *FLAG
ECO for release 1.3*, and *Spare capacity against the release 1.3 change*
works the same change onto the spares of the base.
