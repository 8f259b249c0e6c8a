Release 5.0 sign-off
====================

Release 5.0 is a new base layout for three grades and a drop-in for release
4.0. Three configurations judge the one routed layout:
``signoff/puffin_vld_90.toml`` at 11.11 ns on the 90 MHz limits,
``signoff/puffin_vld_83.toml`` at 12.0 ns and ``signoff/puffin_vld.toml`` at
13.33 ns. Each has the goals of its grade (power, clock power, placed cells,
the ``clk`` and ``pclk`` windows, die area, bench, and setup at 11.11 and
12.0 ns) and a frozen table against the release 4.0 DEF that keeps ports,
pins, pin order and outline.

Sign-off from a clean checkout
------------------------------

We cloned main at 8d2e9f8 into a fresh folder with an empty ``build/`` and
ran ``make signoff SIGNOFF_FLAGS=--record``. It built the layout, the views
of the three grades, the IHP synthesis and the release 4.0 DEF from commit
8811f63 (sha256 4e0f3449..., the bytes of the release 4.0 build). Its
``6_final.def`` (sha256 b3c8bea9...) equals that of the main build of trial
A and of the build in which the spare flop trial ran, byte for byte.

That ``make signoff`` ran the 11.11 and 12.0 ns sign-offs side by side. The
12.0 ns run passed::

    PASS  frozen       4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 30 passed; not applicable: rebuilt, levels, faults, record

The kernel's out-of-memory killer stopped the 11.11 ns run (its process held
13 GB) beside the 12.0 ns run, a landing-check run on another clone and a
trial sign-off, after 16 of its checks had passed, so the make stopped
there. We then ran the 11.11 ns and 13.33 ns sign-offs by hand in the same
clone on the same build, with ``--record``, and a first try of the two side
by side lost both to the same killer when their routing checks met (a run
holds some 13 GB and its routing check 8 GB more). They then ran one after
the other, and every own check of ``make signoff`` ran beside the 11.11 ns
run, in the order of its recipe. No file of the clone changed, other than
the records that ``--record`` writes. ``make signoff`` now runs the grades
one after another (184b9b8).

At 11.11 ns::

    PASS  frozen       4 of 4 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 1100 s
    PASS  lvs          12 of 12 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 2358 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS puffin_vld_90: 30 passed; not applicable: rebuilt, levels, faults, record

It took 40.0 minutes, with the own checks beside it for 33 of them.

At 13.33 ns::

    PASS  frozen       4 of 4 items passed, 434 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  lvs          12 of 12 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 2178 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: rebuilt, levels, faults, record

It took 36.9 minutes, beside a landing-check run on another clone.

The frozen check found 0 changes in ports, pins, pin order and outline at
every grade.

=================================== ===================== ===================== ===================== ===================== =====================
Figure                              Release 5.0, 11.11 ns Release 4.0, 12.0 ns  Release 5.0, 12.0 ns  Release 4.0, 13.33 ns Release 5.0, 13.33 ns
=================================== ===================== ===================== ===================== ===================== =====================
Setup at ss, func                   +0.801 ns             +0.843 ns             +1.241 ns             +1.956 ns             +1.911 ns
Scan shift setup at ss              +11.569 ns            +11.206 ns            +11.569 ns            +11.206 ns            +11.569 ns
Hold at ff                          +0.112 ns             +0.093 ns             +0.112 ns             +0.093 ns             +0.112 ns
APB input / output hold at ff       +0.139 / +0.246 ns    +0.125 / +0.237 ns    +0.139 / +0.246 ns    +0.125 / +0.237 ns    +0.139 / +0.246 ns
Removal at ff / recovery at ss      +0.209 / +1.711 ns    +0.127 / +2.428 ns    +0.209 / +2.601 ns    +0.127 / +3.758 ns    +0.209 / +3.931 ns
Mean ``clk`` arrival ss / ff        3.747 / 1.425 ns      3.750 / 1.400 ns      3.747 / 1.425 ns      3.750 / 1.400 ns      3.747 / 1.425 ns
Mean ``pclk`` arrival ss / ff       1.390 / 0.481 ns      1.424 / 0.493 ns      1.390 / 0.481 ns      1.424 / 0.493 ns      1.390 / 0.481 ns
Clock pin slew at tt                119.1 ps              111.1 ps              119.1 ps              111.1 ps              119.1 ps
Port registers from the mean        208 ps                184 ps                208 ps                184 ps                208 ps
Power / clock power at ss           61.38 / 7.24 mW       59.69 / 6.93 mW       59.55 / 6.71 mW       57.38 / 6.25 mW       57.26 / 6.05 mW
Placed cells                        49,850                48,276                49,850                48,276                49,850
Synthesized cells                   35,864                35,515                35,864                35,515                35,864
Wire length                         3,549,399 um          3,371,592 um          3,549,399 um          3,371,592 um          3,549,399 um
IR drop at ss                       0.35% (5.6 mV)        0.34% (5.5 mV)        0.34% (5.5 mV)        0.33% (5.4 mV)        0.33% (5.3 mV)
Coverage, lines / branches          99.8 / 99.2%          99.8 / 99.2%          99.8 / 99.2%          99.8 / 99.2%          99.8 / 99.2%
Mutants, all / control              96.7 / 95.0%          96.7 / 95.0%          96.7 / 95.0%          96.7 / 95.0%          96.7 / 95.0%
rtl compare points on random        269 of 24,862         272 of 24,862         269 of 24,862         272 of 24,862         269 of 24,862
=================================== ===================== ===================== ===================== ===================== =====================

The draw left survivors 27 and 96 at every grade. Both have proof entries
in ``make mutant-checks``: 96 as before, and 27 as a port proof entry
(*SRAM port proof of survivor 27*).

Own checks
----------

Every own check of ``make signoff``, in the clone, on the same build:

::

    signoff-ihp          11 of 11 passed; early run 4 of 4
    check-floorplan-4.0  check_floorplan: all checks passed (9 macros as in release 4.0, 8 chains of 8,213 flops)
    check-views          check_views: 15 views in 407 s, PASS
    check-port-record    PASS, doc/port_record_instances.rst matches the netlists
    sram-report-90       SRAM inputs >= +0.700 ns, gate enables >= +0.746 ns (103 gates), slew 0.435 ns at ss, PASS
    sram-report          SRAM inputs >= +1.590 ns, gate enables >= +1.636 ns, PASS
    sram-report-75       SRAM inputs >= +2.920 ns, gate enables >= +2.335 ns, PASS
    scan-sim             check_scan: PASS, 8 chains, 8213 flops
    spare-report         spare_report: OPEN, leaves listed in signoff/pending (67 of 143 clk spare flops)
    xcheck, xcheck-routed check_xprop: PASS on the RTL, the synthesis and 6_final.v, at 13.33, 12.0 and 11.11 ns
    compare-ihp          compare_ihp: PASS, 12 of 12 runs at 13.33, 12.0 and 11.11 ns
    prove-top-store      design proved, control failed as it must
    mutant-checks        12 of 12 at the three grades; 2 of 2 proof entries EQUIVALENT
    gate-duty-all        PASS on the workload and inter runs at 11.11, 12.0 and 13.33 ns, 100 enables each
    gate-duty-bad        PASS, the widened ring entry gate fails the duty check at the three grades
    equiv-releases       EQUIVALENT in each of the three steps, against release 4.0
    equiv-releases-bad   BAD INPUT REFUSED: NOT-EQUIVALENT at a FIFO SRAM data pin
    mutant-proofs-bad    pred_slot_writer_0 refused NOT-EQUIVALENT in the netlist step
    port bad inputs      fifo_read_deselect_1 and fifo_read_clock_wide refused NOT-EQUIVALENT
    cell-table           49,850 placed cells against 48,276 of release 4.0

They took 33.2 minutes and ended with exit 0.

What failed or went unchecked
-----------------------------

* The release runs (``signoff run ... --release``) were not made. The two
  out-of-memory stops cost the time they needed, so the three sign-offs
  above, with ``--record``, are the release's sign-off and
  ``runs/signoff.csv`` holds their figures. The release runs are the first
  item of the next work.
* The 11.11 and 13.33 ns sign-offs and the own checks ran by hand in the
  clean clone after its ``make signoff`` stopped, not in one ``make``
  call.
* The spare report ends OPEN on the free-running leaf reach (67 of the 143
  ``clk`` spare flops beyond 200 um), which ``signoff/pending`` lists.
* Power is the workload at ss only, without glitches, and rests on the
  typical SRAM views and the 4 mW a macro of the limits.
