Spare capacity against the release 1.3 change
=============================================

Release 2.0 carries spare clusters so that a later functional fix can be
made in metal only. We worked the release 1.3 change (run record *FLAG ECO
for release 1.3*, section *The ECO*) onto the spares on paper, to see
whether a change of that size fits, and how large a change each unit can
take. ``scripts/spare_capacity.py`` does the count.

Inputs
------

The figures below come from a run at commit 0bfa205, with the script as
committed with this record, on these files (copied unchanged into
``build/spare_capacity/dev/`` before the run):

============================ ======================================== ============
Input                        File                                     sha256
============================ ======================================== ============
Release 1.2 layout           ``build/ref13/7_final.def``              52aa03a8...
Release 1.3 layout           ``build/ref13/8_final.def``              35b27fe1...
Spare plan                   ``build/spares_dev/spares.txt``          1de5c27e...
Spares placed and legalized  ``build/spares_dev/3_5_legal.def``       4b8557ab...
============================ ======================================== ============

The spares are the development run of the spare stage (run record *Spare
cell clusters*), made on a copy of the release 1.3 global placement, with
126 clusters (108 standard, 17 large, 1 APB) and 2,034 cells. That base
is older than the 2.0 RTL and has no decoded markers, so the markers'
endpoint is taken where release 1.3 placed them (1106, 316 um). The other
endpoints and the unit centroids come from the base itself. Positions are
cell origins and distances are Manhattan.

The change
----------

The script takes the cells that the release 1.3 layout adds to release 1.2
(109 logic cells, fill left out) and finds each cell's cone by following
its output through the added cells to the changed pins. This gives the
split of the run record exactly:

=========== ===== ======= ===== ====== ========
Cone        Gates Buffers Flops Spares Endpoint
=========== ===== ======= ===== ====== ========
prdata[0]   20    0       0     30     ``u_apb.prdata[0]`` D
markers     14    1       3     20     ``u_bpl.decoded[2:0]`` D
FLAG error  37    0       0     58     ``u_bpl.flag_error`` D
gate enable 22    12      0     46     ``u_bpl.u_gate.u_cell`` GATE
=========== ===== ======= ===== ====== ========

A cell read by two endpoints is counted in the first cone of this table.
The 93 gates become 138 spare gates, so the whole change needs 154 spares.
The kinds the clusters hold map one to one: 29 ``inv``, 8 ``a21oi``, 7
``nand2``, 4 each of ``nor2``, ``nor3`` and ``o22ai``, 3 each of ``nand3``
and ``o21ai``, the 13 ``buf_4`` and the 3 ``sdfrtp_1`` markers. The other
kinds are rebuilt from cluster kinds:

========== ===== =========================================== ======
Kind       Cells Rebuild                                     Spares
========== ===== =========================================== ======
and2       4     inv(nand2(A, B))                            2
a221oi     2     a21oi(A1, A2, inv(a21oi(B1, B2, C1)))       3
a22o       2     nand2(nand2(A1, A2), nand2(B1, B2))         3
a22oi      2     a21oi(A1, A2, inv(nand2(B1, B2)))           3
and3       2     inv(nand3(A, B, C))                         2
nand2b     2     nand2(inv(A_N), B)                          2
or4        2     nand2(nor2(A, B), nor2(C, D))               3
a211oi     1     nor2(inv(a21oi(A1, A2, B1)), C1)            3
a21boi     1     a21oi(A1, A2, inv(B1_N))                    2
a31oi      1     nor2(inv(nand3(A1, A2, A3)), B1)            3
and2b      1     nor2(A_N, inv(B))                           2
and3b      1     nor2(A_N, nand2(B, C))                      2
nand3b     1     nand3(inv(A_N), B, C)                       2
nand4      1     nand2(inv(nand3(A, B, C)), D)               3
nor3b      1     nor3(A, B, inv(C_N))                        2
nor4       1     nor2(inv(nor3(A, B, C)), D)                 3
o21a       1     inv(o21ai(A1, A2, B1))                      2
o221ai     1     nand2(inv(o22ai(A1, A2, B1, B2)), C1)       3
o22a       1     inv(o22ai(A1, A2, B1, B2))                  2
o32ai      1     o22ai(A1, inv(nor2(A2, A3)), B1, B2)        3
or2        1     inv(nor2(A, B))                             2
or3        1     inv(nor3(A, B, C))                          2
========== ===== =========================================== ======

The script also holds rebuilds of ``a21o``, ``and4``, ``or2b``, ``nor2b``,
``o21bai``, ``o211ai``, ``a2bb2o``, ``a2bb2oi``, ``o2bb2ai``, ``xor2`` and
``xnor2`` (the last two as a ``mux2`` selected by A between B and its
inverse), and stops on any other kind. Every rebuild is compared with the
cell on all inputs at each run.

A spare gate with inputs tied to its cluster's tie cell also stands in for
a smaller kind, and these stand-ins are checked the same way:

========= ===========================================================
Wanted    Stand-ins
========= ===========================================================
inv       nand2 (B high), nor2 (B low), nand3, nor3, a21oi, o21ai,
          o22ai, mux2 (A0 high, A1 low, A on S)
nand2     nand3 (C high), a21oi (B1 low), o21ai (A2 low), o22ai (A2 and
          B2 low)
nor2      nor3 (C low), o21ai (B1 high), a21oi (A2 high), o22ai (B1 and
          B2 high)
o21ai     o22ai (B2 low)
========= ===========================================================

Assignment
----------

Each cone takes spares in the order of the cone table. A gate or flop is
anchored at its cone's endpoint, and a buffer at the far register it
isolates, as in release 1.3. The first pass takes the nearest spare of the
exact kind within 200 um, and the second takes the nearest spare that
serves, stand-ins included. A change fits when every cell has a spare and
none is more than 400 um from its anchor, which a spare buffer can bridge.

=========== ======== ====================== ============ ===========
Cone        Clusters Farthest in 1.3 (gate) Farthest now Over 200 um
=========== ======== ====================== ============ ===========
prdata[0]   3        16 um                  293 um       8
markers     3        18 um                  266 um       1
FLAG error  7        21 um                  470 um       29
gate enable 7        16 um                  438 um       27
=========== ======== ====================== ============ ===========

========== ====== ==== ===========
Spare kind Needed Used In the base
========== ====== ==== ===========
inv        55     23   288
nand2      26     18   162
nor2       15     17   162
nand3      8      14   144
nor3       7      15   144
a21oi      16     16   144
o21ai      4      12   144
o22ai      7      12   144
mux2       0      11   144
buf        13     13   270
flop       3      3    159
pclk flop  0      0    3
========== ====== ==== ===========

From the run::

    needed 154 spares, used 154, 44 as stand-ins
    clusters used: 11 (1 apb, 9 large, 1 standard)
    farthest wire: 469.5 um (Manhattan, spare to cone endpoint, buffers to their source); 65 spares over 200 um
    release 1.3 change on the spares: DOES NOT FIT (spares over 400 um)

The release 1.3 change does not fit. Every kind is there, but the nearest
cluster to the FLAG error register is 125 um away, the next three stand
at 190 to 230 um, and the last 15 spares of the FLAG error and gate enable
cones (a21oi, inverters, NAND and NOR gates) come from clusters more than
400 um away. Release 1.3 placed each of its gates within 21 um of its
endpoint. The 65 spares beyond 200 um would also need buffers that the 13
of release 1.3 do not cover.

The stand-ins matter. An earlier form of the script, which took exact kinds
only, gave on the same inputs:

================================ =========== ===========
Figure                           Exact kinds Stand-ins
================================ =========== ===========
Clusters used                    17          11
Farthest wire                    597 um      470 um
Spares over 200 um               87          65
``u_bpl``, change within 200 um  7 (inv)     13 (a21oi)
``u_bpl``, change within 400 um  39 (inv)    68 (a21oi)
================================ =========== ===========

As a cross-check on the 2.0 netlist, we ran the script on the main build's
2.0 placement (a copy of ``build/puffin_vld/3_place.def``, sha256
d7dc7022..., before any spare stage) with the same plan and the clusters at
their lattice points. It found all four endpoints in the base, markers included, and gave
the same verdict: 12 clusters, farthest wire 470 um, 86 spares over 200 um.

Capacity by unit
----------------

For each unit we count the spares within 200 um (unbuffered reach) and
400 um of the centroid of its logic cells. The change column is the largest
change with the mix of release 1.3 (154 spares for 109 cells, scaled and
rounded up kind by kind) that those spares serve, stand-ins included, and
the limit column the kind that stops a larger one. The flops of the APB
cluster run on ``pclk`` and count for ``u_apb`` only.

Within 200 um:

====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
Unit   Centroid     Clusters inv nand2 nor2 nand3 nor3 a21oi o21ai o22ai mux2 Flops buf Change Limit
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
u_bpl  (1125, 363)  1        4   3     3    2     2    2     2     2     2    3     3   13     a21oi
u_ctl  (1288, 192)  1        4   3     3    2     2    2     2     2     2    3     3   13     a21oi
u_vlc  (1606, 281)  2        8   6     6    4     4    4     4     4     4    6     6   27     a21oi
u_apb  (2465, 1632) 2        8   6     6    4     4    4     4     4     4    6     6   27     a21oi
u_pred (1508, 1098) 9        16  8     9    8     8    9     9     8     8    8     16  61     a21oi
u_scan (2427, 909)  2        4   2     2    2     2    2     2     2     2    2     4   13     a21oi
u_win  (1056, 120)  2        2   1     1    2     1    1     2     2     2    4     4   6      a21oi
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====

Within 400 um:

====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
Unit   Centroid     Clusters inv nand2 nor2 nand3 nor3 a21oi o21ai o22ai mux2 Flops buf Change Limit
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
u_bpl  (1125, 363)  6        20  15    15   10    10   10    11    10    10   16    17  68     a21oi
u_ctl  (1288, 192)  4        16  12    12   8     8    8     8     8     8    12    12  54     a21oi
u_vlc  (1606, 281)  7        28  21    21   14    14   14    14    14    14   21    21  95     a21oi
u_apb  (2465, 1632) 5        16  11    11   8     8    8     8     8     8    11    13  54     a21oi
u_pred (1508, 1098) 15       30  15    15   15    15   15    15    15    15   15    30  102    a21oi
u_scan (2427, 909)  4        8   4     4    4     4    4     4     4     4    4     8   27     a21oi
u_win  (1056, 120)  4        12  8     8    6     6    6     6     6     6    8     10  40     a21oi
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====

A cluster counts when any of its cells is within reach, so a unit can see
part of a cluster. No unit takes a change of release 1.3's size within
400 um of its centroid. Within 200 um a unit takes 6 to 27 cells of that
mix, ``u_pred`` 61 because its centroid lies among the macros, where the
channel clusters stand close together. The ``a21oi`` is the limit
everywhere: the change needs 16 of them among 138 spare gates, while a
standard cluster holds 1 in 10 gates and a large one 2 in 22.

Bad inputs
----------

The script exits 0 when the change fits, 1 when it does not and 2 on an
input it cannot use. The bad inputs are kept in ``build/spare_capacity/``:

======================== ===============================================================
Input                    Result
======================== ===============================================================
``missing.txt``          a plan that does not exist: exit 2, ``cannot read
                         build/spare_capacity/missing.txt``
``bad_plan.txt``         a plan line without its y: exit 2, ``bad_plan.txt:6: cannot
                         parse: 7 standard 12.0 spare_7_inv_0 sky130_fd_sc_hd__inv_2``
``cut_legal.def``        the spares DEF cut after 20,000 lines: exit 2,
                         ``cut_legal.def: COMPONENTS is cut short``
``bad_units.def``        a DEF whose UNITS line reads ``1k``: exit 2, ``bad_units.def:
                         cannot parse UNITS DISTANCE MICRONS 1k ;``
``8_final.def`` twice    the release 1.3 layout as both layouts: exit 2,
                         ``8_final.def adds no logic cell to ... 8_final.def``
``broken_rebuild.py``    a copy with and2 as a bare nand2: exit 2, ``rebuild of and2
                         differs from the cell at inputs (0, 0)``
``broken_stand_in.py``   a copy with nor3 (C high) for nor2: exit 2, ``nor3 does not
                         stand in for nor2 at inputs (0, 0)``
======================== ===============================================================

The reader first stopped quietly at the end of a file, so a DEF cut on a
line boundary would have passed (seen on reading, not in a run). It now
requires the ``END COMPONENTS`` line, and the cut above ends on a line
boundary.

Running on the release 2.0 base
-------------------------------

When the base is routed, the same command reads the real plan and layout::

    python3 scripts/spare_capacity.py \
        --before build/ref13/7_final.def --after build/ref13/8_final.def \
        --plan build/puffin_vld/spares.txt --spares-def build/puffin_vld/6_final.def

The 2.0 base holds the decoded markers, so the note on their endpoint goes
away. ``--base`` reads registers and units from another DEF, and without
``--spares-def`` the clusters stand at their lattice points. A run takes
about 6 s.

What failed or went unchecked
-----------------------------

* The base is the release 1.3 global placement with spares, not the 2.0
  layout. Unit centroids and endpoints will move with the 2.0 RTL and its
  placement.
* The assignment is greedy in cone order and anchors a cone at its
  endpoint, not at the sources its gates read. A matching that minimizes the
  farthest wire could do better than 470 um, which is only what the greedy
  order found.
* Rebuilds and stand-ins ignore drive and delay. The two ``and2_4`` of the
  markers cone become a ``nand2_1`` and an ``inv_2``, and the gate enable
  cone would run through more levels into the clock gate. No timing was
  run.
* The 13 buffers are taken as release 1.3 needed them. Spares beyond
  200 um would need more, and the spare ``buf_4`` count was not charged for
  them.
* Distances are from cell origins in a straight Manhattan line, with no
  route, blockage or channel detour.
