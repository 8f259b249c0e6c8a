Fourth sign-off: SIGNOFF PASS
=============================

The fourth whole run of the sign-off took the routed layout of the third run
(RTL d7ec242, flow ee8e4ae, whose final DEF is byte for byte that of 6c683ac)
with the sign-off configuration of 0579214. That configuration allows the 26
command and APB data bits that the interface says the block ignores, in place
of the open item that the third run still carried. Nothing else changed, so
the run confirms the third run's figures and closes its one open item. It ran
with ``--record`` on 8 cores and took 40 minutes, most of it in the DRC deck.

The verdict lines of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 10 s
    PASS  design       14 of 14 items passed, 22 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    7 of 7 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  placement    4 of 4 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   19 of 19 items passed, 292 s
    PASS  slack        45 of 45 items passed, 294 s
    PASS  corners      12 of 12 items passed, 294 s
    PASS  macros       15 of 15 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  power        4 of 4 items passed, 444 s
    PASS  exceptions   3 of 3 items passed, 520 s
    PASS  clocks       16 of 16 items passed, 520 s
    PASS  constrained  19 of 19 items passed, 520 s
    PASS  sdc          21 of 21 items passed, 543 s
    PASS  routing      6 of 6 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 1017 s
    PASS  lvs          12 of 12 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 2383 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS puffin_vld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================== ==================
Figure                         Fourth run
============================== ==================
Setup slack, worst of all      +0.266 ns (func, ss_100C_1v60)
Hold slack, worst of all       +0.133 ns (ff_n40C_1v95)
Static IR drop                 0.38% (6.9 mV)
Power, func workload           86.2 mW
Lines, branches covered        99.8%, 99.1%
Mutants caught, all / control  100%, 95%
Cells from synthesis           37,763
Utilization                    48.7%
DRC markers, router violations 0, 0
============================== ==================

The figures equal those already in ``runs/signoff.csv``, so the file did not
change. The record check is not applicable in a run that
writes the file. The rtl check rests 2,387 of its 24,271 compare points, the
FIFO SRAM address pins among them, on 20,000 random cycles instead of a
proof, as its note says. The IR drop is computed at the typical corner, the
sign-off's default, with the feed at the 120 met5 pin shapes on the west and
east edges.
