Spare report with used spares
=============================

Release 2.1 is a metal-only change on the routed 2.0 base, and it takes five
spare gates of cluster 33 (``nand3``, ``o21ai``, ``inv``, ``buf`` and
``mux2``) near ``u_ctl``. The ECO stage writes the cells it takes to
``spares_used.txt``, one name a line. ``make spare-report`` now reads that
list through ``SPARE_USED`` and judges the listed cells by their own rules,
while every other spare keeps the rules of *Spare cell clusters*. For the
release 2.1 layout it runs as::

    make spare-report FINAL=7_final SPARE_USED=build/puffin_vld/7_1_clear_eco/spares_used.txt

With ``SPARE_USED`` empty, or naming a list with comments only, the report
is the release 2.0 report, byte for byte.

Rules
-----

The list takes one cell name a line, with ``#`` comments and blank lines.
A line with two names stops the report (exit 2). A listed cell:

* must be a spare gate or buffer of the plan, never a flop or a tie cell.
  The change takes no spare flop, so the clock gate of the spare tree stays
  as it is.
* must be in use, with its output driving at least one load, and no input
  may be open. Its inputs may stay on the cluster's tie LO net, as the
  ``mux2`` keeps A0 there.
* leaves the tied-input and open-output rules of the gates, but stays
  ``dont_touch``.

A spare gate that drives a load and is not on the list fails, under the new
``used`` rule and under the gate rules of release 2.0. Plan, ties, flops,
chains and clusters are judged as before.

Density
-------

A cluster with a used cell is no longer complete. The report gives the
worst distance from a logic cell to the complete clusters left, and the
logic cells that no longer have a complete cluster within the figure with
every cluster complete, which on the 2.1 placement is the 188.9 um of
release 2.0. The 200 um limit was the release 2.0 target and is not one for
release 2.1, so with spares in use the figure is stated and not judged, and
the report says so. The rule still fails when the distance cannot be
measured, for example with no complete cluster left.

Capacity left
-------------

For each unit of the layout the report counts the unused spares of each
kind within 200 um and 400 um. It measures as *Spare capacity against the
release 1.3 change* did, and with the same code: from the centroid of the
unit's logic cells to the origin of each spare cell, Manhattan, with the
``pclk`` flops counted for ``u_apb`` only. The units are the seven of the
design and any other hierarchy the layout holds, which adds the two reset
synchronizers ``u_rst_apb`` and ``u_rst_core``. The ``used`` column counts
the taken cells within the same reach. With no spare taken, the counts of
the seven units equal the tables of that record.

Simulated change
----------------

Before the ECO layout existed we ran the report on the dump of the release
2.0 ``6_final`` with the five cells wired in (``used_eco.diff`` in
``scripts/trials/spare_bad/``). The nand3 takes three ``u_ctl`` nets, the
cells chain through o21ai, inv and mux2 to the buffer, the mux2 keeps A0 on
``spare_33_tie_lo``, and the buffer drives the D pin of
``u_ctl.gap_max[0]``. The same edit made in a scratch database and dumped by
``scripts/spare_report.tcl`` gave the patched dump exactly. From the report::

    used:     5 cells listed in scripts/trials/spare_bad/used_eco.txt, cluster 33: spare_33_buf_0, spare_33_inv_0, spare_33_mux2_0, spare_33_nand3_0, spare_33_o21ai_0
    distance: worst 344.8 um, spare_33_inv_1 at (1278.1, 180.9), over 47446 logic cells and the 121 complete clusters left
    lost:     2472 logic cells have no complete cluster left within 188.9 um, the figure with every cluster complete, worst 344.8 um (spare_33_inv_1)
              by unit: u_vlc 925, top level 828, u_ctl 577, u_win 129, u_bpl 13
    spare_report: PASS

========================== ============================ ============================
Item                       Release 2.0                  Five spares of cluster 33
                                                        used
========================== ============================ ============================
Complete clusters          122                          121
Worst distance             188.9 um, ``output11138``    344.8 um, ``spare_33_inv_1``
Cells beyond 188.9 um      0                            2,472
Result                     PASS                         PASS, distance stated
========================== ============================ ============================

Cluster 33 is the only large cluster near ``u_ctl``, and the nearest
complete clusters stand far enough away that the cells around it, the rest
of cluster 33 included, reach 345 um. The unused cells of cluster 33 are
still there and counted in the capacity, but not in the density.

Unused spares within 200 um:

========== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====
Unit       Centroid     Clusters inv nand2 nor2 nand3 nor3 a21oi o21ai o22ai mux2 Flops buf Used
========== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====
u_bpl      (1049, 362)  2        4   3     4    2     2    2     2     2     2    3     3   0
u_ctl      (1335, 107)  2        6   4     6    2     4    2     3     3     2    5     2   5
u_vlc      (1525, 297)  2        5   4     3    2     3    3     2     2     2    3     3   0
u_apb      (2465, 1589) 1        4   3     3    2     2    2     2     2     2    3     3   0
u_pred     (1503, 1100) 9        16  9     9    8     8    8     7     8     8    9     17  0
u_scan     (2428, 890)  2        4   2     2    2     2    2     2     2     2    2     4   0
u_win      (1003, 107)  2        3   2     1    2     2    2     2     2     2    2     4   0
u_rst_apb  (2358, 1655) 2        6   4     4    3     3    3     3     3     3    1     5   0
u_rst_core (2352, 1617) 2        6   4     4    3     3    3     3     3     3    1     5   0
========== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====

Unused spares within 400 um:

========== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====
Unit       Centroid     Clusters inv nand2 nor2 nand3 nor3 a21oi o21ai o22ai mux2 Flops buf Used
========== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====
u_bpl      (1049, 362)  7        22  17    16   12    11   11    12    12    11   17    17  0
u_ctl      (1335, 107)  5        17  13    13   8     9    9     8     9     8    13    13  5
u_vlc      (1525, 297)  7        27  21    21   13    14   14    13    14    13   21    20  5
u_apb      (2465, 1589) 5        10  6     6    5     6    5     6     5     5    7     9   0
u_pred     (1503, 1100) 15       30  15    15   15    15   15    15    15    15   15    30  0
u_scan     (2428, 890)  5        9   5     4    4     5    4     4     4     4    4     8   0
u_win      (1003, 107)  5        13  9     9    6     7    7     6     7     6    9     11  5
u_rst_apb  (2358, 1655) 5        10  6     7    5     4    5     5     5     5    3     10  0
u_rst_core (2352, 1617) 5        12  7     7    6     6    6     6     6     6    4     11  0
========== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====

Against release 2.0, ``u_ctl`` has one ``inv``, ``nand3``, ``o21ai``,
``mux2`` and ``buf`` fewer within 200 um, and ``u_vlc`` and ``u_win`` lose
the same five within 400 um.

Bad inputs
----------

``make spare-used-trials`` dumps ``6_final``, applies ``used_eco.diff`` and
runs each case of ``used_cases.txt`` in ``scripts/trials/spare_bad/``,
which gives the dump, the list, the exit and a line the report must hold.
It then compares the report with an empty list against the one without a
list. A run takes about 70 s, and every case behaved as listed:

=============== ========== ======================= ==== =====================================
Case            Dump       List                    Exit Fault
=============== ========== ======================= ==== =====================================
``eco_no_list`` simulated  none                    1    gates, 15 faults on the five cells
``not_spare``   simulated  five and a ``u_ctl``    1    used
                           nand2
``idle``        simulated  five and                1    used
                           ``spare_33_nor2_0``
``idle_on_2_0`` 2.0        the five                1    used, all five unused
``unlisted``    simulated  the five without the    1    used, and gates on the buffer
                           buffer
``flop``        simulated  five and                1    used
                           ``spare_33_flop_0``
=============== ========== ======================= ==== =====================================

The faults, in the same order::

    gates: spare_33_inv_0/A is on eco_clear_1, not on the tie LO net spare_33_tie_lo
    used: u_ctl._0999_ is not a spare of the plan, a sky130_fd_sc_hd__nand2_1 in the layout
    used: spare_33_nor2_0 is listed but its output drives no load in the layout
    used: spare_33_buf_0 is listed but its output drives no load in the layout
    used: spare_33_buf_0 is in use, its X drives eco_clear_4, but it is not on the used list
    used: spare_33_flop_0 is a spare flop, which the change may not take

With the ``flop`` case set to expect exit 0, the target stopped on it.

On the release 2.1 layout
-------------------------

A database read from DEF carries no ``dont_touch`` and holds FIXED cells as
FIRM. We read ``6_final.def`` into a scratch database and the report failed
366 tie and 1,646 gate faults on ``dont_touch`` alone. The report now
accepts FIRM, and the ECO's final step sets the ``dont_touch`` marks and
LOCKED cells of the base database again on ``7_final``. The edit itself is
made on a DEF read, where no pin is ``dont_touch``; a database refuses to
reconnect a pin of a ``dont_touch`` cell (ODB-0370).

On ``7_final`` of the ECO stage, with the stage's own list, the report
passed with every rule, and its used, distance and lost lines, the capacity
tables and the rule counts equal those of the simulated change above::

    used:     5 cells listed in build/puffin_vld/7_1_clear_eco/spares_used.txt, cluster 33: spare_33_buf_0, spare_33_inv_0, spare_33_mux2_0, spare_33_nand3_0, spare_33_o21ai_0
    distance: worst 344.8 um, spare_33_inv_1 at (1278.1, 180.9), over 47446 logic cells and the 121 complete clusters left
    lost:     2472 logic cells have no complete cluster left within 188.9 um, the figure with every cluster complete, worst 344.8 um (spare_33_inv_1)
    spare_report: PASS

What failed or went unchecked
-----------------------------

* The simulated edit follows the planned cells but not the planned nets.
  The run on ``7_final`` above takes the real ones.
* Density counts complete clusters only. One gate taken from cluster 33
  takes all 29 cells of it out of the figure, which then reads 345 um at
  ``spare_33_inv_1``, while an unused gate of every kind stands within
  21 um of that cell.
* A listed gate with every input on the tie net passes, since it drives a
  load. A second driver on a listed output is not looked for.
* Capacity counts spares by reach from a centroid, without the stand-ins
  or rebuilds of the release 1.3 method and without any timing.
* ``spare-used-trials`` is not part of ``make ci``, which builds no layout. It
  runs in ``make signoff``.
