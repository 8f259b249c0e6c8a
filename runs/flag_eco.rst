FLAG ECO for release 1.3
========================

Release 1.2 (9e8c519, RTL ed0f75f) left the result of a FLAG unknown in bits
``[1:0]`` when its plane had not been decoded since the core reset: the raw
markers were cleared by the reset, the plane's flag store was not. The
four-state check left that case out and the model masked it, so an SoC saw X
in a gate-level simulation and garbage in software. A plane decoded at a
smaller picture size also left the words past its end unwritten, so
clearing at reset alone would not have been enough (review S1). Release 1.3
defines the case: a FLAG of a plane not decoded since the last PICTURE or
core reset returns ``0x80000000``, and ID reads ``0x50560101``. These are the
two reasons for an RTL change after the freeze.

The change is a functional ECO on the routed release 1.2 database (layout
note, *FLAG ECO*). The RTL, constraints, flow and ECO scripts of release 1.2
are unchanged, and a clean clone rebuilt the release 1.2 DEF as the same
file (sha256 52aa03a8...) before the ECO ran.

Patches
-------

``make patched`` copies ``rtl/``, ``model/``, ``tests/``, ``tb/`` and
``tables/`` into ``build/flag_eco/`` and applies, without fuzz:

========================= ===================================================
Patch                     Change
========================= ===================================================
``eco/flag_rtl.patch``    three decoded markers in ``puffin_bpl``, cleared by
                          the core reset and ``pic_clear``, set at
                          ``bpl_done``; ``pic_clear`` in the unit's clock gate
                          enable; "plane not decoded" in the FLAG error; ID
                          ``0x50560101``
``eco/flag_model.patch``  the model clears its planes at PICTURE and core
                          reset and returns ``0x80000000`` for a plane it
                          does not hold; the model's ID
``eco/flag_tests.patch``  generator and model tests; the ``bitplane`` and
                          ``resets`` cases regenerated, the other nine equal
                          byte for byte
``eco/flag_tb.patch``     both benches read ``build/flag_eco/tests/cases``,
                          expect the new ID and carry the new checks
========================= ===================================================

The patched bench only adds checks and moves the 30 expectations that the
change moves, each listed with its reason in ``eco/flag_moved.txt``: 15 in
``bitplane`` (planes 0 to 2 before any BITPLANE, FLAGs after a PICTURE, after
the plane-3 BITPLANE error, the 60 x 34 plane read at 120 x 68 at indices
4,000, 100, 2,039 and 2,040, and two FLAGs after a core reset), 12 in
``resets`` (the FLAG that opens each segment after a core reset alone in
mid-traffic) and 3 in ``apb`` (the ID after power-up, after a write and
after the APB reset alone). The added checks are FLAG in the first cycle
the command port accepts after a core reset, a core reset 40 cycles into a
Diff-2 BITPLANE, a FLAG behind each BITPLANE in every mode with raw, an APB
reset alone ahead of FLAGs of a decoded plane, and in the four-state bench a
FLAG of each plane before the PICTURE and after the last command.

``make flag-moved`` runs the patched bench on the release 1.2 RTL and passes
only when exactly the listed expectations fail::

    test=bitplane              15     15    2 PASS
    test=apb                    3      3    1 PASS
    test=resets                12     12    1 PASS
    flag_moved: PASS, 12 of 12 runs fail exactly as listed (30 moved expectations) in 5 s

It was seen failing on the patched RTL, where nothing fails (9 of 12 runs
FAIL), and with a list that lacks ``resets`` result 1115 ("not listed:
result 1115"). The patched four-state bench on the release 1.2 RTL and
netlist fails, every FLAG reading ``0000000X``.

The ECO
-------

Synthesis of the patched copy gave 36,063 cells and 7,874 registers (three
more than release 1.2's 7,871), and the same register mapping for every
register of release 1.2. ``eco/flag_cones.py`` copied:

=============================== ===== ===============================================
Changed input                   Cells Sources
=============================== ===== ===============================================
``u_apb.prdata[0]`` D           20    ``paddr`` after its input buffers, width,
                                      parameter and busy registers
three markers, D                14    ``u_bpl`` state, plane, ``pic_clear``, markers
FLAG error register, D          37    index, size, plane, markers (5 cells shared)
bitplane gate enable            22    ``u_bpl`` state, the command queue head, the
                                      result count, ``pic_clear``
=============================== ===== ===============================================

The three markers' reset pins took the reset net nearest them by function,
with no cell copied. Cells added by kind: 25 ``inv_1``, 13 ``buf_4`` (far
sources), 8 ``a21oi_1``, 7 ``nand2_1``, 4 each of ``inv_2``, ``nor2_1``,
``nor3_1`` and ``o22ai_1``, 3 each of ``nand3_1``, ``o21ai_0`` and
``sdfrtp_1`` (the markers), and 31 other cells of 24 kinds, 109 in all.
Removed: 8 ``inv_1``, 4 ``o22ai_1``, 3 each of ``a21oi_1``, ``a22oi_1`` and
``o21ai_0``, 2 each of ``a221oi_1``, ``nand2b_1`` and ``o221ai_1``, and 7
single cells (``a41oi_1``, ``a2bb2oi_1``, ``or3_2``, ``or3_1``, ``nor2_1``,
``nand2_1`` and the repair buffer ``rebuffer18483``), 34 in all: the released
cones of the FLAG error, the gate enable and ``prdata[0]``.

The stage takes 25 to 30 s at 8 threads. It was settled in six runs:

===== ======================================================= ===============================
Run   Change                                                  Result
===== ======================================================= ===============================
1     first form                                              stopped: a cone input named the
                                                              output port ``pready``, whose
                                                              net is ``dont_touch``
2     outputs of the top taken as their registers             stopped: the sweep read a net
                                                              it had removed
3     sweep by net name                                       routed, 0 DRC, hold +0.298 ns;
                                                              29 slew and load violations on
                                                              ``res_count[0:1]`` (521, 539 um)
                                                              and ``pic_clear`` (459 um)
4     a buffer at every source more than 100 um away          0 violations, 27 buffers
5     buffers from 200 um (half of 398 um, the farthest       0 violations, 13 buffers
      clean read of run 3)
6     the modes read only at the end of the stage, since a    the stage of release 1.3
      mode's constraints stay behind when the next file is
      read (in run 5 the flow constraints, read again after
      the shift mode's, kept its case analysis and read
      -13.311 ns of setup)
===== ======================================================= ===============================

On the final stage the changed pins read, on the flow's extraction (ns):

========== ======== ======== ======== ========
Mode       Setup ss Hold ss  Setup ff Hold ff
========== ======== ======== ======== ========
before     +5.658   +1.279   +8.917   +0.339
func       +4.121   +1.090   +8.912   +0.291
shift      +13.359  +1.090   +20.136  +0.291
========== ======== ======== ======== ========

The changed pins are the nine changed inputs, both new scan links, the
markers' own scan inputs and ``u_bpl.state[3]`` after them. No hold cell was
needed. The frozen check on the placement before the route
(``make flag-frozen``) passed: 109 cells added, 34 removed, 0 resized, 0
moved, 34 nets rerouted. ``make flag-equiv`` proved the layout netlist equal
to the patched RTL in 46 s::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants:
    scan_en=0, test_mode=0

Scan chains
-----------

``make scan-sim`` on the release 1.3 routed netlist passed through all eight
chains, 7,874 flops:

===== ====== ==========================================
Chain Flops  Release 1.2
===== ====== ==========================================
0     85     85
1     1,115  1,112 (the three markers after ``u_bpl.raw[0]``)
2-4   1,112  1,112
5     1,114  1,114
6, 7  1,112  1,112
===== ====== ==========================================

Continuous integration
----------------------

``make ci`` applies the patches, runs the patched model tests, the release
1.3 configuration's lock, design, bench, coverage and mutant checks and
``make flag-moved``, beside the released ones. With one context line of
``eco/flag_rtl.patch`` changed, ``make bench-flag`` stopped::

    applying eco/flag_rtl.patch
    patching file rtl/puffin_apb.v
    Hunk #1 FAILED at 16.
    1 out of 1 hunk FAILED
    make: *** [eco/flag.mk:24: build/flag_eco/done] Error 1

Sign-off
--------

Two runs of ``make signoff SIGNOFF_FLAGS=--record`` from clean checkouts
rebuilt every level, the release 1.2 database and the ECO included. In both,
the DEF of ``7_final`` was the file of release 1.2 (52aa03a8...), and that of
``8_final`` equalled the main build's (35b27fe1...). The first, at b19c506,
gave SIGNOFF PASS with 30 checks passed and 14 of 14 goals in 29 minutes of
sign-off, 49 minutes in all. Its rtl check rested 2,393 of 24,283 compare
points on random cycles, since the configuration did not yet set patience
2. The IHP reference of release 1.3 passed its 11 checks, with control
mutants 19 of 20 (the proved top store survivor, ``make prove-top-store``),
and check-views, check-port-record, sram-report, scan-sim, the four-state
check, compare-ihp and flag-moved passed. The second, at 33fc93e,
with patience 2 and ``make flag-equiv`` and ``make prove-top-store`` among
the own checks, gave SIGNOFF PASS with 30 checks passed, 14 of 14 goals and
every figure of the first run, in 46 minutes in all. Its rtl check rested 195
compare points on random cycles, ``make flag-equiv`` ended EQUIVALENT and
``make prove-top-store`` PASS, and every other check above passed again. Its
``--record`` wrote the 15 rows of ``puffin_vld_flag_eco`` in
``runs/signoff.csv``.

========================================== ============== ==============
Figure                                     Release 1.2    Release 1.3
========================================== ============== ==============
Setup, func, ss                            +0.705 ns      +0.705 ns
Setup, shift, ss                           +11.925 ns     +11.919 ns
Hold, worst, ff                            +0.079 ns      +0.079 ns
APB input hold, ff                         +0.087 ns      +0.088 ns
APB output hold, ff                        +0.257 ns      +0.258 ns
Removal, ff / recovery, ss                 +0.204 / 4.204 +0.208 / 4.201
Mean ``clk`` arrival, ss / tt / ff         3.782 / 2.117  3.782 / 2.117
                                           / 1.424        / 1.424
Mean ``pclk`` arrival, ss / tt / ff        1.425 / 0.753  1.433 / 0.758
                                           / 0.491        / 0.494
Clock skew, worst (``pclk``, ss)           0.243 ns       0.240 ns
Port skew, ``pclk`` / ``clk``, ss          152 / 104 ps   150 / 103 ps
Clock pin slew, typical                    110.6 ps       110.6 ps
Power / clock power, ss                    61.27 / 7.37   61.28 / 7.37
                                           mW             mW
Placed cells                               45,378         45,453
Synthesized cells / registers              36,007 / 7,871 36,063 / 7,874
Worst SRAM input group / gate enable       +0.795 /       +0.795 /
setup, ss                                  +1.657 ns      +1.652 ns
Worst SRAM input slew, ss                  0.345 ns       0.345 ns
IR drop, worst rail                        0.35%          0.35%
Coverage, lines / branches                 99.8 / 99.0%   99.8 / 99.1%
Mutants, all / control                     100 / 100%     100 / 100%
Frozen: removed, added, resized, moved     32, 15, 0, 0   34, 109, 0, 0
Nets rerouted                              60             264
========================================== ============== ==============

The ``pclk`` mean moved 8 ps later at ss and 3 ps at ff, inside its window,
although no ``pclk`` tree cell or wire changed. The new routes from the
``paddr`` input buffers and ``u_apb.pready`` to the copied ``prdata[0]`` cone
run beside the ``pclk`` root net, whose coupling capacitance in the SPEF went
from 10.8 to 14.6 fF and its load at ss from 54.3 to 56.4 fF. That reading
of the SPEF was not confirmed by a run. The bitplane unit's clock gate enable, whose cone was
copied, reads +7.275 ns of setup at ss and +0.917 ns of hold at ff in the
SRAM pin report. Excerpts of the sign-off's report::

    PASS  equiv        6 of 6 items passed, 284 s
    PASS  frozen       7 of 7 items passed, 329 s
            note: placement: frozen.except allows 34 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld_flag_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release
-------

Release 1.3 is commit 9817414, which carries the notes of the sign-off at
33fc93e and its rows of ``runs/signoff.csv`` and keeps its layout, flow,
ECO, configuration and checks. ``signoff run signoff/puffin_vld_flag_eco.toml
--release -j 8`` at 9817414, on the build of the clean run at 33fc93e, gave::

    PASS  drc          3 of 3 items passed, 1554 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld_flag_eco: 31 passed; not applicable: rebuilt, levels, faults

in 26.3 minutes, with every figure of report.json equal to the sign-off run
but the rtl check's simulation time, and 195 compare points on random
cycles. After the release, the file-list check and the one-run simulation
of ``make compare-ihp`` and ``make flag-moved`` moved into
``scripts/bench_runs.py``. Both checks passed again on the main build of the
release layout, and ``make flag-moved`` still failed on the patched RTL.

What failed or went unchecked
-----------------------------

* No mutant of sign-off's draw landed in the new marker logic. Of five hand
  mutants tried on the patched bench, four were caught (PICTURE not clearing,
  FLAG ignoring the marker, core reset not clearing, the gate enable without
  ``pic_clear``, the last only after a STATUS was put right after the
  PICTURE). A marker set one cycle late survives, and by reasoning it cannot
  be seen, because a FLAG reads the marker two cycles after it starts.
* A core reset during a BITPLANE and a FLAG in the cycle after ``bpl_done``
  are seen only from the ports. The bench's rule that a FLAG behind a
  BITPLANE is taken before the BITPLANE's result is stricter than the
  interface.
* A BITPLANE error is only ever plane 3, since the interface gives no error
  for planes 0 to 2. The APB reset alone is tested once, after the last
  commit.
* The four-state check reads the patched synthesis, not the layout netlist,
  whose ``scan_out`` pins are unknown after reset (checks note).
* The cone copy rests on the patched synthesis naming registers as release
  1.2's did. The script stops on a register it cannot match, and the frozen
  table names every removed cell, so another synthesis would be seen.
* The far-source distance comes from one trial's extraction.
