Spare capacity against the release 1.3 change
=============================================

Release 2.0 carries spare clusters so that a later functional fix can be
made in metal only. We worked the release 1.3 change (run record *FLAG ECO
for release 1.3*, section *The ECO*) onto the spares of the final release
2.0 base on paper, to see whether a change of that size fits and how large
a change each unit can take. ``scripts/spare_capacity.py`` does the count.

The change does not fit. Every cell finds a spare, but seven spares of the
FLAG error cone lie more than 400 um from its register, the farthest at
504 um. The cause is the ``a21oi``, for which nothing stands in.

Inputs
------

The figures come from ``make spare-capacity`` on the release 2.0 base
(commit 7f93182, flow of d27a740), which wrote
``build/spares/spare_capacity.txt``:

============================ ========================================================== ============
Input                        File                                                       sha256
============================ ========================================================== ============
Release 1.2 layout           ``build/release_1_3/source/build/puffin_vld/7_final.def``  52aa03a8...
Release 1.3 layout           ``build/release_1_3/8_final.def``                          35b27fe1...
Spare plan                   ``build/puffin_vld/spares.txt``                            fb4778c6...
Base, spares placed          ``build/puffin_vld/6_final.def``                           f8f0b2d0...
============================ ========================================================== ============

``make release-1.3`` builds the two release layouts from commit 9817414,
and they are the same bytes as the copies the development run read. The
base holds 122 clusters (108 standard, 13 large, 1 APB) with 1,918 cells.
All four cone endpoints and the unit centroids come from the base itself.
Positions are cell origins and distances are Manhattan.

The script exits 0 when the change fits, 1 when it does not and 2 on an
input it cannot use. The make target fails on exit 2 only, so that a
change that does not fit still leaves its report. A run takes about 7 s,
and a second run into ``/tmp`` gave the same output byte for byte.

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

Nothing stands in for an ``a21oi``. The change needs 16 of them (8 as
they are and 8 in rebuilds), while a standard cluster holds one in 10
gates and a large cluster two in 22.

Assignment
----------

Each cone takes spares in the order of the cone table. A gate or flop is
anchored at its cone's endpoint, and a buffer at the far register it
isolates, as in release 1.3. The first pass takes the nearest spare of the
exact kind within 200 um, and the second takes the nearest spare that
serves, stand-ins included. A change fits when every cell has a spare and
none is more than 400 um from its anchor, which a spare buffer can bridge.

=========== ============= ======== ====================== ================ ===========
Cone        Endpoint (um) Clusters Farthest in 1.3 (gate) Farthest (spare) Over 200 um
=========== ============= ======== ====================== ================ ===========
prdata[0]   (2452, 1656)  4        16 um                  310 um           8
markers     (1048, 236)   3        18 um                  182 um           0
FLAG error  (1133, 212)   9        21 um                  504 um           28
gate enable (1037, 408)   8        16 um                  363 um           15
=========== ============= ======== ====================== ================ ===========

========== ====== ==== ===========
Spare kind Needed Used In the base
========== ====== ==== ===========
inv        55     24   272
nand2      26     17   150
nor2       15     16   150
nand3      8      14   136
nor3       7      14   136
a21oi      16     16   136
o21ai      4      13   136
o22ai      7      12   136
mux2       0      12   136
buf        13     13   258
flop       3      3    147
pclk flop  0      0    3
tie        0      0    122
========== ====== ==== ===========

From the run::

    needed 154 spares, used 154, 45 as stand-ins
    clusters used: 15 (1 apb, 9 large, 5 standard)
    farthest wire: 503.9 um (Manhattan, spare to cone endpoint, buffers to their source); 51 spares over 200 um
    release 1.3 change on the spares: DOES NOT FIT (spares over 400 um)

No kind runs short, and the change fails on distance alone. The seven
spares beyond 400 um all belong to the FLAG error cone. Six are ``a21oi``
at 434 to 504 um, in the large clusters near (1273, 514), (1443, 345),
(764, 345) and (933, 513) um, and one is a ``nand2`` at 432 um.

The cause is the ``a21oi``. The FLAG error cone needs 10 of them, and only
8 lie within 400 um of its register, in the five clusters nearest to it
(the nearest 146 um away, the next at 166, 219, 230 and 322 um). The
markers cone ends 108 um from that register and takes 3 of the 8 first.
Because the cone alone needs more ``a21oi`` than stand within 400 um, no
order of assignment makes the change fit. Release 1.3 placed each of its
gates within 21 um of its endpoint.

The other cones stay inside 400 um. The ``prdata[0]`` cone takes 22 spares
from the APB cluster beside its register, and its other 8 from standard
clusters 273 to 310 um away. The gate enable cone reaches 363 um, and the
markers cone stays within 200 um.

The stand-ins matter. With the stand-ins switched off (a scratch copy of
the script whose only change is that each kind accepts itself alone), the
same inputs gave:

================================ =========== ===========
Figure                           Exact kinds Stand-ins
================================ =========== ===========
Clusters used                    19          15
Farthest wire                    545 um      504 um
Spares over 200 um               72          51
``u_bpl``, change within 200 um  7 (inv)     13 (a21oi)
``u_bpl``, change within 400 um  43 (inv)    74 (a21oi)
================================ =========== ===========

Development run
---------------

The first form of this record came from a development run at commit
0bfa205, on spares placed on a copy of the release 1.3 global placement
with 126 clusters (108 standard, 17 large, 1 APB) and 2,034 cells, and
with the markers' endpoint taken from release 1.3. It gave the same
verdict, with 154 spares, 44 stand-ins, 11 clusters, a farthest wire of
470 um (FLAG error 470 um, gate enable 438 um) and 65 spares over 200 um.
The final plan has four large clusters fewer, and its FLAG error cone
reaches 504 um against 470 um there.

Capacity by unit
----------------

For each unit we count the spares within 200 um (unbuffered reach) and
400 um of the centroid of its logic cells. The change column is the largest
change with the mix of release 1.3 (154 spares for 109 cells, scaled and
rounded up kind by kind) that those spares serve, stand-ins included, and
the limit column the kind that stops a larger one. ``gates`` there means
that the spare gates run out together, through their shared stand-ins,
before any single kind does. The flops of the APB cluster run on ``pclk``
and count for ``u_apb`` only.

Within 200 um:

====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
Unit   Centroid     Clusters inv nand2 nor2 nand3 nor3 a21oi o21ai o22ai mux2 Flops buf Change Limit
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
u_bpl  (1049, 362)  2        4   3     4    2     2    2     2     2     2    3     3   13     a21oi
u_ctl  (1335, 107)  2        7   4     6    3     4    2     4     3     3    5     3   13     a21oi
u_vlc  (1525, 297)  2        5   4     3    2     3    3     2     2     2    3     3   16     gates
u_apb  (2465, 1589) 1        4   3     3    2     2    2     2     2     2    3     3   13     a21oi
u_pred (1503, 1100) 9        16  9     9    8     8    8     7     8     8    9     17  54     a21oi
u_scan (2428, 890)  2        4   2     2    2     2    2     2     2     2    2     4   13     a21oi
u_win  (1003, 107)  2        3   2     1    2     2    2     2     2     2    2     4   12     gates
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====

Within 400 um:

====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
Unit   Centroid     Clusters inv nand2 nor2 nand3 nor3 a21oi o21ai o22ai mux2 Flops buf Change Limit
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====
u_bpl  (1049, 362)  7        22  17    16   12    11   11    12    12    11   17    17  74     a21oi
u_ctl  (1335, 107)  5        18  13    13   9     9    9     9     9     9    13    14  61     a21oi
u_vlc  (1525, 297)  7        28  21    21   14    14   14    14    14    14   21    21  95     a21oi
u_apb  (2465, 1589) 5        10  6     6    5     6    5     6     5     5    7     9   34     a21oi
u_pred (1503, 1100) 15       30  15    15   15    15   15    15    15    15   15    30  102    a21oi
u_scan (2428, 890)  5        9   5     4    4     5    4     4     4     4    4     8   27     a21oi
u_win  (1003, 107)  5        14  9     9    7     7    7     7     7     7    9     12  47     a21oi
====== ============ ======== === ===== ==== ===== ==== ===== ===== ===== ==== ===== === ====== =====

A cluster counts when any of its cells is within reach, so a unit can see
part of a cluster. No unit takes a change of release 1.3's size within
400 um of its centroid, the most being 102 cells for ``u_pred`` and 95 for
``u_vlc``. Within 200 um a unit takes 12 to 16 cells of that mix, and
``u_pred`` 54 because its centroid lies among the macros, where the
channel clusters stand close together. The ``a21oi`` is the limit
everywhere within 400 um.

Bad inputs
----------

The bad inputs are kept in ``build/spare_capacity/``. We ran them again
with the make target's other inputs, and each still stops with exit 2:

======================== ===============================================================
Input                    Result
======================== ===============================================================
``missing.txt``          a plan that does not exist: ``cannot read
                         build/spare_capacity/missing.txt``
``bad_plan.txt``         a plan line without its y: ``bad_plan.txt:6: cannot
                         parse: 7 standard 12.0 spare_7_inv_0 sky130_fd_sc_hd__inv_2``
``cut_legal.def``        the development spares DEF cut after 20,000 lines:
                         ``cut_legal.def: COMPONENTS is cut short``
``bad_units.def``        a DEF whose UNITS line reads ``1k``: ``bad_units.def:
                         cannot parse UNITS DISTANCE MICRONS 1k ;``
``8_final.def`` twice    the release 1.3 layout as both layouts: ``8_final.def
                         adds no logic cell to ... 8_final.def``
``broken_rebuild.py``    a copy with and2 as a bare nand2: ``rebuild of and2
                         differs from the cell at inputs (0, 0)``
``broken_stand_in.py``   a copy with nor3 (C high) for nor2: ``nor3 does not
                         stand in for nor2 at inputs (0, 0)``
======================== ===============================================================

The reader first stopped quietly at the end of a file, so a DEF cut on a
line boundary would have passed (seen on reading, not in a run). It now
requires the ``END COMPONENTS`` line, and the cut above ends on a line
boundary.

What failed or went unchecked
-----------------------------

* The assignment is greedy in cone order. A matching of the same demands
  and spares (a scratch check, not part of the script) needs at least 440
  um, where the tenth ``a21oi`` from the FLAG error register stands, and
  can keep at most 114 of the 154 spares within 200 um. The verdict holds
  either way.
* Every gate is anchored at its cone's endpoint, not at the sources it
  reads.
* Rebuilds and stand-ins ignore drive and delay. The two ``and2_4`` of the
  markers cone become a ``nand2_1`` and an ``inv_2``, and the gate enable
  cone would run through more levels into the clock gate. No timing was
  run.
* The 13 buffers are taken as release 1.3 needed them. The 51 spares beyond
  200 um would need more, and the spare ``buf_4`` count was not charged for
  them.
* Distances are from cell origins in a straight Manhattan line, with no
  route, blockage or channel detour.
