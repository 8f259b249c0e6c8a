Spare cell clusters
===================

Spare clusters are added after global placement (``flow/spares.tcl``,
``3_3_place_global.odb`` to ``3_4_spares.odb``), so that a later fix can be
made in metal only. We ran the stage on a copy of the release 1.3 global
placement (older RTL) and legalized the result with the detailed placement
of ``flow/place_detail.tcl`` (tie padding of one site, no repair).

Lattice
-------

Cluster points stand on a diamond lattice with a pitch of 170 um, which
covers the plane within 170 um (Manhattan). The free area is sampled every
10 um. Points on a macro or in a soft blockage move to the nearest free
sample, and points that only cover what others cover are dropped. Every
sample on a row, in the soft-blocked channels too, must then lie within
175 um of a point, and the worst uncovered sample gets a new point until
none is left.

The channels between the macros are 60 um wide and up to 446 um deep. We
first covered only the rows outside the blockages, and 75 buffers that
placement had put deep in the north channels stood up to 510 um from every
cluster. Covering the channel rows as well added 34 points, most of them in
the channels.

Result
------

================================= ==========================================
Item                              Value
================================= ==========================================
Lattice points after pruning      92
Points added for coverage         34
Clusters                          126 (108 standard, 17 large, 1 APB)
Spare cells                       2,034 (162 flops, 126 tie cells)
APB cluster                       58, at (2560.1, 1540.9) um, flops on pclk
Chains after stitching            88, 1171, 1141, 1125, 1125, 1123, 1115, 1145
Legalization                      mean move 0.8 um, no placement fault
Farthest spare from its point     22.0 um (cluster 85)
Worst distance, logic cell        187.2 um, ``u_vlc._14428_`` at (1851.7, 376.7)
================================= ==========================================

The report on the legalized copy::

    clusters: 126 (108 standard, 17 large, 1 apb), 126 complete, 2034 cells
    distance: worst 187.2 um, u_vlc._14428_ at (1851.7, 376.7), over 43773 logic cells, limit 200 um
    plan       PASS   0
    ties       PASS   0
    gates      PASS   0
    flops      PASS   0
    chains     PASS   0
    clusters   PASS   0
    distance   PASS   0
    spare_report: PASS

Report on bad inputs
--------------------

The bad inputs are kept as patches in ``scripts/trials/spare_bad/`` against
the dump and the plan of the legalized copy, and a dump cut after 40 lines.

=========================== =================================================
Input                       Result
=========================== =================================================
``gate_input.diff``         exit 1, ``gates: spare_5_nand2_0/B is on net5999,
                            not on the tie LO net spare_5_tie_lo``
``flop_two_loads.diff``     exit 1, ``flops: spare_7_flop_0 Q drives 2 pins``
                            (and the gate whose input was moved there)
``cluster_removed.diff``    exit 1, ``distance: 1326 logic cells are farther
with its plan patch         than 200 um from every complete cluster, worst
                            u_vlc._14344_ at 283.3 um``, and chain 3 stops
                            at the missing flop
``cut_dump.txt``            exit 2, ``no end line, the dump is cut short``
=========================== =================================================

While it was written, the report also failed on the good copy, on chains
that placement had led through ``clkinv`` cells and on flops whose Q also
drives an output port. It now follows inverters and counts only the
``scan_out`` ports.

Open points
-----------

- 126 clusters are far more than the 40 to 80 of the plan, and 2,034 cells
  are about 4.6% of the block. The thin bands (the 268 um strip between the
  macro rows, and the channels) need points far closer than the lattice
  pitch. A search over the lattice offset, or leaving the channels to the
  clusters at their mouths, would cut the count.
- The distance was measured after legalization at placement. It was not
  measured on a routed layout with the clusters added, where the clock tree
  and repair add cells, so the 12.8 um of slack left is not confirmed there.
- The large clusters have three flops everywhere, the bitplane unit too.
- The chain list of the release 1.3 build already ends chain 2 on
  ``u_pred.row_y0[48]``, a flop without a reset. Spares never end a chain,
  and this was left as found.
