Release 6.1 sign-off
====================

Release 6.1 is a metal-only ECO on the routed layout of release 6.0. It sets
the revision byte of the ID register to 0x03, so that ID reads
``0x50560103`` and the SoC's software can tell the function of release 6.0
(the VC-1 prediction direction, the mode-3 escape syntax and CODING bit 16)
from that of release 5.0, which reads ``0x50560102`` like release 6.0 did.
The three configurations judge the one layout, ``7_final``, at 11.11, 12.0
and 13.33 ns, each frozen with the base layers against the release 6.0 DEF.

RTL and bench
-------------

The sky130 revision wrapper takes bit 0 from the HI output of its tie cell,
the IHP wrapper's constant is ``8'h03``, and the model's ID follows
(9a0cf05). The two testbench files were copied from the testbench lock,
which now holds ``ID_VALUE`` 0x50560103. On the RTL of release 6.0 the
locked bench at 12.0 ns failed the apb run alone, at its three ID reads::

    ERROR 375.470 ns: reset value: register 000 reads 50560102, expected 50560103
    ERROR 1095.470 ns: ID after a write: register 000 reads 50560102, expected 50560103
    ERROR 73095.470 ns: ID after an APB reset alone: register 000 reads 50560102, expected 50560103
    FAIL  bench        15 of 16 items passed, 55 s

On the RTL of release 6.1 it passed 16 of 16. The locked four-state bench
reads ID once and prints a note, not an error, where it differs: on the
routed netlist of release 6.0 it printed ``XCHECK NOTE: ID reads 50560102``
and passed, and on that of release 6.1 it prints no note and passes.

ECO
---

Run on the build of main before the sign-off, and again in the clean clone
below with the same bytes:

* ``make release-6.0`` built the release 6.0 layout from 90afccb in its own
  copy; its DEF has sha256 c0403549..., as released. Given the release 4.0
  sum in its place, the rule stopped with both sums and copied no DEF.
* The ECO stage (``eco/layout.mk``) checked the sum again, and ``make
  eco-base-moved`` saw it stop on a copy with the tie cell of bit 0 one site
  east.
* The edit (``eco/revision_edit.tcl``) found bit 0 on LO (``u_apb._070_``)
  and bit 1 on HI (``u_apb._077_``) and moved bit 0 to HI::

      metal: edited net u_apb._070_, 2 pins
      metal: edited net u_apb._069_, 0 pins
      metal: held 48903 nets as 1071517 special shapes and 18274 patches in 2 s
      metal: routed in 10 s

* The DEF comparison found every section but the nets the same, and 2 of
  48,905 nets changed: ``u_apb._070_`` rerouted (li1, met1 to met4, 13.72 um
  against 11.78 um on li1 to met2) and ``u_apb._069_`` left without pins
  or wire. The router reported no violation, and the final script found no
  antenna fault.
* ``7_final`` reads the flow's slack of ``6_final``: +0.418 ns of setup at
  ss and +0.126 ns of hold at ff on the flow's extraction at 11.11 ns.
* The port record, written again from the netlists, evaluates the ID read
  from the cells' Liberty functions to ``0x50560103`` on the synthesized
  and routed sky130 netlists and on the IHP netlist.

The stage ran in 1.3 minutes on 8 threads.

Sign-off from a clean checkout
------------------------------

Main at d1c4e60 was cloned into a fresh folder with an empty ``build/``,
and ``make signoff SIGNOFF_FLAGS=--record`` ran from 07:31. It synthesized
the RTL for both kits, built the release 6.0 layout from its commit
(sha256 as released), made the ECO, wrote the hand-off views and built the
release 5.0 DEF for the cell table (sha256 b3c8bea9..., as released). Its
``7_final.def`` (sha256 b7ecee86...) and ``7_final.v`` equal those of the
main build byte for byte.

At 11.11 ns, from 07:46 to 08:42 (56 minutes, with a landing-check run and
own checks of the main build beside it)::

    PASS  equiv        6 of 6 items passed, 251 s
    PASS  frozen       5 of 5 items passed, 806 s
    PASS  rtl          7 of 7 items passed, 1685 s
    PASS  lvs          12 of 12 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 3339 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS puffin_vld_90: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept the ports, pins, pin order, outline and base layers
with 0 changes each, and counted 0 cells added, removed, resized or moved
and 1 net rerouted. The equiv check proved the layout's 207 outputs, 8,076
register next states and 450 macro inputs equal to the synthesized netlist
of the 6.1 RTL.

At 12.0 ns, from 08:42 to 09:39 (57 minutes)::

    PASS  frozen       5 of 5 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 1374 s
    PASS  lvs          12 of 12 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 3076 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 30 passed; not applicable: rebuilt, levels, faults, record

At 13.33 ns, from 09:39 to 10:28 (49 minutes), with the IHP reference,
``eco-base-moved``, ``check-floorplan-6.0``, ``check-views`` and
``check-port-record`` beside it::

    PASS  frozen       5 of 5 items passed, 700 s
    PASS  rtl          7 of 7 items passed, 1584 s
    PASS  lvs          12 of 12 items passed, 2007 s
    PASS  drc          3 of 3 items passed, 3263 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check gave the same counts at 12.0 and 13.33 ns. The rtl check
left 2,346 of 24,877 compare points to random cycles at 11.11 ns, beside
the landing checks, and 281 at 12.0 and 13.33 ns.

``make signoff`` then ran every own check of its recipe and ended at 10:47
with exit 0, 3 hours 16 minutes after its start:

============================================ ==================================================
Own check                                    Result
============================================ ==================================================
IHP reference                                11 checks passed (SIGNOFF PARTIAL, the function
                                             and logic checks of its configuration); early
                                             run, 4 constraint checks passed
``eco-base-moved``                           PASS, the stage stopped on the moved copy
``check-floorplan-6.0``                      PASS, 9 macros as in release 6.0, chains
                                             90/1196/1162/1154/1155/1148/1148/1167 of 8,220
``check-views``                              PASS, 15 views
``check-port-record``                        PASS, the record matches the netlists
``sram-report``, ``-75``, ``-90``            SRAM inputs +1.308 / +2.638 / +0.418 ns at 12.0 /
                                             13.33 / 11.11 ns (FIFO data input), SRAM input
                                             slew PASS, as in release 6.0
``scan-sim``                                 PASS, 8 chains, 8,220 flops
``spare-report``                             OPEN on its pending row (leaves: worst 1,201.2
                                             um), every other rule PASS, worst distance
                                             188.9 um
``xcheck``, ``xcheck-routed`` at 13.33,      PASS on the RTL and the netlist of each
12.0 and 11.11 ns
``compare-ihp`` at 13.33, 12.0, 11.11 ns     PASS, 12 of 12 runs with the same bench lines
``prove-top-store``                          PASS, design proved, control failed as it must
``mutant-checks``                            PASS, 12 of 12 mutants fail at their named checks
                                             at the three grades; 2 of 2 proof entries
                                             EQUIVALENT
``gate-duty-all``, ``gate-duty-bad``         PASS at the three grades; the widened ring entry
                                             5 refused
``mutant-proofs-bad``, ``-port-bad-read``,   PASS, each bad input refused NOT-EQUIVALENT
``-port-bad-clock``
``cell-reference``, ``cell-table``           the release 5.0 build (sha256 as released) and
                                             the table of the 6.0 stages against it
============================================ ==================================================

The landing checks (``.ci/run`` with an empty ``HOME``) passed on a fresh
clone of 21dbf1b in 32.8 minutes, beside the 11.11 ns run.

Figures
-------

Every figure of the layout equals that of release 6.0 at each grade: setup
+0.573 / +1.463 / +2.246 ns at 11.11 / 12.0 / 13.33 ns, hold +0.112 ns,
power 61.48 / 59.64 / 57.34 mW, clock power 7.32 / 6.78 / 6.11 mW, the
``clk`` means 3.700 / 1.394 ns and the ``pclk`` means 1.403 / 0.486 ns at ss
/ ff, IR drop 0.35 / 0.34 / 0.33 %, 49,247 placed cells. The tie net is a
constant, so no path and no switching changed. The synthesis figure is that
of the 6.1 RTL's own synthesis, 35,462 cells in sign-off's count (35,712 for
6.0); the layout keeps the cells of the 6.0 synthesis and its repair.

What was not run or not checked
-------------------------------

* The release runs (``--release``, with the record check) were not made for
  release 6.1.
* The 6.1 RTL laid out afresh (``make route``) gives another synthesis and
  another layout; one such layout, built before the ECO was chosen, had its
  ``clk`` tree 0.28 ns later than the target at ss on the flow's extraction (3.991 against 3.714 ns),
  outside the window, and was not signed off.
* Sign-off's synthesis figure and rtl check are of the 6.1 RTL's synthesis,
  which is not the netlist the layout was made from; the equiv check proves
  the layout against it.
* No power parts and no spare flop trial were made on this layout.
