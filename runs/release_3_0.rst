Release 3.0 sign-off and release runs
=====================================

Release 3.0 is a new base layout for the SoC's 83 MHz bin that also signs
off at 75 MHz, a drop-in for release 2.1. Two configurations judge the one
routed layout: ``signoff/puffin_vld_83.toml`` at 12.0 ns on the grade's
limits and ``signoff/puffin_vld.toml`` at 13.33 ns on the original ones.
Each has the goals of its grade (power, clock power, placed cells, the
``clk`` and ``pclk`` windows, die area, bench) and a frozen table against the
release 2.1 DEF that keeps ports, pins, pin order and outline.

Sign-off from a clean checkout
------------------------------

We cloned main at 1c9e221 into a fresh folder with an empty ``build/`` and
ran ``make signoff SIGNOFF_FLAGS=--record``. It built the layout, the views,
the IHP synthesis, the release 2.1 DEF from commit 0027dd0 (sha256
10efe48f..., the bytes of the release 2.1 build) and the cell reference,
and its ``6_final.def`` equals that of the main build byte for byte
(sha256 34a6bd2f...). At 12.0 ns::

    PASS  frozen       4 of 4 items passed, 387 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  lvs          12 of 12 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 2188 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 30 passed; not applicable: rebuilt, levels, faults, record

At 13.33 ns::

    PASS  frozen       4 of 4 items passed, 405 s
    PASS  rtl          7 of 7 items passed, 1076 s
    PASS  lvs          12 of 12 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 2238 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order and outline at
both grades.

=================================== ===================== ===================== =====================
Figure                              Release 2.1, 13.33 ns Release 3.0, 12.0 ns  Release 3.0, 13.33 ns
=================================== ===================== ===================== =====================
Setup at ss, func                   +0.532 ns             +0.958 ns             +1.760 ns
Scan shift setup at ss              +10.366 ns            +11.055 ns            +11.055 ns
Hold at ff                          +0.074 ns             +0.104 ns             +0.104 ns
APB input / output hold at ff       +0.090 / +0.237 ns    +0.131 / +0.251 ns    +0.131 / +0.251 ns
Removal at ff / recovery at ss      +0.163 / +2.729 ns    +0.161 / +2.243 ns    +0.161 / +3.573 ns
Mean ``clk`` arrival ss / ff        3.822 / 1.442 ns      3.689 / 1.398 ns      3.689 / 1.398 ns
Mean ``pclk`` arrival ss / ff       1.405 / 0.487 ns      1.420 / 0.493 ns      1.420 / 0.493 ns
Clock pin slew at tt                122 ps                122.9 ps              122.9 ps
Port registers from the mean        246 ps                163 ps                163 ps
Power / clock power at ss           61.7 / 7.72 mW        64.0 / 8.23 mW        61.3 / 7.41 mW
Placed cells                        47,677                48,817                48,817
Synthesized cells                   36,472 (patched)      36,882                36,882
Wire length                         3,366,729 um          3,395,080 um          3,395,080 um
IR drop at ss                       0.35% (5.6 mV)        0.36% (5.8 mV)        0.35%
Coverage, lines / branches          99.8 / 99.1%          99.8 / 99.2%          99.8 / 99.2%
Mutants, all / control              100 / 100%            96.7 / 90.0%          96.7 / 90.0%
rtl compare points on random        218                   273 of 24,862         273 of 24,862
=================================== ===================== ===================== =====================

The IHP reference and the project's own checks ran after the two sign-offs
in the same make call:

::

    check-floorplan-2.1  PASS, 9 macros as in release 2.1, 8 chains of 8,219 flops
    check-views          PASS, 10 views in 261 s
    check-port-record    PASS, doc/port_record_instances.rst matches the netlists
    sram-report          SRAM inputs >= +0.796 ns, gate enables >= +1.200 ns, slew 0.292 ns at ss, PASS
    sram-report-75       SRAM inputs >= +2.126 ns, gate enables >= +2.530 ns, PASS
    scan-sim             check_scan: PASS, 8 chains, 8219 flops
    spare-report         spare_report: PASS, worst logic cell 184.2 um from a complete cluster
    xcheck, xcheck-routed check_xprop: PASS on the RTL, the synthesis and 6_final.v
    compare-ihp          compare_ihp: PASS, 12 of 12 runs pass on both kits with the same bench lines
    prove-top-store      control copy FAIL, design PASS (abc pdr)
    signoff-ihp          11 of 11 passed; early run 4 of 4
    cell-table           48,817 placed cells against 48,637 of the reference

The whole call took 109.2 minutes.

Mutants
-------

Both draws caught their bars. At 12.0 ns three mutants survived:

- ``rtl/puffin_scan.v:204``, bit 1 of ``left_words[n]`` stuck at 1, in the
  choice of the placed bank with the fewest words left. By reasoning it only
  changes the order in which placed banks write their words, which the
  bench does not see at its ports when no bank waits on another. Unchanged
  logic of release 2.1.
- ``rtl/puffin_pred.v:320``, the test that the corner predictor needs
  scaling stuck at 1 (``need_b``). By reasoning scaling a value by its own
  quantizer gives it back, so the mutant only adds a lane pass. A speed
  change moved the test into the setup slot's registered copy.
- ``rtl/puffin_vlc.v:345``, ``~empty_block`` stuck at 1 in the first-symbol
  strobe (``blk_first``). Unchanged logic.

The bench is the locked one, so a better test for them is not ours to add
to it. They are listed in the README.

Release runs
------------

We committed the ``runs/signoff.csv`` rows of both configurations as
7eaa9fc, cloned it beside the sign-off checkout with ``build/`` linked to
that build, and ran ``signoff run CONFIG --release`` on each, the two side
by side (``-j 8`` and ``-j 6``):

::

    PASS  drc          3 of 3 items passed, 2560 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 31 passed; not applicable: rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2427 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld: 31 passed; not applicable: rebuilt, levels, faults

They took 42.8 and 41.0 minutes, and every figure of their reports equals
that of the sign-off run but the time of the RTL simulation. The landing checks (``make ci``) passed in a fresh clone of
6d10a22 in 13.9 minutes, beside the release runs.

What was not checked
--------------------

- The spare flop trial is not part of the release (``spare_flop_trial.rst``).
- The four-state check and the IHP comparison simulate at 13.33 ns only.
- The survivors above are not proved to change no output.
