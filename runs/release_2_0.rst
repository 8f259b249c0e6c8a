Release 2.0 sign-off and release runs
=====================================

Release 2.0 is the new base with spare clusters, the revision byte and the
``pclk`` tree of the flow, on the RTL frozen at 4eb85d9. Its configuration
(``signoff/puffin_vld.toml``) adds to the locked limits the goals of release
1.3 (power, clock power, placed cells with the spares, the ``clk`` and
``pclk`` windows) and a frozen table against the final DEF of release 1.3,
which ``make release-1.3`` builds from commit 9817414, keeping ports, pins,
pin order and outline.

Sign-off from a clean checkout
------------------------------

We cloned main at 7f93182 into a fresh folder with an empty ``build/`` and
ran ``make signoff SIGNOFF_FLAGS=--record``. The first attempt built the
base, the views, the IHP synthesis and the release 1.3 DEF, and then
stopped in sign-off when the disk filled up (``No space left on device``,
every check that had started ended as ERROR). We freed the disk and ran the
same command again in the same checkout, which went on from the sign-off
step. Its layout is byte for byte the DEF of the main build of d27a740, and
the release 1.3 DEF is the one that the earlier build of release 1.3 gave.

::

    PASS  frozen       4 of 4 items passed, 346 s
    PASS  rtl          7 of 7 items passed, 923 s
    PASS  lvs          12 of 12 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1819 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: rebuilt, levels, faults, record

================================== =================== ====================
Figure                             Release 1.3         Release 2.0
================================== =================== ====================
Setup at ss, func                  +0.705 ns           +0.533 ns
Scan shift setup at ss             +11.919 ns          +10.369 ns
Hold at ff                         +0.079 ns           +0.074 ns
APB input / output hold at ff      +0.088 / +0.258 ns  +0.090 / +0.237 ns
Removal at ff / recovery at ss     +0.208 / +4.201 ns  +0.163 / +2.732 ns
Mean ``clk`` arrival ss / tt / ff  3.782 / 2.117 /     3.822 / 2.139 /
                                   1.424 ns            1.442 ns
Mean ``pclk`` arrival ss / tt / ff 1.433 / 0.758 /     1.405 / 0.744 /
                                   0.494 ns            0.486 ns
Clock pin slew at tt               n/r                 121 ps
Power / clock power at ss          61.3 / 7.37 mW      61.7 / 7.72 mW
Placed cells                       45,453              47,677
Synthesized cells                  36,063              36,332
IR drop at ss                      0.35%               0.35% (5.6 mV)
Coverage, lines / branches         99.8 / 99.1%        99.8 / 99.1%
Mutants, all / control             100 / 100%          100 / 100%
Frozen against the release before  against 1.2         against 1.3: 0
                                                       changes of ports,
                                                       pins, pin order,
                                                       outline
================================== =================== ====================

The IHP reference and the project's own checks ran after it in the same
make call:

================================ =====================================================
Check                            Result
================================ =====================================================
IHP reference                    SIGNOFF PARTIAL, 11 of 11 checks passed (function and
                                 logic); its constraints 4 of 4 on the early run
``make check-views``             5 views PASS, the largest difference 32.0 ps of hold
                                 on ``pwrite`` at ss
``make check-port-record``       PASS
``make sram-report``             SRAM inputs +0.666 ns, gate enables +1.314 ns, slew
                                 0.366 / 0.218 / 0.161 ns, PASS
``make scan-sim``                PASS, 8 chains, 8,024 flops
``make check-floorplan-1.3``     all checks passed, 9 macros as in release 1.3
``make spare-report``            PASS, 122 complete clusters, worst 188.9 um
``make spare-capacity``          the release 1.3 change does not fit (504 um)
``make xcheck``,                 PASS on RTL, the synthesized and the routed netlist
``make xcheck-routed``
``make compare-ihp``             PASS, 12 of 12 runs
``make prove-top-store``         PASS, the control copy fails as it must
================================ =====================================================

The SRAM report stopped at 7f93182 on the spare clock gate, whose enable
follows ``scan_en`` and has no path in the functional mode (``clock gate
clk_spare_gate: no setup path to its enable at slow``). It now reports that
gate as held by ``scan_en`` (fdd989d), and the own checks from the SRAM
report on ran again in the same checkout at fdd989d, whose layout inputs
are those of 7f93182.

``runs/signoff.csv`` holds the 15 figures of this run for ``puffin_vld``.

Release run
-----------

``signoff run signoff/puffin_vld.toml --release -j 8`` on the build of
this sign-off at ae25f15, the commit of the release notes, judged the same
layout with the release bars, nothing open::

    PASS  drc          3 of 3 items passed, 2038 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld: 31 passed; not applicable: rebuilt, levels, faults

It took 34.1 minutes, beside the two sign-off runs of the metal-only trial,
and every figure equals that of the sign-off run (setup +0.533 ns, hold
+0.074 ns, power 61.728 mW, clock power 7.718 mW, 47,677 placed cells).
Release 2.0 is commit ae25f15. The landing checks (``make ci``) passed in
a fresh clone of ae25f15 in 8.1 minutes.

What failed or went unchecked
-----------------------------

* The first sign-off attempt stopped on a full disk and was run again in
  the same checkout, not in a fresh one.
* Every figure that rests on the SRAMs' timing or power is from their
  typical views.
* The metal-only trial is judged outside the release sign-off
  (*Metal-only trial edits on the release 2.0 base*).
