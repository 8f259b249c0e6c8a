Release 1.1 sign-off
====================

The release 1.1 sign-off is ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of 90d1c35 (RTL ed0f75f) with an empty build folder. It rebuilt
both syntheses, the sky130 layout to GDS and the hand-off views, ran the
whole sky130 sign-off, the IHP reference and the project's own checks, and
took 47.1 minutes on 15 cores. Its routed DEF is the same file as that of
the main build at e63f0c4, so the runs of the power recovery on that layout
(``power_recovery.rst``) read the layout that was signed off.

The sky130 run ended::

    PASS  equiv        6 of 6 items passed, 210 s
    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        45 of 45 items passed, 266 s
    PASS  power        4 of 4 items passed, 389 s
    PASS  clocks       16 of 16 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 567 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  rtl          7 of 7 items passed, 847 s
    PASS  lvs          12 of 12 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=61.308 period_ns=13.33 setup_slack_ns=0.70468 hold_slack_ns=0.078552 ...
    SIGNOFF PASS puffin_vld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ten goals are the two of the bench, the die area of the RTL freeze and
the five of release 1.1 (power, clock power, placed cells and the ``clk``
arrival windows at ss and ff), counted with their bounds. The rtl check
rests 192 of 24,274 compare points on random cycles (2,387 of 24,271 in
release 1.0). The note names FIFO SRAM address pins first, but they are
6 of the 192 (layout note, *Compare points on random cycles*).

The rest of ``make signoff`` passed:

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
IHP reference               11 function and logic checks passed (53,360 cells,
                            mutants 100% and 100%), and the early run on its netlist
                            passed its 4 checks
``check-views``             5 views, every port within 8 ps of the block's timing
                            (largest 7.6 ps, a clock-to-output at ss)
``check-port-record``       the committed record matches the netlists
``xcheck``                  no control output unknown after reset, RTL and netlist
``scan-sim``                8 chains, 7,871 flops shifted through
``compare-ihp``             12 of 12 bench runs give the same lines on both kits
=========================== ==========================================================

``runs/signoff.csv`` is the file that this run wrote, committed as it came.

Release run
-----------

Release 1.1 is commit 54ddd0d. The commits after 90d1c35 up to it change
only records, notes and a report script, so the same clone was brought up
to 54ddd0d and judged again, without a new build, with::

    signoff run signoff/puffin_vld.toml --release -j 8

The run took 30.4 minutes (1,826 s) on 8 cores, with the landing checks of
a fresh clone beside it for the first seven minutes. It ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  slack        45 of 45 items passed, 272 s
    PASS  power        4 of 4 items passed, 404 s
    PASS  clocks       16 of 16 items passed, 450 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  rtl          7 of 7 items passed, 839 s
    PASS  lvs          12 of 12 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1818 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the report was the same as in the sign-off run, the rtl
check's random compare points (192 of 24,274) included. The record check
compared the run with the ``signoff.csv`` that the sign-off run wrote. The
IHP reference and the project's own checks were not run again for the
release. They passed in the sign-off run of ``make signoff`` on the same
build.
