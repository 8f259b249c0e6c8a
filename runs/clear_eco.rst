Read-and-clear ECO for release 2.1
==================================

Release 2.1 clears STATUS counter 0 on a STATUS with bit 2 set and moves the
revision byte to 0x02, in metal and vias alone on the routed layout of
release 2.0. This record gives the change worked onto spare kinds on paper,
the ECO stage and its run on the release 2.0 base, and what was checked on
the result.

The change on paper
-------------------

The patched RTL loads ``gap_max`` with ``gap_cycles`` on a count, as before,
and with 0 on a clear (``gap_clear``, a STATUS of counter 0 with bit 2 at the
head of the queue, with room for its result). The count keeps priority,
though the two never meet.

In the release 2.0 netlist the register loads through seven ``a22o_1``
cells, one a bit for bits 0 to 6, whose A1 input takes the inverted count
enable ``u_ctl._0123_`` (from ``u_ctl._0948_``) to hold the old value, and
through one ``o21bai_1`` for bit 7 (``u_ctl._0956_``), which holds through
its B1_N input on ``gap_max[7]``. A clear therefore needs no gate per bit.
It is enough to drive the hold inputs from a signal that is low on a count
or a clear::

    hold = ~(count | clear)
    bits 0 to 6:  D = count & gap_cycles[i] | hold & gap_max[i]     (A1 of each a22o)
    bit 7:        D = count & gap_cycles[7] | hold & gap_max[7]     (B1_N of the o21bai)

The clear decode takes three nets that the 2.0 netlist already has, found by
working out the function of every ``u_ctl`` net over the queue head, the
queue count and the result count: ``u_ctl._0089_`` (a STATUS at the head),
``u_ctl._0007_`` (room in the result queue), ``u_ctl._0039_`` (counter bits
``[1:0]`` at 0) and ``u_ctl._0050_`` (bit 2 inverted).

============== ========================================== ===================
Spare          Function                                   Inputs
============== ========================================== ===================
``nand3_1``    ``gap_clear_n`` = ~(status & room &        ``_0089_``,
               counter 0)                                 ``_0007_``,
                                                          ``_0039_``
``o21ai_1``    ``gap_write`` = count | clear              ``gap_clear_n``,
                                                          ``_0050_``,
                                                          ``_0123_``
``inv_2``      ``gap_hold``                               ``gap_write``
``buf_4``      ``gap_hold_buffered``, eight loads         ``gap_hold``
``mux2_1``     ``gap_hold_max7`` = hold & ``gap_max[7]``  S ``gap_hold_buffered``,
                                                          A1 ``gap_max[7]``,
                                                          A0 the tie LO
============== ========================================== ===================

Five spares of one kind each, against the 12 to 17 of a gate per bit. The
nearest cluster that holds all five is cluster 33 (large, 29 cells, at
about (1272, 174) um), 151 um from the centroid of the ``gap_max`` registers
and their loaders at (1211, 83) um. The buffer's farthest load,
``u_ctl._0951_`` at (1193, 82) um, lies 167 um from it by the Manhattan
measure, inside the 200 um that a net driven by a spare may run. The
existing nets gain one load each, the farthest ``u_ctl._0007_``, whose driver
stands at (1444, 98) um, 245 um from the ``nand3``. No existing cell is
replaced, so no output is left without a load, and no spare flop is taken.
The revision byte moves bit 0 of ``u_apb.u_revision.u_bit0`` from HI to LO
and bit 1 of ``u_bit1`` from LO to HI.

The stage
---------

``eco/layout.mk`` runs the ECO on the routed base ``6_final`` that make
builds from the release 2.0 scripts:

1. The stage stops unless the sha256 of ``6_final.def`` equals the one of
   the release 2.0 build, committed in ``eco/base_2_0.sha256``
   (f8f0b2d0afcd56576bd7bc337ec1ce4efd9fa6371863006c60e9357454388264).
2. A scratch router session (``eco/metal_route.tcl``) reads the base DEF and
   makes the edit of ``eco/clear_edit.tcl``. The edit stops unless each
   base net it names is on the pin it expects. Every other signal net is
   held as special wiring, and only the edited nets are routed. The session
   writes the edited nets and the spares taken.
3. ``eco/splice_def.py`` puts the edited nets into the base DEF as
   ``7_final.def`` and ``eco/def_diff.py`` checks that every section but the
   nets, and every net outside the list, is as in the base.
4. ``eco/clear_final.tcl`` reads the DEF, sets again the ``dont_touch`` marks
   and LOCKED cells of the base database (``eco/base_marks.tcl``), which DEF
   does not carry, and writes the database, netlist, SDC and SPEF of
   ``7_final``. The GDS and the picture follow.
5. ``make eco-paths`` times the ``gap_max`` registers on the base and on the
   ECO layout, each on its own extraction.

Without the marks, the spare report read 366 tie faults and 1,646 gate
faults on the read-back database, all of them ``dont_touch`` alone.

``make eco-base-moved`` runs the stage on a copy of the base DEF in which
``u_ctl._0948_`` stands one site east. It stopped at the first step::

    eco: build/eco_base_moved/6_final.def is not the release 2.0 DEF (sha256 d409e5a5..., released f8f0b2d0...)

The run
-------

On the release 2.0 base (``6_final.def`` with the sum above), the stage of
d428561 changed 16
nets, the router took 5 s and left no violation, and 47,304 nets were held
as 1,035,449 special shapes and 18,946 patches.

=========================== ===== ===================== ==========
Net                         Pins  Change                Length um
=========================== ===== ===================== ==========
``spare_33_tie_lo``         61-51 five spares leave it  122 to 131
``u_ctl._0089_``            6-7   nand3 A               97 to 175
``u_ctl._0007_``            5-6   nand3 B               147 to 251
``u_ctl._0039_``            3-4   nand3 C               12 to 117
``u_ctl._0050_``            28-29 o21ai A2              134 to 227
``u_ctl._0123_``            9-3   seven a22o leave it,  72 to 162
                                  o21ai B1
``u_ctl.gap_max[7]``        6-6   o21bai leaves it,     77 to 175
                                  mux2 A1
``u_ctl.gap_clear_n``       2     new                   19
``u_ctl.gap_write``         2     new                   6
``u_ctl.gap_hold``          2     new                   10
``u_ctl.gap_hold_buffered`` 9     new                   186
``u_ctl.gap_hold_max7``     2     new                   129
``u_apb._069_``             2-2   bit 0 HI to LO        20 to 21
``u_apb._070_``             1-0   bit 0 LO left open    0
``u_apb._075_``             2-2   bit 1 LO to HI        52 to 53
``u_apb._074_``             1-0   bit 1 HI left open    0
=========================== ===== ===================== ==========

The spares taken were ``spare_33_nand3_0``, ``spare_33_o21ai_0``,
``spare_33_inv_0``, ``spare_33_buf_0`` and ``spare_33_mux2_0``. The longest
net that a spare drives, ``gap_hold_buffered``, is 186 um routed, with
0.061 pF. Every layer from li1 to met4 was touched, and met5 was not.

Setup at ss and hold at ff at the D pins of ``gap_max``, on each layout's
own extraction (functional mode):

================== ============= ============= ============ ============
Register           Setup before  Setup after   Hold before  Hold after
================== ============= ============= ============ ============
``gap_max[0]``     7.759         6.952         0.309        0.309
``gap_max[1]``     7.777         6.970         0.322        0.322
``gap_max[2]``     7.775         6.968         0.290        0.290
``gap_max[3]``     7.799         6.995         0.283        0.283
``gap_max[4]``     7.802         6.999         0.317        0.317
``gap_max[5]``     7.799         6.996         0.281        0.281
``gap_max[6]``     7.809         7.006         0.309        0.309
``gap_max[7]``     8.268         5.918         0.363        0.397
================== ============= ============= ============ ============

Hold at every pin is set by the ``gap_cycles`` input, which the change does
not touch, so no hold repair was needed and no spare buffer or inverter pair
was taken for it. The summary of the whole layout at the stage's own
extraction equals that of the base (setup +0.373 ns at ss and hold +0.090
ns at ff in the layout's mode).

Checks on the result
--------------------

Sign-off's frozen check with base layers, DRC and LVS passed on
``7_final`` (frozen 198 s, LVS 898 s, DRC 1,816 s). The equivalence
checker found the layout netlist equal to the patched RTL, and sign-off's
equiv and rtl checks passed against the patched synthesis (218 of 24,283
compare points of the rtl check rest on random cycles). The spare report
with the list of taken spares passed, with the worst distance from a logic
cell to a complete cluster at 344.8 um over the 121 complete clusters left
(*Spare report with used spares*). The release sign-off is in *Release 2.1*.

What was not checked
--------------------

* The stage's check of an expected net was not seen failing on a base with
  another netlist, since the base check stops such a base first.
* The new nets were judged for slew, load and fanout by sign-off's
  electrical check on the whole layout, not one by one.
