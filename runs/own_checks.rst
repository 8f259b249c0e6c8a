Own checks on the frozen RTL
============================

We ran the project's three checks of its own on the RTL of d7ec242 after the
fourth sign-off, with ``make xcheck scan-sim compare-ihp``.

=========================== ======================================================= ======
Check                       Result                                                  Time
=========================== ======================================================= ======
Four-state (``xcheck``)     no control output unknown after reset, RTL and netlist  1 s
Scan shift (``scan-sim``)   8 chains, 7,871 flops, every chain shifts on the        4 s
                            routed netlist (``6_final.v``)
IHP against sky130          12 of 12 bench runs pass on both synthesized netlists   27 s
(``compare-ihp``)           with the same printed lines and cycle counts
=========================== ======================================================= ======

The first run of the IHP comparison failed. Six runs printed different cycle
counts, and the ``tables`` run hung on the IHP netlist after 35 results::

    +test=tables   FAIL  ... ihp BENCH FAIL; ... watchdog: no transfer for 5000 cycles
    +test=headers  FAIL  ... sky130 'CYCLES 806 clk cycles ...', ihp 'CYCLES 807 clk cycles ...'

The IHP netlist in the build folder had been synthesized before the last
back-end changes, since nothing had asked for ``synth-ihp`` since then, and
the check took whatever netlist it found. The hang is the one that those
changes fixed. The check now depends on both synthesis targets, which redo
themselves when their inputs change, and the run that followed resynthesized
the IHP netlist (55,782 cells) and passed. The scan chains have the lengths
85, 1112, 1112, 1112, 1112, 1113, 1113 and 1112, chain 0 on ``pclk``.

Not covered: the four-state check runs one block at zero delay, the scan check
covers shift only (no capture or fault coverage), and the comparison is at
zero delay on the synthesized netlists.

Both grades
-----------

Release 3.0 is signed off at 12.0 ns and at 13.33 ns, but the four-state
check and the IHP comparison ran ``clk`` at 13.33 ns alone. The four-state
testbench sets its clock by a constant (``CLK_HALF``, 6.665 ns), and the IHP
comparison passed no period, so the top-level testbench took its default of
13.33 ns.

The checks now take the ``clk`` period from a design file (``CHECK_DESIGN``,
by default ``design.json``). The IHP comparison passes ``+period_ns`` on
every run and writes the period beside each log. The four-state testbench
first ran as a copy with ``CLK_HALF`` set to half the period, since the
testbench lock held it. The lock no longer holds the testbenches, so the testbench
now takes ``+period_ns`` and prints it, and the script fails a run whose
printed period is not the design file's. ``xcheck-83``,
``xcheck-routed-83`` and ``compare-ihp-83`` run with
``designs/puffin_vld_83.json`` and write to ``build/checks/puffin_vld_83/``,
next to the 13.33 ns folders. ``make signoff`` runs all six targets and
``make ci`` runs ``xcheck`` and ``xcheck-83``.

We ran the six targets one after the other on the release 3.0 build (RTL
of fd681b2, ``6_final`` and both syntheses), with 4 threads. Times are those
of the make target:

==================== ======== ===================================================== ======
Target               ``clk``  Result line                                           Time
==================== ======== ===================================================== ======
``xcheck``           13.33 ns ``check_xprop: PASS at clk 13.33 ns``                  0.9 s
``xcheck-83``        12.0 ns  ``check_xprop: PASS at clk 12.0 ns``                   1.0 s
``xcheck-routed``    13.33 ns ``check_xprop: PASS at clk 13.33 ns``                  3.5 s
``xcheck-routed-83`` 12.0 ns  ``check_xprop: PASS at clk 12.0 ns``                   3.5 s
``compare-ihp``      13.33 ns 12 of 12 runs pass on both kits with the same bench   12.0 s
                              lines at clk 13.33 ns, in 12 s
``compare-ihp-83``   12.0 ns  12 of 12 runs pass on both kits with the same bench   14.1 s
                              lines at clk 12.0 ns, in 14 s
==================== ======== ===================================================== ======

Every four-state run, on the RTL, the synthesized and the routed netlist at
both grades, ended with::

    XCHECK 500 clk cycles checked, 23 of 23 results, 8 of 8 rows, 3 beats
    XCHECK PASS

The figures of the IHP comparison are the same at both grades
(``cycles_per_mb`` 49.3 and ``block_gap_cycles`` 1 in the workload run). The
APB side runs at 20 ns at both grades, so an access takes more ``clk``
cycles at 12.0 ns, and the last transfer of a run comes later:

=================== ============================ ===========================
Run                 ``CYCLES`` at 13.33 ns       ``CYCLES`` at 12.0 ns
=================== ============================ ===========================
workload            7,468                        7,475
shortblk            11,925 (15,455 with the      11,945 (15,674 with the
                    timing case)                 timing case)
stalls, seed 1      18,373                       18,373
stalls, seed 2      18,274                       18,274
escapes             2,459                        2,466
tables              23,062                       23,069
headers             806                          813
bitplane            21,620                       21,634
inter               3,786                        3,793
edges               5,474                        5,481
apb                 6,428                        6,462
resets              15,775                       16,562
=================== ============================ ===========================

The shortblk run later went on with the timing case (*Verification of
release 3.0*). At 88d6a4f all six targets passed again on that bench,
the IHP comparison in 20 s at 13.33 ns and 19 s at 12.0 ns, with the
shortblk counts in parentheses above and every other count as before.

The two ``stalls`` runs end on the same cycle at both grades, and their
``stalls`` lines differ (``results held 1011`` at 13.33 ns, 1062 at
12.0 ns). The commit handshake of the ``resets`` run reads idle after 19
``clk`` cycles at 13.33 ns and after 20 at 12.0 ns.

The bad inputs ran on the new scripts (*Four-state, scan and IHP checks*,
section "Failure trials"). The release 1.3 layout netlist failed at 12.0 ns
with ``scan_out`` unknown from the first check, every 12 ns after it::

    check_xprop netlist: XCHECK ERROR 84.000 ns: control unknown: bs_ready 0 cmd_ready 0 res_valid 0 coef_valid 0 coef_last 0 scan_out xx0xxxx0
    check_xprop netlist: XCHECK ERROR 96.000 ns: control unknown: bs_ready 0 cmd_ready 0 res_valid 0 coef_valid 0 coef_last 0 scan_out xx0xxxx0
    check_xprop: FAIL at clk 12.0 ns (netlist)

At 13.33 ns it failed as before, first at 93.310 ns. A testbench copy that
ignores ``+period_ns`` failed both runs at 12.0 ns ("the bench ran clk at
[13.33] ns, not 12.0 ns"), and a design file with no ``clk`` entry stopped
both checks before any run. The four ``xcheck`` targets were run again on
the testbench with ``+period_ns`` and passed, with the same lines. The 13.33 ns logs compared at 12.0 ns
failed every run (``sky130 ran at clk 13.33 ns``), and a 12.0 ns IHP log
with ``block_gap_cycles`` 1 changed to 2 failed at line 2.

Not covered: both grades run at zero delay, and at 12.0 ns the ``pclk``
edges meet only three ``clk`` phases a seed. No log of the top-level
testbench names its period, so the table above is the only sign that the
runs took it.

90 MHz grade
------------

Release 5.0 adds a grade at 11.11 ns, and the layout is built at it.
``xcheck-90``, ``xcheck-routed-90`` and ``compare-ihp-90`` run with
``designs/puffin_vld_90.json``, a copy of the 83 MHz design file with
``clk`` at 11.11 ns, and write to ``build/checks/puffin_vld_90/``. We built
the layout and both syntheses at 1080292 (``make route synth-ihp``, 8.4
minutes on 4 threads) and ran the targets of all three grades one after the
other with 4 threads. Other runs shared the machine (load 8 to 24 on 15
cores), so the times are upper bounds:

==================== ======== ===================================================== ======
Target               ``clk``  Result line                                           Time
==================== ======== ===================================================== ======
``xcheck-90``        11.11 ns ``check_xprop: PASS at clk 11.11 ns``                  1.3 s
``xcheck-routed``    13.33 ns ``check_xprop: PASS at clk 13.33 ns``                  4 s
``xcheck-routed-83`` 12.0 ns  ``check_xprop: PASS at clk 12.0 ns``                   4 s
``xcheck-routed-90`` 11.11 ns ``check_xprop: PASS at clk 11.11 ns``                  4 s
``compare-ihp``      13.33 ns 12 of 12 runs pass on both kits with the same bench   12 s
                              lines at clk 13.33 ns
``compare-ihp-83``   12.0 ns  the same at clk 12.0 ns                               13 s
``compare-ihp-90``   11.11 ns the same at clk 11.11 ns                              14 s
==================== ======== ===================================================== ======

Every four-state run at 11.11 ns printed ``XCHECK clk period 11.110 ns`` and
ended with the same two lines as at the other grades. The IHP comparison
gave ``cycles_per_mb`` 49.3 and ``block_gap_cycles`` 1 in the workload run
at every grade. The last transfer comes later as ``clk`` gets faster against
the 20 ns APB clock:

=================== ============ ============ ============
Run                 13.33 ns     12.0 ns      11.11 ns
=================== ============ ============ ============
workload            7,468        7,475        7,480
shortblk            15,455       15,674       15,855
stalls, seed 1      18,373       18,373       18,404
stalls, seed 2      18,274       18,274       18,274
escapes             2,459        2,466        2,471
tables              23,062       23,069       23,074
headers             806          813          818
bitplane            21,620       21,634       21,646
inter               3,786        3,793        3,798
edges               5,474        5,481        5,486
apb                 6,428        6,462        6,489
resets              15,775       16,562       17,214
=================== ============ ============ ============

The counts at 13.33 and 12.0 ns equal those of 88d6a4f. At 11.11 ns the
first stalls run ends 31 cycles later, with ``results held 1055`` against
1062 at 12.0 ns, and the commit handshake of the resets run reads idle after
22 ``clk`` cycles.

The bad inputs of the 90 MHz targets are in *Four-state, scan and IHP
checks* (section "Failure trials"). A testbench copy that ignores
``+period_ns`` failed both runs ("the bench ran clk at [13.33] ns, not
11.11 ns"). The routed netlist with ``u_ctl.res_valid`` as an ``sdfxtp_1``
without reset failed with ``res_valid`` unknown from the first check::

    check_xprop netlist: XCHECK ERROR 88.880 ns: control unknown: bs_ready 0 cmd_ready 0 res_valid x coef_valid 0 coef_last 0 scan_out 00000000
    check_xprop netlist: XCHECK ERROR 99.990 ns: control unknown: bs_ready 0 cmd_ready 0 res_valid x coef_valid 0 coef_last 0 scan_out 00000000

The 12.0 ns logs compared at 11.11 ns failed every run (``sky130 ran at clk
12.0 ns``).

Not covered: every grade runs at zero delay, and no log of the top-level
testbench names its period, so the column of 11.11 ns above is again the
only sign that the runs took it.
