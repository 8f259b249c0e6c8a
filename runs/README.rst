Implementation runs
===================

Each row is one run of the sky130 flow, on the RTL and flow commits named.
WNS, TNS and hold are in ns, the area (cells, taps and macros) in um2.

* Placed rows time ss_100C_1v60 with ideal clocks, 0.4 ns of setup
  uncertainty on ``clk`` and 5% OCV, on placement estimates of the wires.
  The overflow is the density overflow at the end of the timing-driven
  global placement.
* Routed rows give sign-off's figures in the functional mode on its own
  extraction, with propagated clocks: setup at ss_100C_1v60 and hold at
  ff_n40C_1v95. The overflow is the global route's, in tracks over the
  adjusted capacity, and DRC counts the markers of the kit's KLayout deck.
* Tree rows (release 3.0) time ss_100C_1v60 after the clock tree and its
  repair, with propagated clocks on placement estimates, in the flow's own
  report (flow SDC, ``scan_en`` free).
* From release 3.0 the routed rows give the 12.0 ns figures unless the run
  names 75 MHz, and from release 5.0 the 11.11 ns figures unless it names
  another grade.

=========================== ======== ======== ====== ====== ====== ===== ===== ======== ==== ===================
Run                         RTL      Flow     Stage  Cells  WNS    TNS   Hold  Overflow DRC  Area (util.)
=========================== ======== ======== ====== ====== ====== ===== ===== ======== ==== ===================
density 0.62                18c1bfc  n/r      placed 34,541 1.497  0     0.230 n/r      --   2,543,791 (46.7%)
density 0.45                18c1bfc  n/r      placed 34,541 1.906  0     0.325 n/r      --   2,539,723 (46.6%)
density 0.45, pins moved    18c1bfc  n/r      placed 34,541 1.524  0     0.321 0.0993   --   2,538,231 (46.6%)
one repair pass             05b4162  n/r      placed 37,061 1.884  0     0.308 0.0998   --   2,567,870 (47.1%)
second repair after legal.  05b4162  9db3b47  placed 37,061 1.884  0     0.308 0.0998   --   2,567,873 (47.1%)
first sign-off              9dc9bc1+ 6f60a64  routed 37,719 0.870  0     0.135 n/r      0    2,646,725 (48.6%)
second sign-off             d7ec242  6c683ac  routed 37,763 0.266  0     0.133 0        0    2,655,561 (48.7%)
third sign-off              d7ec242  23b50ec  routed 37,763 0.266  0     0.133 0        0    2,655,561 (48.7%)
fourth sign-off, PASS       d7ec242  ee8e4ae  routed 37,763 0.266  0     0.133 0        0    2,655,561 (48.7%)
closure, first run          d7ec242  37dc932  routed 37,915 0.581  0     0.087 0        1    2,641,694 (48.5%)
closure sign-off, PASS      d7ec242  834e947  routed 37,915 0.582  0     0.087 0        0    2,641,694 (48.5%)
release 1.0, PASS           d7ec242  dc39ffd  routed 37,915 0.582  0     0.087 0        0    2,641,694 (48.5%)
gated RTL, insertion target ed0f75f  2c18b85+ routed 36,281 0.356  0     0.080 1        --   2,630,455 (48.3%)
1.5 ns slew, no root buffer ed0f75f  e63f0c4- routed 36,007 0.747  0     0.066 1        --   2,596,971 (47.7%)
release 1.1 sign-off, PASS  ed0f75f  90d1c35  routed 36,007 0.705  0     0.079 1        0    2,592,974 (47.6%)
release 1.1, PASS           ed0f75f  54ddd0d  routed 36,007 0.705  0     0.079 1        0    2,592,974 (47.6%)
pclk ECO, first tree        ed0f75f  0041c49+ routed 36,007 0.705  0     0.079 0        n/r  2,592,486 (47.6%)
release 1.2 sign-off, PASS  ed0f75f  9ea5e99  routed 36,007 0.705  0     0.079 0        0    2,592,617 (47.6%)
release 1.2, PASS           ed0f75f  9e8c519  routed 36,007 0.705  0     0.079 0        0    2,592,617 (47.6%)
FLAG ECO, first sign-off    ed0f75f+ b19c506  routed 36,063 0.705  0     0.079 0        0    2,593,109 (47.6%)
release 1.3 sign-off, PASS  ed0f75f+ 33fc93e  routed 36,063 0.705  0     0.079 0        0    2,593,109 (47.6%)
release 1.3, PASS           ed0f75f+ 9817414  routed 36,063 0.705  0     0.079 0        0    2,593,109 (47.6%)
2.0 base, own spare tree    4eb85d9  8656e87  routed 36,332 0.443  0     0.081 1        0    2,606,298 (47.8%)
release 2.0 sign-off, PASS  4eb85d9  7f93182  routed 36,332 0.533  0     0.074 1        0    2,607,245 (47.9%)
release 2.0, PASS           4eb85d9  ae25f15  routed 36,332 0.533  0     0.074 1        0    2,607,245 (47.9%)
release 2.1 sign-off, PASS  4eb85d9+ 6703679  routed 36,472 0.532  0     0.074 0        0    2,607,245 (47.9%)
release 2.1, PASS           4eb85d9+ 0027dd0  routed 36,472 0.532  0     0.074 0        0    2,607,245 (47.9%)
12.0 ns trial, first        cee9cf3  cee9cf3  tree   37,702 -0.761 -2314 0.318 n/r      --   2,623,890 (48.2%)
12.0 ns trial, scan_en      cee9cf3  e0bbef4  tree   37,834 -0.005 -0.01 0.357 n/r      --   2,625,575 (48.2%)
12.0 ns trial, routed       cee9cf3  e0bbef4  routed 37,834 0.104  0     0.049 n/r      --   2,626,939 (48.2%)
aim and hold margin         cee9cf3  fcc4855  routed 37,834 0.211  0     0.112 n/r      --   2,631,340 (48.3%)
FIFO and prediction speed   49059a5  182561b  routed 37,335 0.653  0     0.102 n/r      --   2,637,367 (48.4%)
speed RTL, whole sign-off   fd681b2  95da777  routed 36,882 0.973  0     0.114 1        0    2,625,461 (48.2%)
release 3.0 sign-off, PASS  fd681b2  1c9e221  routed 36,882 0.958  0     0.104 1        0    2,618,950 (48.1%)
release 3.0, 75 MHz, PASS   fd681b2  1c9e221  routed 36,882 1.760  0     0.104 1        0    2,618,950 (48.1%)
release 3.0, PASS           fd681b2  7eaa9fc  routed 36,882 0.958  0     0.104 1        0    2,618,950 (48.1%)
gated RTL, 3.0 flow         03ce6c4  02b7cc9  routed 35,515 0.491  0     0.095 n/r      --   n/r
repair 0.3 ns, routed wires 03ce6c4  bb4c166  routed 35,515 0.948  0     0.094 n/r      --   n/r
tree slew aim 0.15 ns       03ce6c4  4865e09  routed 35,515 0.844  0     0.093 n/r      --   n/r
release 4.0 sign-off, PASS  03ce6c4  67da664  routed 35,515 0.843  0     0.093 2        0    2,630,828 (48.3%)
release 4.0, 75 MHz, PASS   03ce6c4  67da664  routed 35,515 1.956  0     0.093 2        0    2,630,828 (48.3%)
release 4.0, PASS           03ce6c4  8811f63  routed 35,515 0.843  0     0.093 2        0    2,630,828 (48.3%)
11.11 ns trial A, 4.0 RTL   03ce6c4  1080292  routed 35,864 0.801  0     0.112 13       --   n/r
trial B, slew aim 0.17 ns   03ce6c4  1080292+ routed 35,864 0.695  0     0.088 n/r      --   n/r
spare sites for leaf reach  03ce6c4  50dfe01  routed 35,864 0.634  0     0.112 n/r      --   n/r
11.11 ns, whole sign-off    03ce6c4  1bcf0ec  routed 35,864 0.801  0     0.112 13       0    2,634,264 (48.3%)
release 5.0, 83 MHz, PASS   03ce6c4  8d2e9f8  routed 35,864 1.241  0     0.112 13       0    2,634,264 (48.3%)
release 5.0, 90 MHz, PASS   03ce6c4  8d2e9f8  routed 35,864 0.801  0     0.112 13       0    2,634,264 (48.3%)
release 5.0, 75 MHz, PASS   03ce6c4  8d2e9f8  routed 35,864 1.911  0     0.112 13       0    2,634,264 (48.3%)
VC-1 rules, 5.0 flow        54872c7  acca3cb  routed 35,712 0.546  0     0.100 n/r      --   n/r
ECO setup margin 0.5 ns     54872c7  acca3cb+ routed 35,712 0.560  0     0.100 n/r      --   n/r
single-stage tree cells     54872c7  656ad54  routed 35,712 0.573  0     0.112 n/r      --   n/r
release 6.0, 90 MHz, PASS   54872c7  bbff4d4  routed 35,712 0.573  0     0.112 4        0    2,636,248 (48.4%)
release 6.0, 83 MHz, PASS   54872c7  bbff4d4  routed 35,712 1.463  0     0.112 4        0    2,636,248 (48.4%)
release 6.0, 75 MHz, PASS   54872c7  bbff4d4  routed 35,712 2.246  0     0.112 4        0    2,636,248 (48.4%)
6.0 release run, 90 MHz     54872c7  90afccb  routed 35,712 0.573  0     0.112 4        0    2,636,248 (48.4%)
6.0 release run, 83 MHz     54872c7  90afccb  routed 35,712 1.463  0     0.112 4        0    2,636,248 (48.4%)
6.0 release run, 75 MHz     54872c7  90afccb  routed 35,712 2.246  0     0.112 4        0    2,636,248 (48.4%)
release 6.1, 90 MHz, PASS   9a0cf05  d1c4e60  routed 35,462 0.573  0     0.112 4        0    2,636,248 (48.4%)
release 6.1, 83 MHz, PASS   9a0cf05  d1c4e60  routed 35,462 1.463  0     0.112 4        0    2,636,248 (48.4%)
release 6.1, 75 MHz, PASS   9a0cf05  d1c4e60  routed 35,462 2.246  0     0.112 4        0    2,636,248 (48.4%)
=========================== ======== ======== ====== ====== ====== ===== ===== ======== ==== ===================

The last three rows are release 6.1 (``release_6_1.rst``): the three
sign-offs of ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
d1c4e60, on the metal-only ECO of the release 6.0 layout. The cells are
those of the 6.1 RTL's own synthesis; the layout keeps the cells and the
global route of release 6.0, whose overflow the row repeats.

The nine rows before them are release 6.0 (``scan_en_timing.rst``, ``release_6_0.rst``).
The first three are partial sign-off runs (slack, with clocks in the first
and the third) at 11.11 ns: the mended RTL on the release 5.0 flow, whose
tree came out late, the same with the ECO's setup margin at 0.5 ns (0.5597
ns, under the goal of 0.56, and taken back), and the tree built of
single-stage cells, whose layout is the release's. The release rows are
the three sign-offs of ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of bbff4d4, whose layout has the same bytes as the third row; the
own checks after them ran by hand in the same clone, after the port record
was written again, and the three release runs (``--release``) at 90afccb
on the same build (``release_6_0.rst``).

The last seven rows are release 5.0 (``speed_trial_5_0.rst``,
``spares_5_0.rst``, ``power_parts_5_0.rst``, ``release_5_0.rst``). The
first three are partial sign-off runs (slack, power and clocks) at 11.11 ns:
the 4.0 RTL built at 11.11 ns, the same with the tree's slew aim at 0.17 ns,
and the same with the spare sites chosen for the free-running leaf reach
(not released, over the clock power goals). The whole sign-off at 11.11 ns
judged trial A's layout on main and failed only its record check, which had
no rows yet. The release rows are the sign-offs of the clean checkout of
8d2e9f8, whose layout has the same bytes as trial A; the 11.11 and 13.33 ns
runs of its ``make signoff`` were killed for want of memory and run again
by hand on the same build.

The six rows before are release 4.0 (``gating_4_0.rst``, ``power_parts_4_0.rst``,
``release_4_0.rst``). The first three are partial sign-off runs (slack,
power and clocks) of the gated RTL: with the flow of release 3.0, with setup
repaired to 0.3 ns at global route and in the ECO, and with the tree's slew
aim at 0.15 ns, whose layout is the release's. The release rows are ``make
signoff`` from a clean checkout of 67da664 at 12.0 ns and at 13.33 ns, and
the release runs at 8811f63.

The rows from "12.0 ns trial, first" on are release 3.0, the new base of
both grades (``speed_trial.rst``, ``cell_table.rst``, ``release_3_0.rst``).
The two trial rows are the 12.0 ns trial of the rolled-in RTL before and
after the layout's SDC gave ``scan_en`` the room of the shift mode, read in
the flow's report after the tree. The next three routed rows are partial
sign-off runs (slack, clocks, and placement and power in the first) on the
rolled-in RTL and on the RTL with the FIFO and prediction changes. The whole
sign-off of the speed RTL at 95da777 failed only the goals of the ``clk``
windows (3.544 and 1.334 ns, under both), which the insertion target on the
extracted tree then met. The release 3.0 rows are ``make signoff`` from a
clean checkout of 1c9e221 at 12.0 ns and at 13.33 ns, and the release runs
of both configurations on its build at 7eaa9fc (the 12.0 ns figures shown). Cells are those
of synthesis. The trials' cells are the flow's synthesis counts and the
routed rows' the sign-off's.

The two rows of release 2.1 are the read-and-clear ECO
in metal on the release 2.0 layout (``clear_eco.rst``, ``release_2_1.rst``),
with the RTL of 4eb85d9 and ``eco/clear_rtl.patch`` (4eb85d9+) and the cells
of the patched synthesis. The first is ``make signoff`` from a clean
checkout of 6703679, which built the base, checked its DEF against the sum
of the release 2.0 build and made the ECO, and the second the release run on
its build at 0027dd0. Its overflow is that of the ECO's own
global route of the 16 edited nets. The rows of release 2.0 are the new base
with its spares (``spare_plan.rst``, ``release_2_0.rst``). The first is the
whole sign-off of the base whose spare flops had a free-running tree of
their own, which failed the clock power goal (10.59 mW against 8.0) and
the record check, whose rows were still those of release 1.1. The second is
``make signoff`` from a clean checkout of 7f93182, with the spare flops
behind a clock gate, and the third the release run on its build at
ae25f15. Cells are
those of synthesis. The rows of release 1.3 are the FLAG ECO
on the release 1.2 database (``flag_eco.rst``), with the RTL of ed0f75f and
``eco/flag_rtl.patch`` (ed0f75f+) and the cells of the patched synthesis.
The first is ``make signoff`` from a clean checkout of b19c506, before the
configuration set patience 2, and gave SIGNOFF PASS, with 2,393 compare
points of the rtl check on random cycles. The second is ``make signoff`` from a clean checkout of 33fc93e, with
patience 2, and gave the same figures with 195 such points. The release run
judged its build again with ``--release`` at 9817414. The rows of release 1.2 are the ``pclk``
tree ECO on the release 1.1 database (``pclk_eco.rst``), where the overflow
is that of the ECO's incremental global route. The first, with the tree of
trial t4c in the ECO script before it was committed on 0041c49, failed
sign-off's clock slew check (273.79 ps at typical against 150) and was
stopped before DRC. The second is ``make signoff`` from a clean checkout, whose build the
release run judged again with ``--release`` at 9e8c519. The first three rows of release 1.1 are
runs 3, 5 and 6 of ``power_recovery.rst``: the first two were judged by sign-off's
power, clock, slack, electrical and placement checks alone (DRC not run),
and the third is ``make signoff`` from a clean checkout, whose build the
release run judged again with ``--release`` at 54ddd0d (``release_1_1.rst``).
2c18b85+ is that commit with the ECO's NPC spacing (483216d) not yet
committed, and e63f0c4- that commit without the kept port nets, which is
why that run failed sign-off's electrical check on two port buffers. Their
global routes left one track of overflow, which detailed routing cleared. The closure runs are ``make signoff`` in
a clean checkout, with the limits of the RTL freeze. The first failed on one
DRC marker (npc.2) and the second gave SIGNOFF PASS
(``signoff_closure.rst``). The release run judged the second one's build
again with ``--release`` at dc39ffd (``release.rst``). n/r: not recorded. 9dc9bc1+: edits of the
RTL on top of 9dc9bc1 that were not yet committed when the layout was built.
The first sign-off failed on antennas, the second only on 26 unread input
bits, and the third, on the same layout with those bits listed in
``signoff/pending``, ended open. The bits are now allowed in
``signoff/puffin_vld.toml`` (0579214), and the fourth run gave SIGNOFF PASS
on the same layout (``signoff_pass.rst``).

Records
-------

* ``place_full_rtl.rst``: the placed design on the full RTL, with cell counts
  by unit, stage times, the worst paths and the early sign-off runs.
* ``place_density.rst``: the placement density and the south pin groups.
* ``place_slew_repair.rst``: slew misses left by legalization, and the
  second repair.
* ``equiv_placed.rst``: the equivalence proof of the placed netlist against
  the RTL.
* ``checks_bad_inputs.rst``: the CI and floorplan checks on damaged inputs.
* ``route_signoff.rst``: the routed layout, stage times, its figures against
  sign-off's, and the sign-off runs with what failed and how it was fixed.
* ``route_wires.rst``: wire estimates by the kit's RC rules, global-route
  capacity over the VLC tables, and clock-pin slew at the SRAMs.
* ``layout.png``: the routed layout of the last row, drawn from its
  ``6_final.def`` by ``flow/image.tcl`` (``make route``).
* ``own_checks.rst``: the four-state, scan shift and IHP checks on the frozen
  RTL, the stale IHP netlist that the first comparison found, and the
  four-state checks and the IHP comparison of release 3.0 at both grades
  and of 1080292 at the 90 MHz grade.
* ``signoff_pass.rst``: the fourth sign-off, SIGNOFF PASS, with its verdict
  lines.
* ``clock_tree.rst``: the clk tree, fifteen trees on two placements and the
  one kept.
* ``sram_pins.rst``: setup and hold at every SRAM input pin group, and the
  margins that rest on the typical SRAM view.
* ``cell_breakdown.rst``: the cells by kind and stage, the hold margin runs
  and the trim of idle hold buffers.
* ``handoff_views.rst``: the hand-off views, their targets and the view
  check.
* ``ihp_reference.rst``: the IHP reference on the function and logic checks.
* ``signoff_closure.rst``: the closure sign-off, its failed first run and
  the NPC notch fix.
* ``release.rst``: the release 1.0 run and what differed from the closure
  sign-off.
* ``power_recovery.rst``: the power recovery of release 1.1, power by part
  and cells by kind before and after, the new clock gates with their flops
  and duty, what each change gained and lost, and what shows that the
  function did not change.
* ``release_1_1.rst``: the release 1.1 sign-off from a clean checkout and
  the release run.
* ``pclk_eco.rst``: the ``pclk`` tree ECO of release 1.2, its trials, the
  release 1.2 sign-off from a clean checkout and the release run.
* ``spare_plan.rst``, ``pclk_tree.rst``, ``spare_capacity.rst``,
  ``metal_trial.rst``, ``release_2_0.rst``: the release 2.0 base (spares,
  the ``pclk`` tree of the flow, the capacity of the spares, the metal-only
  trial and the release runs).
* ``clear_eco.rst``, ``spare_used.rst``, ``release_2_1.rst``: the release
  2.1 ECO (the change on paper, the stage and its run, the spare report with
  the used spares, the release runs).
* ``speed_trial.rst``, ``cell_table.rst``, ``spare_flop_trial.rst``,
  ``release_3_0.rst``: the release 3.0 base (the 12.0 ns trial and the speed
  changes, the cells by unit and cause, the spare flop trial and the release
  runs).
* ``power_parts_3_0.rst``: the power of the release 3.0 layout by part at
  both grades against release 1.1, the clock tree by branch, the flops
  behind no clock gate by unit and the enable duty of every gate.
* ``verification_3_0.rst``: the verification of release 3.0 (what each
  mutant survivor changed at the ports, the timing case and its cycle table,
  the mutant checks and the sign-off draw of the final commit).
* ``gating_4_0.rst``, ``power_parts_4_0.rst``, ``release_4_0.rst``: the
  release 4.0 base (the candidate survey, the gates and the layout trials at
  12.0 ns, the power by part, tree branch, unit and gate at both grades
  against release 3.0, and the release runs); its cell table and spare flop
  trial are sections of ``cell_table.rst`` and ``spare_flop_trial.rst``.
* ``worklist_5_0.txt``, ``speed_trial_5_0.rst``, ``spares_5_0.rst``,
  ``port_proof_5_0.rst``, ``power_parts_5_0.rst``, ``release_5_0.rst``: the
  release 5.0 base (the worklist and the 11.11 ns trials, the spare sites
  tried for the leaf reach, the SRAM port proof of survivor 27, the power by
  part at three grades against release 4.0, and the sign-off runs); its cell
  table and spare flop trial are sections of ``cell_table.rst`` and
  ``spare_flop_trial.rst``.
* ``scan_en_timing.rst``, ``release_6_0.rst``: the release 6.0 base (the
  scan enable tree timed in the shift mode, the VC-1 rules in the RTL, the
  late tree and its cure, and the sign-off runs).
* ``signoff.csv``: the sign-off figures that the record check compares,
  written by the release 6.0 sign-off, committed at 90afccb (``puffin_vld_90``,
  ``puffin_vld_83`` and ``puffin_vld``, the names of releases 5.0, 4.0, 3.0
  and 2.0 before it) and by the
  release 2.1, 1.3 and 1.2 sign-offs (``puffin_vld_clear_eco``, ``puffin_vld_flag_eco``,
  ``puffin_vld_pclk_eco``), whose configurations are in their commits.
