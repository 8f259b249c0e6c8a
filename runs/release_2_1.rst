Release 2.1 sign-off and release runs
=====================================

Release 2.1 is the read-and-clear of STATUS counter 0 and revision 0x02,
made in metal and vias alone on the routed layout of release 2.0
(*Read-and-clear ECO for release 2.1*). Its configuration
(``signoff/puffin_vld_clear_eco.toml``) judges the ECO layout ``7_final``
against the patched copy of the RTL, model and benches, with every goal of
release 2.0 (power, clock power, placed cells, the ``clk`` and ``pclk``
windows, die area, bench) and a frozen table against the release 2.0 DEF
that keeps ports, pins, pin order, outline and base layers.

Sign-off from a clean checkout
------------------------------

We cloned main at 6703679 into a fresh folder with an empty ``build/`` and
ran ``make signoff SIGNOFF_FLAGS=--record``. It built the 2.0 base from the
2.0 scripts, whose ``6_final.def`` had the sha256 of the release 2.0 build
(f8f0b2d0...), made the ECO, whose ``7_final.def`` equals that of the main
build byte for byte, and the views and both syntheses of the patched copy::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  rtl          7 of 7 items passed, 1034 s
    PASS  lvs          12 of 12 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 2020 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld_clear_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 cells added, removed, moved or resized and 14 nets
routed again (the 16 edited nets less the two that the revision moves left
empty).

================================== =================== ====================
Figure                             Release 2.0         Release 2.1
================================== =================== ====================
Setup at ss, func                  +0.533 ns           +0.532 ns
Scan shift setup at ss             +10.369 ns          +10.366 ns
Hold at ff                         +0.074 ns           +0.074 ns
APB input / output hold at ff      +0.090 / +0.237 ns  +0.090 / +0.237 ns
Removal at ff / recovery at ss     +0.163 / +2.732 ns  +0.163 / +2.729 ns
Mean ``clk`` arrival ss / tt / ff  3.822 / 2.139 /     3.822 / 2.139 /
                                   1.442 ns            1.442 ns
Mean ``pclk`` arrival ss / tt / ff 1.405 / 0.744 /     1.405 / 0.744 /
                                   0.486 ns            0.487 ns
Clock pin slew at tt               121 ps              122 ps
Power / clock power at ss          61.7 / 7.72 mW      61.7 / 7.72 mW
Placed cells                       47,677              47,677
Synthesized cells                  36,332              36,472 (patched copy)
Wire length                        3,365,800 um        3,366,729 um
IR drop at ss                      0.35%               0.35% (5.6 mV)
Coverage, lines / branches         99.8 / 99.1%        99.8 / 99.1%
Mutants, all / control             100 / 100%          100 / 100%
Largest counter 0 read in a run    3                   3 (across a
                                                       read-and-clear)
================================== =================== ====================

The IHP reference and the project's own checks ran after it in the same
make call:

================================ =====================================================
Check                            Result
================================ =====================================================
IHP reference of the patched     SIGNOFF PARTIAL, 11 of 11 checks passed (function and
copy                             logic); its constraints 4 of 4 on the early run
``make eco-base-moved``          the stage stopped on the base with one cell moved
``make check-views``             5 views PASS, the largest difference 32.1 ps of hold
                                 on ``pwrite`` at ss
``make check-port-record``       PASS, revision 0x02, ID read 0x50560102 in the three
                                 netlists, five spares in use
``make sram-report``             SRAM inputs +0.666 ns, gate enables +1.314 ns, slew
                                 0.366 / 0.218 / 0.161 ns, PASS; the bitplane unit's
                                 gate +4.259 ns (+4.901 in 2.0), as its enable reads
                                 ``u_ctl._0007_``, which the ECO gave a load 245 um away
``make scan-sim``                PASS, 8 chains, 8,024 flops
``make spare-report``            PASS with the five used spares, 121 complete clusters
                                 left, worst 344.8 um
``make spare-used-trials``       every bad list failed as listed
``make clear-checks``            four-state check PASS on the patched RTL and its
                                 synthesis; IHP comparison PASS, 12 of 12 runs on the
                                 routed netlist and the IHP synthesis
``make bench-moved-clear``       PASS, 12 of 12 runs fail exactly at the 20 listed
                                 expectations on the release 2.0 RTL
``make clear-equiv``             EQUIVALENT, ``7_final.v`` against the patched RTL
``make prove-top-store``         PASS, the control copy fails as it must
``make xcheck-routed``           PASS on the patched RTL and ``7_final.v``
================================ =====================================================

The whole make call took 60.2 minutes. ``runs/signoff.csv`` holds the 15
figures of this run for ``puffin_vld_clear_eco``.

Release run
-----------

``signoff run signoff/puffin_vld_clear_eco.toml --release -j 8`` on the
build of this sign-off at 0027dd0, the commit of the release notes, judged
the same layout with the release bars, nothing open::

    PASS  rtl          7 of 7 items passed, 1167 s
    PASS  lvs          12 of 12 items passed, 1350 s
    PASS  drc          3 of 3 items passed, 2260 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld_clear_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 38.2 minutes, beside the landing checks in a fresh clone of
0027dd0, and every figure equals that of the sign-off run (setup +0.532 ns,
hold +0.074 ns, power 61.730 mW, 47,677 placed cells). Release 2.1 is
commit 0027dd0. The landing checks (``make ci``) passed in that fresh clone
in 10.6 minutes.

What failed or went unchecked
-----------------------------

* Every figure that rests on the SRAMs' timing or power is from their
  typical views.
* The count and clear rule is held by an RTL assertion, so the gate-level
  runs do not check it.
* The turnaround across a read-and-clear is two cycles longer than between
  adjacent blocks, where the plan gave one (*Puffin-VLD interface*,
  "Commands and results").
