Release 4.0 sign-off and release runs
=====================================

Release 4.0 is a new base layout for both grades, within the power of the
75 MHz part of release 2.1 at 12.0 ns, and a drop-in for release 3.0. Two
configurations judge the one routed layout: ``signoff/puffin_vld_83.toml``
at 12.0 ns on the grade's limits and ``signoff/puffin_vld.toml`` at 13.33 ns
on the original ones. Each has the goals of its grade (power, clock power,
placed cells, the ``clk`` and ``pclk`` windows, die area, bench, and setup
at 12.0 ns) and a frozen table against the release 3.0 DEF that keeps ports,
pins, pin order and outline.

Sign-off from a clean checkout
------------------------------

We cloned main at 67da664 into a fresh folder with an empty ``build/`` and
ran ``make signoff SIGNOFF_FLAGS=--record``. It built the layout, the views,
the IHP synthesis, the release 3.0 DEF from commit 7eaa9fc (sha256
34a6bd2f..., the bytes of the release 3.0 build) and the cell reference,
and its ``6_final.def`` equals that of the main build at 4865e09 byte for
byte. At 12.0 ns::

    PASS  frozen       4 of 4 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 1060 s
    PASS  lvs          12 of 12 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 2343 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 30 passed; not applicable: rebuilt, levels, faults, record

At 13.33 ns::

    PASS  frozen       4 of 4 items passed, 451 s
    PASS  rtl          7 of 7 items passed, 1046 s
    PASS  lvs          12 of 12 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 2367 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in ports, pins, pin order and outline at
both grades.

=================================== ===================== ===================== ===================== =====================
Figure                              Release 3.0, 12.0 ns  Release 4.0, 12.0 ns  Release 3.0, 13.33 ns Release 4.0, 13.33 ns
=================================== ===================== ===================== ===================== =====================
Setup at ss, func                   +0.958 ns             +0.843 ns             +1.760 ns             +1.956 ns
Scan shift setup at ss              +11.055 ns            +11.206 ns            +11.055 ns            +11.206 ns
Hold at ff                          +0.104 ns             +0.093 ns             +0.104 ns             +0.093 ns
APB input / output hold at ff       +0.131 / +0.251 ns    +0.125 / +0.237 ns    +0.131 / +0.251 ns    +0.125 / +0.237 ns
Removal at ff / recovery at ss      +0.161 / +2.243 ns    +0.127 / +2.428 ns    +0.161 / +3.573 ns    +0.127 / +3.758 ns
Mean ``clk`` arrival ss / ff        3.689 / 1.398 ns      3.750 / 1.400 ns      3.689 / 1.398 ns      3.750 / 1.400 ns
Mean ``pclk`` arrival ss / ff       1.420 / 0.493 ns      1.424 / 0.493 ns      1.420 / 0.493 ns      1.424 / 0.493 ns
Clock pin slew at tt                122.9 ps              111.1 ps              122.9 ps              111.1 ps
Port registers from the mean        163 ps                184 ps                163 ps                184 ps
Power / clock power at ss           64.0 / 8.23 mW        59.69 / 6.93 mW       61.3 / 7.41 mW        57.38 / 6.25 mW
Placed cells                        48,817                48,276                48,817                48,276
Synthesized cells                   36,882                35,515                36,882                35,515
Wire length                         3,395,080 um          3,371,592 um          3,395,080 um          3,371,592 um
IR drop at ss                       0.36% (5.8 mV)        0.34% (5.5 mV)        0.35%                 0.33% (5.4 mV)
Coverage, lines / branches          99.8 / 99.2%          99.8 / 99.2%          99.8 / 99.2%          99.8 / 99.2%
Mutants, all / control              96.7 / 90.0%          96.7 / 95.0%          96.7 / 90.0%          96.7 / 95.0%
rtl compare points on random        273 of 24,862         272 of 24,862         273 of 24,862         272 of 24,862
=================================== ===================== ===================== ===================== =====================

The release draw left survivors 27 and 96 at both grades (*Four-state, scan
and IHP checks*, section "Mutant checks", for how each is taken).

The IHP reference ran after the two sign-offs in the same make call, and so
did the project's own checks until the top store proof stopped it (section
"What failed or went unchecked"). With that proof's set-up mended at
76c60ba, the IHP reference and every own check of ``make signoff`` ran again
on the same build at 8811f63, in 31 minutes beside the release runs:

::

    signoff-ihp          11 of 11 passed; early run 4 of 4
    check-floorplan-3.0  check_floorplan: all checks passed (9 macros as in release 3.0, 8 chains of 8,217 flops)
    check-views          check_views: 10 views in 270 s, PASS
    check-port-record    PASS, doc/port_record_instances.rst matches the netlists
    sram-report          SRAM inputs >= +0.714 ns, gate enables >= +1.130 ns (103 gates), slew 0.292 ns at ss, PASS
    sram-report-75       SRAM inputs >= +2.044 ns, gate enables >= +2.460 ns, PASS
    scan-sim             check_scan: PASS, 8 chains, 8217 flops
    spare-report         spare_report: OPEN, leaves listed in signoff/pending
    xcheck, xcheck-routed check_xprop: PASS on the RTL, the synthesis and 6_final.v, at 13.33 and 12.0 ns
    compare-ihp          compare_ihp: PASS, 12 of 12 runs at 13.33 ns and at 12.0 ns
    prove-top-store      control copy FAIL, design PASS (abc pdr)
    mutant-checks        12 of 12 at both grades; 1 of 1 proof entry EQUIVALENT
    gate-duty-all        PASS on the workload and inter runs at 12.0 and 13.33 ns, 100 enables each
    gate-duty-bad        PASS, the widened ring entry gate fails the duty check at both grades
    equiv-releases       EQUIVALENT in each of the three steps
    equiv-releases-bad   BAD INPUT REFUSED: NOT-EQUIVALENT at a FIFO SRAM data pin
    mutant-proofs-bad    pred_slot_writer_0 refused NOT-EQUIVALENT in the netlist step
    cell-table           48,276 placed cells against 48,817 of release 3.0

Release runs
------------

After the records commit 8811f63 we ran ``signoff run ... --release`` on
both configurations, on the build of the clean checkout, whose layout inputs
8811f63 does not change.

::

    PASS  frozen       4 of 4 items passed, 607 s
    PASS  rtl          7 of 7 items passed, 1244 s
    PASS  lvs          12 of 12 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 2642 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld: 31 passed; not applicable: rebuilt, levels, faults

::

    PASS  frozen       4 of 4 items passed, 492 s
    PASS  rtl          7 of 7 items passed, 1091 s
    PASS  lvs          12 of 12 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 2483 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 31 passed; not applicable: rebuilt, levels, faults

The 13.33 ns run took 44.8 minutes and the 12.0 ns run 42.1 minutes. The first 12.0 ns run, started beside
it and beside the own checks, was stopped by the kernel's out-of-memory
killer after 11.6 minutes (its process held 13 GB), with every check up to
``macros`` passed. It was run again with only the landing checks beside it.
Every figure of both runs equals that of the clean-checkout sign-off.

What failed or went unchecked
-----------------------------

* The own checks of the clean-checkout run stopped at the top store proof.
  The column registers, written on six gated clocks, were read by the
  proof's front end as one memory that its memory mapping could not turn
  into flops, so they kept a state of their own on each side and the proof
  ended in a counterexample at its first step. 76c60ba reads every array as
  registers, and the proof passed again with its control failing. The own
  checks were then run again in full on the same build at 8811f63, which
  changes no input of the layout, not in a second clean checkout.
* The spare report ends OPEN on the free-running leaf reach (74 of the 150
  ``clk`` spare flops beyond 200 um), which ``signoff/pending`` lists.
* Survivor 27 of the draw has neither a failing check nor a proof.
* The rtl check left 272 of 24,862 compare points to random cycles, the
  FIFO SRAM addresses among them.
* Power is the workload at ss only, without glitches, and rests on the
  typical SRAM views and the 4 mW a macro of the limits.
* The new enables' own slack is +4.410 ns (ring) and +5.045 ns (columns) at
  12.0 ns, and none of their start registers (``out_count``, ``ring_write``,
  ``fin_sel``, ``dc_ok``, ``need_v``, ``v_done``, the job count, ``f_intra``,
  ``f_kind``) starts one of the 40 worst paths of the release 3.0 tree at
  12.0 ns. Whether any other path through them had under 1.5 ns in release
  3.0 was not read path by path.
