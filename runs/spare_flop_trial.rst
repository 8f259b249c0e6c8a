Metal-only trial taking a spare flop
====================================

A later metal fix may need a register, and the base carries 147 ``clk``
spare flops for that. They are clocked through ``clk_spare_gate``, which
only ``scan_en`` opens, so they shift with the chains and stand still in
the functional mode. Opening that gate for one flop would clock the whole
spare tree in every cycle and break the clock power goal (*Puffin-VLD
integration notes*, "Spare cells"). A fix that takes a spare flop instead
moves its CLK pin in metal onto the nearest leaf of the free-running
``clk`` tree. We made that move once, as a trial outside any release, and
judged it as a real fix would be judged.

The figures below come from ``make trial-checks`` on the release 3.0
layout, and the section "Release 4.0 base" gives the same run on the
release 4.0 layout (``build/puffin_vld`` at 1c9e221, whose ``6_final.def`` equals that
of the release sign-off). The edit was later made again with the
free-running leaf rule of release 4.0 (section "Free-running leaf rule"),
and the section "Base at 11.11 ns" gives the run on the layout built at the
90 MHz grade.
The script was first developed on the release 2.1 layout, whose figures
close this record.

The edit
--------

``trial/spare_flop.tcl`` is an edit file for the metal-only stage of
``eco/metal_route.tcl`` and chooses by rule, not by name or place:

* The flop is the complete ``clk`` spare flop of the plan nearest to the
  centroid of the ``u_ctl`` logic cells, measured to the cell origin as the
  spare capacity tables do. Complete means D and RESET_B on its cluster's
  tie, CLK on the spare tree and Q on exactly one scan input, behind the
  hold buffers of the flow where there are any.
* The leaf is the free-running ``clk`` leaf nearest to the flop's CLK pin,
  measured to the nearest pin on the leaf, its driver included, as the
  spare report measures. A leaf drives register clock pins and no further
  tree cell. Its driver chain is followed back through buffers, inverters
  and delay cells, and through each clock gate from its CLK pin, and the
  leaf is free-running when the chain reaches the ``clk`` pin with the phase
  of ``clk`` and passes no gate. The 2.1 tree is built of inverter pairs,
  so buffers alone would not reach any leaf. The nearest gated leaf is
  recorded beside it, and ``TRIAL_LEAF`` names a leaf in place of the
  nearest, which the edit refuses unless it is free-running.

D, RESET_B, SCE and Q keep their nets, so the flop loads 0 in every cycle
and drives only the next scan input. Scan shift is unchanged.

============================ =================================================
Item                         Release 3.0 base
============================ =================================================
flop taken                   ``spare_33_flop_0`` (cluster 33), 20.6 um from the
                             ``u_ctl`` centroid, on scan chain 2
leaf                         ``clknet_leaf_47_clk`` (``clkbuf_leaf_47_clk``,
                             9 registers), 4.4 um from the CLK pin to the
                             nearest register pin
nearest gated leaf           ``clknet_leaf_8_u_win__0001_``, behind
                             ``u_win.u_window_gate.u_cell``, 21.4 um
spare leaf left              ``clknet_leaf_2_clk_spare``
============================ =================================================

The leaf and gated leaf lines are from the edit at 94ebbde. The run of
c84203f measured the same leaf between cell origins, 4.6 um.

The stage held 48,441 nets as special wiring, routed the two edited nets in
7 s with no router marker, and every other section of the DEF came out
unchanged:

=========================== ======== ============= ============= ===============
Net                         Pins     Layers before Layers after  Length um
=========================== ======== ============= ============= ===============
``clknet_leaf_47_clk``      9 to 10  li1 to met4   li1 to met4   85.89 to 97.51
``clknet_leaf_2_clk_spare`` 4 to 3   li1 to met3   li1 to met4   28.86 to 22.43
=========================== ======== ============= ============= ===============

Results
-------

Sign-off ran ``frozen`` (ports, pins, pin order, outline and base layers
against the base DEF), ``drc``, ``lvs``, ``clocks``, ``electrical`` and
``slack`` with ``signoff/puffin_vld_trial.toml`` (13.33 ns) in
``build/puffin_vld_trial/spare_flop/signoff``, on its own extraction of the
trial DEF.

============================ ==================================================
Check                        Result
============================ ==================================================
own flop check               PASS: CLK on the leaf, 94,244 cells compared
frozen                       PASS, 5 of 5, 205 s, 0 cells added, removed or
                             moved, 2 nets routed again
drc                          PASS, 3 of 3, 0 markers, 1,833 s
lvs                          PASS, 12 of 12, 970 s
clocks                       PASS, 16 of 16, 439 s: ``clk`` port skew 0.163 ns
                             at ss, clock slew 122.9 ps at tt
electrical                   PASS, 19 of 19, 237 s
slack                        PASS, 45 of 45, 239 s: setup +1.776 ns at ss,
                             hold +0.104 ns at ff, neither at the moved flop
antennas (router)            0 net violations
equivalence, ``rtl/``        EQUIVALENT (the RTL of release 3.0, with the hints
                             of the release synthesis)
scan shift (``scan-sim``)    PASS, 8 chains, 8,219 flops, chain 2 of 1,171
                             with ``spare_33_flop_0``
============================ ==================================================

Clock power
-----------

Sign-off's power check runs the workload on the netlist of the DEF with its
own extraction, so it runs on the trial as it does on the base. We ran it
four times with ``--only power``: on the base (``-D edit=base -D
final=6_final``) and on the trial, with ``signoff/puffin_vld_trial.toml``
(13.33 ns) and ``signoff/puffin_vld_83_trial.toml`` (12.0 ns, the 83 MHz
design file). Power is at ss_100C_1v60, in ``build/puffin_vld_trial/power``.

======== ============ ============= ======== ============ ======== ============ =============
clk ns   Clock, base  Clock, trial  Clock    Sequential   Total    Flop, trial  Leaf driver
         mW           mW            change   change       change   uW           uW
======== ============ ============= ======== ============ ======== ============ =============
13.33    7.4129       7.4143        +1.35 uW +2.84 uW     +4.22 uW 2.850        12.93 to 14.26
12.00    8.2274       8.2289        +1.50 uW +3.15 uW     +4.68 uW 3.164        14.37 to 15.84
======== ============ ============= ======== ============ ======== ============ =============

The clock group takes the leaf's wire and the new pin, and the flop's own
clock power of about 3 uW lands in the sequential group, under the 3 uW a
flop that the plan allowed for each. The base figures equal those of the
release sign-off at each grade (7.41 and 8.23 mW), so the trial leaves
0.59 mW and 0.67 mW under the clock power goals.

Bad inputs
----------

``make trial-bad-spare-flop``, ``trial-bad-leaf-spare-flop``,
``trial-bad-equiv-spare-flop`` and ``trial-bad-power-spare-flop`` feed each
check an input that it must refuse. The netlists come from
``trial/bad_netlist.py``, which moves one pin of the trial netlist or swaps
one gate in it. The flop check rows and the edit's refusal are from the run
of the free-running leaf rule, the others from the run of c84203f.

=================================== ============ =========================================================
Input                               Check        Seen on the release 3.0 base
=================================== ============ =========================================================
base netlist                        flop check   FAIL: CLK on ``clknet_leaf_2_clk_spare``, behind the
                                                 clock gate ``clk_spare_gate``
flop on a ``u_ctl`` gated leaf      flop check   FAIL: CLK on ``clknet_leaf_0_u_ctl__0001_``, behind
                                                 the clock gate ``u_ctl.u_act_gate.u_cell``
flop on a ``pclk`` leaf             flop check   FAIL: CLK on ``pclk_tree_leaf_free_0_clk``, which the
                                                 clock trace reaches from ``pclk``
spare gate enabled from a tie HI    flop check   FAIL: ``clk_spare_gate/GATE is on spare_33_tie_hi,
                                                 was on net5569``
edit pointed at its gated leaf      edit         refused: ``clknet_leaf_8_u_win__0001_ is behind the
                                                 clock gate u_win.u_window_gate.u_cell, not on the
                                                 free-running clk tree``
flop on a ``pclk`` leaf             scan shift   FAIL: ``chain 2: spare_33_flop_0 is clocked from pclk,
                                                 not clk``
``u_apb._186_`` swapped from        equivalence  FAIL: ``Verdict: NOT-EQUIVALENT (exit 1)``, difference
``nor2_1`` to ``nand2_1``                        at ``pready`` with ``u_apb._186_`` as the suspect, in
                                                 190 s and 194 s of the 3,600 s budget
the layout run in place of a power  power table  FAIL: ``no power check``
run
=================================== ============ =========================================================

The equivalence's bad input gives one gate of the trial netlist the other
function of its pair (``and2`` and ``or2``, ``nand2`` and ``nor2``) at the
same drive. The gate is chosen by rule: of the output ports whose register
has such a gate at its D pin, the port whose gate is fewest logic cells from
an input port is taken, buffers and inverters not counted, and ``scan_en``
and ``test_mode`` are left out because the equivalence holds them at 0. On
the 3.0 base that is the ``nor2_1`` at the D pin of the ``pready`` register,
one cell from ``psel`` and ``penable``. The checker decided it in 190 s when
run alone and in 194 s within ``make trial-checks``. The target takes only a
``Verdict: NOT-EQUIVALENT`` line as the refusal, because the checker also
prints ``Found difference`` before an inconclusive verdict.

The bad input used before moved the clock pin of a ``u_ctl`` register
(``u_ctl.act_set[14]``) from its gated leaf to the ``clk`` leaf. On the 3.0
base the checker gave no answer on it (INCONCLUSIVE, exit 2, the wall budget
of 3,600 s spent), although on the development base the same kind of netlist
was refused at ``u_bpl.u_mem.u_sram0.csb0``. Nothing else used that case, so
it was removed from ``trial/bad_netlist.py``.

Free-running leaf rule
----------------------

Release 4.0 gates large register groups in the RTL, so the leaf nearest a
spare flop may sit behind a gate. From 94ebbde the edit traces each leaf
back to the ``clk`` pin as described above and measures from the flop's
CLK pin, and the flop check takes its verdict from the clock trace of
``make gate-flops``. We ran ``make trial-spare-flop``,
``trial-bad-spare-flop`` and ``trial-bad-leaf-spare-flop`` at 94ebbde, in a
trial folder of our own with the release 3.0 build folder as
``TRIAL_BASE``. Its ``6_final.def`` is the one of the runs above. The edit
took the same leaf::

    metal: 291 free-running clk leaves, 862 behind clock gates
    metal: spare_33_flop_0 of cluster 33, 20.6 um from the u_ctl centroid, leaves clknet_leaf_2_clk_spare for clknet_leaf_47_clk (driver clkbuf_leaf_47_clk), 4.4 um away
    metal: nearest gated leaf clknet_leaf_8_u_win__0001_, behind u_win.u_window_gate.u_cell, 21.4 um away
    check_flop: spare_33_flop_0 of cluster 33: CLK from clknet_leaf_2_clk_spare to clknet_leaf_47_clk (driver clkbuf_leaf_47_clk, 9 loads, clock trace clk), 94244 cells compared

=============================== ============================== ==============================
Item                            c84203f                        94ebbde
=============================== ============================== ==============================
leaf                            ``clknet_leaf_47_clk``, 4.6 um ``clknet_leaf_47_clk``, 4.4 um
                                between cell origins           from the CLK pin
nearest gated leaf              not looked for                 ``clknet_leaf_8_u_win__0001_``,
                                                               21.4 um
trial DEF, netlist, route DEF   the reference                  byte for byte as before
trial GDS                       the reference                  as before but for time stamps
flop check                      PASS                           PASS, clock trace ``clk``
flop check bad inputs           4 of 4 refused                 4 of 4 refused, the gate named
edit pointed at a gated leaf    no such input                  refused
=============================== ============================== ==============================

The spare report on the same layout gives the same leaf and distances for
``spare_33_flop_0``. By hand, the edit with ``TRIAL_LEAF`` took the named
free-running leaf ``clknet_leaf_46_clk`` (25.4 um) and refused
``clknet_leaf_2_clk_spare`` (spare tree), ``pclk_tree_leaf_free_0_clk``
(``pclk``), ``clknet_10_0__f_clk`` (no register) and a net that does not
exist. ``trial-spare-flop`` took 44 s (edit, splice, views, GDS and the
flop check), ``trial-bad-spare-flop`` 51 s with the shift simulation of the
``pclk`` netlist, and ``trial-bad-leaf-spare-flop`` 2 s.

The DEF and netlist are unchanged, so the layout sign-off, clock power,
equivalence and scan shift were not run again, and their figures above
stand for the new rule.

Release 4.0 base
----------------

``make trial-checks TRIAL_JOBS=4 PNR_THREADS=4`` ran end to end on the
release 4.0 layout (``build/puffin_vld`` at 4865e09, whose ``6_final.def``
equals that of the release sign-off at 67da664) in 59.2 minutes. Its 103
clock gates leave 212 free-running ``clk`` leaves against 1,090 behind gates.

============================ ==================================================
Item                         Release 4.0 base
============================ ==================================================
flop taken                   ``spare_33_flop_1`` (cluster 33), 39.5 um from the
                             ``u_ctl`` centroid
leaf                         ``clknet_leaf_106_clk`` (``clkbuf_leaf_106_clk``,
                             7 registers), 9.1 um from the CLK pin
nearest gated leaf           ``clknet_leaf_8_u_win__0001_``, behind
                             ``u_win.u_window_gate.u_cell``, 31.1 um
own flop check               PASS, clock trace ``clk``, 93,703 cells compared
frozen                       PASS, 5 of 5, 235 s, 2 nets routed again
drc                          PASS, 3 of 3, 0 markers, 2,122 s
lvs                          PASS, 12 of 12, 1,162 s
clocks                       PASS, 16 of 16, 574 s: port registers within
                             184 ps of the mean, clock slew 111.1 ps at tt
electrical                   PASS, 19 of 19, 302 s
slack                        PASS, 45 of 45, 304 s: setup +1.955 ns at ss
                             (13.33 ns), hold +0.093 ns at ff
equivalence, ``rtl/``        EQUIVALENT
scan shift (``scan-sim``)    PASS, 8 chains, 8,217 flops
============================ ==================================================

=============== ============ ============= ======== ============ ========
clk ns          Clock, base  Clock, trial  Clock    Sequential   Total
                mW           mW            change   change       change
=============== ============ ============= ======== ============ ========
13.33           6.2481       6.2494        +1.30 uW +2.84 uW     +4.17 uW
12.00           6.9331       6.9345        +1.45 uW +3.15 uW     +4.63 uW
=============== ============ ============= ======== ============ ========

The base figures equal those of the release sign-off at each grade. Every
bad input was refused on this base as on release 3.0: the edit pointed at
its recorded gated leaf (``metal: clknet_leaf_8_u_win__0001_ is behind the
clock gate u_win.u_window_gate.u_cell, not on the free-running clk tree``),
the flop check on the base, on a gated leaf (behind ``u_ctl.u_act_gate``),
on the ``pclk`` leaf and with the spare gate opened, the equivalence with
one swapped gate (NOT-EQUIVALENT), and the power table on a run without a
power check.

Base at 11.11 ns
----------------

The layout is now built at 11.11 ns, and the trial gained the 90 MHz grade:
``signoff/puffin_vld_90_trial.toml`` (``designs/puffin_vld_90.json``,
``func_90.sdc`` and ``shift_90.sdc``) judges the clocks, electrical and
slack checks again (``trial-signoff-spare_flop-90``), and the power table
takes a fifth and sixth power run at 11.11 ns. ``make trial-checks
TRIAL_JOBS=4 PNR_THREADS=4`` ran end to end on the layout of 1080292, built
in the same folder, in 87.7 minutes on a machine that other runs shared.
The edit found 216 free-running ``clk`` leaves against 1,068 behind gates.

============================ ==================================================
Item                         Base at 11.11 ns (1080292)
============================ ==================================================
flop taken                   ``spare_33_flop_1`` (cluster 33), 15.4 um from the
                             ``u_ctl`` centroid
leaf                         ``clknet_leaf_136_clk`` (``clkbuf_leaf_136_clk``,
                             7 registers), 1.9 um from the CLK pin
nearest gated leaf           ``clknet_leaf_7_u_win__0001_``, behind
                             ``u_win.u_window_gate.u_cell``, 14.1 um
own flop check               PASS, clock trace ``clk``, 95,277 cells compared
frozen                       PASS, 5 of 5, 242 s
drc                          PASS, 3 of 3, 2,442 s
lvs                          PASS, 12 of 12, 1,410 s
clocks                       PASS, 16 of 16, 676 s at 13.33 ns and 635 s at
                             11.11 ns: port registers within 207 ps of the
                             mean
electrical                   PASS, 19 of 19, at 13.33 and 11.11 ns
slack                        PASS, 45 of 45: setup +1.912 ns at ss at 13.33
                             ns and +0.802 ns at 11.11 ns, hold +0.112 ns at
                             ff
equivalence, ``rtl/``        EQUIVALENT
scan shift (``scan-sim``)    PASS, 8 chains, 8,213 flops
============================ ==================================================

=============== ============ ============= ======== ============ ========
clk ns          Clock, base  Clock, trial  Clock    Sequential   Total
                mW           mW            change   change       change
=============== ============ ============= ======== ============ ========
13.33           6.0472       6.0477        +0.57 uW +2.81 uW     +3.39 uW
12.00           6.7100       6.7106        +0.63 uW +3.13 uW     +3.77 uW
11.11           7.2421       7.2428        +0.68 uW +3.38 uW     +4.07 uW
=============== ============ ============= ======== ============ ========

The whole block draws 57.26, 59.55 and 61.38 mW on the base at the three
periods. The leaf is closer than on the release 4.0 base, so the clock
change is about half as large. Every bad input was refused as before: the
edit pointed at its recorded gated leaf, the flop check on the base, on a
gated leaf (behind ``u_ctl.u_act_gate``), on the ``pclk`` leaf and with the
spare gate opened, the shift simulation of the ``pclk`` netlist, the
equivalence with one swapped gate (``u_apb._213_`` made a ``nand2_1``,
NOT-EQUIVALENT), and the power table on a run without a power check. By
hand, the power table also refused the 11.11 ns sign-off run, which has no
power check, and a base run at 11.11 ns paired with a trial run at 12.0 ns
("runs clk at 11.11 ns, ... at 12.0 ns").

Not checked
-----------

* On the release 4.0 base, clocks, electrical and slack were judged at
  13.33 ns only, and clock power at both grades. On the base at 11.11 ns
  they were judged at 13.33 and 11.11 ns, not at 12.0 ns, and clock power
  at all three periods.
* The spare report was not run on the trial. Its flop rules, like
  ``use_spare`` of the metal stage, refuse a taken flop, so the trial does
  not list the flop as a spare in use. A release that takes one must change
  both.
* The leaf is chosen by distance, not by its slack or its load.
* Under the free-running leaf rule, only the edit, the flop check and its
  bad inputs were run (section "Free-running leaf rule").
* The taken flop has a free-running leaf 4.4 um away, but 67 of the 152
  spare flops of the 3.0 base have none within 200 um (*Four-state, scan
  and IHP checks*, section "Spare flop leaves"). No move of such a flop
  was tried.
* The edit and the spare report may break an exact tie between two leaves
  in different ways.
* The activity of the power check comes from a run without cell delays.

Development base
----------------

The script was developed on the release 2.1 layout (``7_final``, copied
under the ``6_final`` names), which has the function of the present RTL. It
took ``spare_33_flop_2`` onto ``clknet_leaf_146_clk`` (22.3 um), passed the
same sign-off checks (setup +0.532 ns, hold +0.074 ns at 13.33 ns) and scan
shift, and added 3.16 uW of clock power at 13.33 ns and 3.50 uW at 12.0 ns.
Its equivalence was proved against the release 2.1 RTL in 71 s. Against the
3.0 RTL, whose registers differ from those of the 2.1 synthesis that gave
the hints, the checker ended INCONCLUSIVE after 2,356 s.

How to run
----------

::

    make trial-checks TRIAL_BASE=FOLDER TRIAL=build/NAME

``TRIAL_BASE`` holds the routed base as ``6_final.{def,v,sdc}`` and
``6_final_{slow,fast}.spef``, with ``views/``, ``hints/`` and
``spares.txt``; it defaults to the main build. ``TRIAL_LEAF=NET`` names the
leaf, and since the edit is not made again when only that changes, a named
leaf needs a ``TRIAL`` folder of its own. ``trial-checks`` runs the edit
and the flop check, the layout sign-off, its grade checks at 11.11 ns, the
six power runs and their table, equivalence, scan shift and the bad inputs,
one sign-off run at a time. On the 3.0 base, at c84203f with ``TRIAL_JOBS=4``, the layout
sign-off took 34 minutes, each power run about 4.5, and the whole run 57
minutes. That run also built the edit again, since the checkout was newer
than the trial folder. Its DEF and netlist came out byte for byte as before,
and the sign-off figures (run times aside) and the power table were
unchanged.
