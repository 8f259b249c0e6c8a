pclk tree ECO for release 1.2
=============================

Release 1.1 (54ddd0d, RTL ed0f75f) is a drop-in for release 1.0 on ``clk``,
but its mean ``pclk`` arrival was 1.684 ns at ss and 0.587 ns at ff against
1.436 and 0.505 ns in release 1.0, so an SoC that balanced its APB clock to
1.0 captures the APB inputs of the block 0.08 ns later at ff. The 1.1 tree
held 32 buffers and inverters in four to six levels for 85 registers, all
within 300 um of the pin, so the delay lay in its depth. The builder had
balanced every register to those behind two gates in series
(``u_apb.u_cg`` and an inferred gate), put a ``bufbuf_8`` at the root (0.59
ns at ss) and two single-strength buffers in the free branch.

Release 1.2 rebuilds that tree as an ECO on the routed 1.1 database
(``eco/pclk_tree.tcl``, section *pclk tree ECO* of the layout note). The
RTL, constraints and flow scripts of 1.1 are unchanged, and ``make``
rebuilds the 1.1 database first: in a clean clone its DEF was the same file
as that of the main build.

Trials
------

Each trial is the ECO stage with another tree, run on the 1.1 database into
a folder of its own: the edits, legalization, incremental route and the
flow's extraction at ss and ff, then the SDC read again with the tree built.
A trial takes under a minute. The figures are the stage's own report in the
layout mode (test pins free). The mean arrival is sign-off's mean over the
rising-edge registers, the group range at ff is the earliest and latest
register group, input hold is the worst APB input at ff and removal the
worst ``pclk`` reset pin at ff.

===== ============================================ ============= ============= ======== ========
Trial Tree                                         Mean ss / ff  Groups at ff  Input    Removal
                                                   (ns)          (ns)          hold ff  ff
===== ============================================ ============= ============= ======== ========
t0    one ``clkbuf_8`` at the pin, every gate and  1.171 / 0.410 0.176 - 0.509 +0.055   +0.023
      free register on it
t1    t0, a ``clkbuf_4`` ahead of gates 5 and 6,   1.255 / 0.432 0.403 - 0.468 +0.088   +0.162
      the free leaf behind a ``dlygate4sd1_1``
t2a   t1, ``clkbuf_2`` behind the pin, and a       1.392 / 0.482 0.460 - 0.508 +0.051   +0.180
      ``clkbuf_8`` ahead of gates 5 and 6
t2b   t2a with ``clkbuf_1`` behind the pin         1.420 / 0.491 0.469 - 0.517 +0.050   +0.180
t2c   t2a without the buffer ahead of gates 5, 6   1.327 / 0.459 0.397 - 0.523 +0.043   +0.180
t3a   t1 with a ``clkbuf_8`` ahead of gates 5, 6   1.293 / 0.448 0.409 - 0.485 +0.060   +0.123
      and a ``clkbuf_16`` between ``u_cg`` and
      gates 1 to 3
t3b   t3a, ``clkbuf_2`` behind the pin             1.448 / 0.503 0.464 - 0.540 +0.054   +0.123
t3c   t2a with ``dlygate4sd2_1`` in the free leaf  1.397 / 0.484 0.460 - 0.508 +0.051   +0.191
t4a   t3b, the ``clkbuf_16`` ahead of gates 1 and  1.435 / 0.499 0.451 - 0.543 +0.097   +0.180
      2 only
t4b   t4a with ``clkbuf_1`` behind the pin         1.464 / 0.508 0.460 - 0.552 +0.096   +0.180
t4c   t4a with ``dlygate4sd2_1`` in the free leaf  1.440 / 0.500 0.451 - 0.543 +0.097   +0.191
t5a   t4c without the pin buffer, a ``clkbuf_8``   1.427 / 0.487 0.452 - 0.538 +0.085   +0.188
      leaf behind every gate (two behind gates 4
      to 6), free leaf ``dlygate4sd2_1``,
      ``clkbuf_2``, ``clkbuf_8``
t5b   t5a with ``clkdlybuf4s25_1`` in the free     1.437 / 0.491 0.453 - 0.539 +0.085   +0.214
      leaf (release 1.2)
t5c   t5a with ``clkbuf_2`` behind the pin         1.582 / 0.542 0.507 - 0.594 +0.080   +0.188
t5d   t5a with one ``clkdlybuf4s50_1`` as the      1.459 / 0.504 0.454 - 0.583 +0.075   +0.216
      free leaf's delay
===== ============================================ ============= ============= ======== ========

The windows are 1.336 to 1.536 ns at ss and 0.455 to 0.555 ns at ff. The
release 1.1 tree reads 1.686 / 0.584 ns, groups 0.570 to 0.606 ns, input hold
+0.102 ns and removal +0.188 ns in the same report.

What the trials showed:

* Without the free delay (t0) the free registers ran 0.3 ns ahead of the
  gated ones at ff, and a reset release from the free synchronizer into the
  gated registers kept only +0.023 ns of removal, the case of the review's
  Q3. A delay cell and a buffer in the free leaf brought the free registers
  to the gated ones (t1).
* The input hold of the APB ports is decided by the registers that take
  ``pwdata`` through one cell, ``width`` and ``height`` behind gate 4 and the
  parameters behind gate 3. In t2a to t3c one of those groups was the latest,
  and input hold fell to +0.043 to +0.060 ns. Putting the holding registers
  behind gates 1 and 2 one stage later (t4a), and keeping gates 3 and 4
  near the mean, brought it back to +0.097 ns. The holding registers take
  ``pwdata`` through their own enable mux, so their input hold was never the
  worst.
* One delay cell takes 0.14 ns or more at ff, wider than the window, so
  delay cells shape only the free leaf. The fine steps were ``clkbuf``
  stages: ``clkbuf_1`` in place of ``clkbuf_2`` behind the pin moved the ff
  mean by 0.009 ns (t2b against t2a), a ``clkbuf_2`` behind the pin by
  0.055 ns (t5c against t5a), and ``clkdlybuf4s25_1`` in place of
  ``dlygate4sd2_1`` in the free leaf by 0.004 ns (t5b against t5a).

Tree t4c went to a first sign-off run of release 1.2, which failed its
clock check: 57 of the 85 ``pclk`` register clock pins were above 150 ps at
typical, up to 273.79 ps at ``u_apb.prdata[14]``. Without leaves every gate
drove its registers itself, and the rising edge of ``sdlclkp_4`` into 16
flops over 200 um is slow. The trials had not reported slew. The stage now
reports the clock pin slew of each group at every corner, and every gate
drives its registers through one or two ``clkbuf_8`` leaves at the centre of
their sinks (t5a to t5d). The leaves added one stage to every gated group,
so the pin buffer went and the free leaf got a longer delay. In the flow t5b
put the mean at ss within 1 ps of release 1.0 and the ff mean 0.014 ns
early (sign-off: 11 ps early at ss and 14 ps at ff), and it is the release
1.2 tree. The slowest register clock pin reads 99 ps at
typical (the free leaf; 62 ps in release 1.1).

The stage's hold repair inserted nothing on the release 1.2 tree. With its
margin raised to 0.12 ns in a trial it put ten ``dlygate4sd1_1`` ahead of the
``width`` and ``height`` pins, routed them, and the worst input hold read
+0.136 ns. The new placement is checked for npc.2 notches before the route
(0 pairs). It was seen to fail on a doctored tree, section *npc.2 check on
a bad input*.

The release 1.2 tree
--------------------

======================== ==================== ================== ========================================
Cell                     Kind                 Driven by          Drives
======================== ==================== ================== ========================================
``pclk_tree_root``       ``clkbuf_8``         the ``pclk`` pin   ``u_apb.u_cg``, ``pclk_tree_late``,
                                                                 ``pclk_tree_free_delay_0``
``pclk_tree_late``       ``clkbuf_8``         root               gates 5 and 6 (read data)
``pclk_tree_free_*``     ``clkdlybuf4s25_1``, root               the 11 free registers
                         ``clkbuf_2``,
                         ``clkbuf_8``
``pclk_tree_holding``    ``clkbuf_16``        ``u_apb.u_cg``     gates 1 and 2 (holding registers)
``pclk_tree_leaf_G_K``   ``clkbuf_8``         gate G             its registers, split west to east: one
                                                                 leaf behind gates 1 to 3, two behind
                                                                 gates 4 to 6
======================== ==================== ================== ========================================

Gates 3 and 4 (parameters, width and height) hang on ``u_apb.u_cg``
directly. The places stand in the script, as the legalizer left them in
trial t5b.

Sign-off
--------

The release 1.2 sign-off is ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of 9ea5e99 with an empty build folder. It rebuilt both
syntheses and the release 1.1 layout, whose DEF was the same file as that
of the release 1.1 build, ran the ECO (its DEF the same as the main
build's), built the views from it, ran the frozen check on the placement
before the route, the whole sign-off of ``signoff/puffin_vld_pclk_eco.toml``,
the IHP reference and the project's own checks, in three steps in the same clone: ``make eco handoff synth-ihp`` (3.8
minutes), the same again for the ECO stage once its npc.2 check was
committed (0.5 minutes, the same DEF), and ``make signoff
SIGNOFF_FLAGS=--record`` (56.3 minutes on 15 cores, the first 14 beside a
sign-off run of the main build). The
sky130 run ended::

    PASS  equiv        6 of 6 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 279 s
    PASS  slack        45 of 45 items passed, 283 s
    PASS  power        4 of 4 items passed, 402 s
    PASS  frozen       8 of 8 items passed, 499 s
    PASS  clocks       16 of 16 items passed, 506 s
    PASS  rtl          7 of 7 items passed, 1136 s
    PASS  lvs          12 of 12 items passed, 1388 s
    PASS  drc          3 of 3 items passed, 2297 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS puffin_vld_pclk_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The 14 goals are the ten of release 1.1 and the two ``pclk`` windows, each
bound counted. The frozen check of the final layout found 0 changes outside
the named cells, with ``cells_added`` 15, ``cells_removed`` 32,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 60. Before
the route, ``make eco-frozen`` passed its 8 items as well. A sign-off run of
the same configuration on the main build, before the record was written,
gave the same figures (only ``rtl_simulation_s`` differed) and failed only
its record check, for want of rows.

``pclk`` tree, release 1.1 against release 1.2, from the sign-off runs of
each (means from ``clock_arrival_pclk_func_<corner>_ns``, groups from the
register clock pins of ``timing/func/<corner>/sta.tsv``; tree from the ECO
report):

=============================== ================= =================
Figure                          Release 1.1       Release 1.2
=============================== ================= =================
Buffers and inverters           32                15
Levels, pin to register         4 - 6             4 - 5
Wire, pin to register pins      1,969 um          1,879 um
Mean arrival, ss                1.684 ns          1.425 ns
Mean arrival, tt                0.896 ns          0.753 ns
Mean arrival, ff                0.587 ns          0.491 ns
Free registers (11), ss / ff    1.685 / 0.611 ns  1.334 / 0.482 ns
Gate 3, parameters (7)          1.670 / 0.570 ns  1.347 / 0.451 ns
Gate 4, width and height (14)   1.673 / 0.572 ns  1.455 / 0.487 ns
Gates 5 and 6, read data (32)   1.696 / 0.599 ns  1.360 / 0.474 ns
Gates 1 and 2, holding (21)     1.677 / 0.573 ns  1.575 / 0.537 ns
Free against gated, ss          -0.011 to +0.015  -0.241 to -0.013
Free against gated, ff          +0.012 to +0.041  -0.055 to +0.031
Worst clock skew (``pclk``), ss 0.035 ns          0.243 ns
Clock-pin slew, tt (ECO report) 62 ps             99 ps
=============================== ================= =================

The gated groups' arrivals are their means, and the free-against-gated
rows give the free mean less each gated group's mean. The holding
registers are the late group by design (*Trials*). Their reset-free flops
take no removal check, and the worst removal, from the free synchronizer
into ``u_apb.width[1]``, rose from +0.186 to +0.204 ns at ff.

APB ports and the clocks, sign-off's items and hold reports:

=============================== ================= =================
Figure                          Release 1.1       Release 1.2
=============================== ================= =================
APB input hold, ff              +0.098 ns         +0.087 ns
                                (``pwdata[20]``)  (``pwdata[3]``)
APB output hold, ff             +0.269 ns         +0.257 ns
Removal, ff                     +0.186 ns         +0.204 ns
Recovery, ss                    +4.205 ns         +4.204 ns
Setup, func, ss                 +0.705 ns         +0.705 ns
Hold, worst, ff                 +0.079 ns         +0.079 ns
``pclk`` port registers from    21 ps             152 ps (at most
the mean, ss                                      600)
Mean ``clk`` arrival, ss / ff   3.782 / 1.424 ns  3.782 / 1.424 ns
Power / clock power, ss         61.31 / 7.41 mW   61.27 / 7.37 mW
Placed cells                    45,395            45,378
=============================== ================= =================

APB input setup is not among the worst paths of either run; in the ECO
report it reads +5.230 ns before and +5.367 ns after at ss. ``clk`` was timed
again after the route: on the final layout the flow reads the same worst
``clk`` setup path (+0.563 ns in the layout mode) as on release 1.1, and
sign-off's ``clk`` figures are unchanged.

The rest of ``make signoff`` passed:

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
IHP reference               11 function and logic checks passed (53,360 cells,
                            mutants 100% and 95%, the top store's read enable
                            surviving as before), and the early run on its netlist
                            passed its 4 checks
``check-views``             5 views, every port within 8 ps of the block's timing
                            (largest 7.6 ps, a clock-to-output at ss)
``check-port-record``       the committed record matches the netlists (45,378 routed
                            cells)
``sram-report``             every SRAM input under 0.5 ns at every corner (0.345 ns
                            at ss), +0.795 ns at the worst SRAM input group and
                            +1.657 ns at the worst gate enable
``xcheck``                  no control output unknown after reset, RTL and netlist
``scan-sim``                8 chains, 7,871 flops shifted through the routed
                            netlist ``7_final.v``
``compare-ihp``             12 of 12 bench runs give the same lines on both kits
=========================== ==========================================================

``runs/signoff.csv`` is the file that this run wrote, with the 15 rows of
``puffin_vld_pclk_eco`` after those of release 1.1, committed as it came.

Release run
-----------

Release 1.2 is commit 9e8c519. The commits after 9ea5e99 up to it change
only records, notes and the tools note, so the same clone was brought up to
9e8c519 and judged again, without a new build, with::

    signoff run signoff/puffin_vld_pclk_eco.toml --release -j 8

The run took 37.8 minutes on 8 cores. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  slack        45 of 45 items passed, 352 s
    PASS  frozen       8 of 8 items passed, 517 s
    PASS  clocks       16 of 16 items passed, 574 s
    PASS  rtl          7 of 7 items passed, 1240 s
    PASS  lvs          12 of 12 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 2234 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld_pclk_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the report was the same as in the sign-off run, except the
rtl check's simulation time. That check rested 192 of 24,274 compare points
on random cycles here, against 2,383 in the sign-off run, and proved 7,689
of 7,875 register next states against 5,615, on the same netlist and RTL.

npc.2 check on a bad input
--------------------------

The stage stops when its legalized placement holds two abutted cells whose
NPC shapes stand closer than 0.27 um. To see it stop once, the trial tree
``eco/trials/npc_bad_tree.tcl`` turns the free leaf's ``clkbuf_2``
(``pclk_tree_free_delay_1``) into a ``clkbuf_1`` at (2401.20, 1645.60),
abutted east of ``u_apb._155_``, a mirrored ``and2_0`` in the row of the
free leaf. Of the 28 buffers and delay cells with only an ``A`` and an
``X`` pin, abutted in a row to each of the 222 cell kinds of the layout that
carry NPC shapes, only ``buf_1`` and ``clkbuf_1`` leave a notch, and only
west of an ``and2_0``, or east of a mirrored one. The stage ran on the
release 1.1 database in the router's session of ``tools/tools.mk`` at 4
threads, with::

    BUILD=build/puffin_vld TOP=puffin_vld SDC=constraints/puffin_vld.sdc
    ECO_TREE=eco/trials/npc_bad_tree.tcl ECO_OUT=/var/cache/puffin-vld/npc_bad

Legalization left the cell where it was put (total displacement 0.0 u), and
the stage stopped after 18 s, before the route::

    npc_check: 90796 cells, 1 markers
    Error: pclk_tree.tcl, 359 pclk tree: npc.2 notches between npc 2401.120 1646.834 pclk_tree_free_delay_1 u_apb._155_

Run in the same way without ``ECO_TREE``, the release 1.2 tree printed
``npc_check: 90796 cells, 0 markers``, and its placed DEF was the same file
as that of the release build.

What failed or went unchecked
-----------------------------

* The first sign-off run of the ECO (tree t4c) failed the clock slew check,
  as above. The trials before it were judged without slew.
* The trial figures are the flow's extraction in the layout mode, not
  sign-off's. For the release tree the flow read a mean of 1.437 / 0.755 /
  0.491 ns at ss / tt / ff and sign-off 1.425 / 0.753 / 0.491 ns.
* The rtl check rests 2,383 of 24,274 compare points on random cycles
  against 192 in the release 1.1 sign-off, on the same netlist and RTL. The
  share moves from run to run. The FIFO SRAM address pins that the check's
  note names first are 24 of the 2,383 (layout note, *Compare points on
  random cycles*).
* The ECO's own hold repair ran only in a trial with a raised margin; on the
  release tree it had nothing to do. Its npc.2 check failed only on the
  doctored tree of the section above.
* The ``pclk`` registers are still not on an insertion target of the tree
  builder: a later base release that builds its tree afresh needs the same
  treatment or a target of its own.
