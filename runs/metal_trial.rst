Metal-only trial edits on the release 2.0 base
==============================================

Release 2.0 carries spare clusters and a revision byte set by eight tie
cells, so that a later fix can be made in metal and vias alone. Before a
real fix comes, we made two trial edits on the routed 2.0 base with a
scripted stage that holds every cell, every fill cell and every other net's
wires, and judged each with sign-off's frozen, drc and lvs checks, an
equivalence run and, for the revision, a read of ID in a gate-level
simulation. Neither trial is a release.

The stage
---------

``trial/trial.mk`` runs each edit in three steps. The scripts of steps 1
and 2, the rectangle reader and the DEF comparison have since moved to
``eco/`` (``metal_route.tcl``, ``splice_def.py``, ``def_rects.py``,
``def_diff.py``, ``def_text.py``), where the release 2.1 ECO uses them too,
and the trial calls them from there.

1. A scratch router session (``trial/trial_route.tcl``) reads the base DEF,
   makes the edit from an edit file, and turns every other signal net into
   a special net whose wires are special boxes. Global and detailed routing
   then see only the edited nets. The session is started from the DEF,
   since the router stops on a routed database read from the ``.odb``.
2. ``trial/splice_def.py`` copies the edited nets, and only those, from the
   scratch DEF into a copy of the base DEF. It stops if the router left a
   marker on an edited net.
3. The spliced DEF is streamed to GDS with ``flow/gds.py``, read back for
   the netlist and an antenna check (``trial/trial_views.tcl``), and
   compared with the base by ``trial/def_diff.py``, which fails if any
   section but the nets changes, or any net that the edit did not name.

The walk over each net's wire gives its segments and vias but leaves out
the RECT patches of the DEF wiring. In the first surrogate run those
patches were missing from the held shapes, the router put a via 0.18 um
from a neighbour's met3 patch, and KLayout reported it (m3.2, 1 marker at
2173.93, 1244.74 um), while the router's own check was clean. The patches
are now read from the base DEF's text (``trial/def_rects.py``) and added as
special boxes. With them the router's check of the whole held layout reads
0 violations, where it read 12,315 without them, and the count of held
shapes equals the DEF's wiring items less those of the edited nets.

Every make call of the trial reads a copy of the base in the trial's own
folder, made when the sums of the base files change, so make never tries
to rebuild the base from here.

Edits
-----

============ ================================================================
Edit         Change
============ ================================================================
revision     ``u_apb.u_revision.u_bit1``: the net of ID bit 1
             (``u_apb._075_``) moves from LO to HI, so the byte reads
             0x03 (a single move, where 0x02 would need two)
spare_pair   data net ``net1865`` (``rebuffer1865/Y`` to
             ``u_pred._20191_/A1``, 6.284 ns of setup slack at ss and 0.744
             ns of hold slack at ff) goes through ``spare_43_inv_0`` and
             ``spare_43_inv_1``, whose inputs leave the cluster's tie net
surrogate    development only, on the release 1.3 copy in ``build/ref13``,
             which has no revision cells: the tie cell
             ``u_pred.u_mem_top.u_sram2_11303`` drives ``addr1[8]`` of an
             SRAM from HI instead of LO
============ ================================================================

The spare pair is chosen by ``trial/spare_pair.py``: data nets with one
driver and one or two loads on plain data pins, whose cells all lie within
25 um of a cluster with two inverters on its tie net. Nets on clock, reset
and scan enable trees are left out, as are nets behind buffers and
inverters that feed such pins. ``trial/trial_slack.tcl`` times the 200
nearest candidates on the base's own SPEF in functional mode, and the
nearest net with more than 3 ns of setup slack at ss and more than 0.3 ns of
hold slack at ff is taken.

In the 2.0 base the unused output of each revision cell is not left open:
it sits alone on a net of its own (``u_apb._074_`` on ``u_bit1/HI``). The
edit leaves that net empty.

What held and what moved
------------------------

Base: the release 2.0 layout (``6_final.def`` of the flow of d27a740, the
same DEF as that of the release sign-off from a clean checkout of 7f93182,
sha256 f8f0b2d0afcd56576bd7bc337ec1ce4efd9fa6371863006c60e9357454388264),
466,811 components and 47,315 nets. ``def_diff.py``
found BLOCKAGES, COMPONENTS, PINS, SPECIALNETS, VIAS, NONDEFAULTRULES and
the head of the file unchanged in both trials, and 47,313 nets held.

=========== ========================== ========= ========= =============== ================
Edit        Net                        Pins      Wires     Layers after    Length um
=========== ========================== ========= ========= =============== ================
revision    ``u_apb._075_``            2, moved  rerouted  li1 to met4     52.36 to 53.96
revision    ``u_apb._074_``            1 to 0    none      none            0
spare_pair  ``net1865``                2, moved  rerouted  li1 to met4     2.40 to 9.78
spare_pair  ``spare_43_tie_lo``        61 to 59  rerouted  li1 to met4     112.92 to 125.86
spare_pair  ``spare_43_pair_middle``   new, 2    new       li1 to met4     21.68
spare_pair  ``spare_43_pair_out``      new, 2    new       li1 to met4     17.52
=========== ========================== ========= ========= =============== ================

Each edited net is routed again whole, so the revision net went from met3
up to met4 and the tie net of cluster 43 grew by 12.9 um onto met4,
although only two of its 61 pins left. Each scratch session took 4 to 6 s
of routing, and a whole edit, with GDS, netlist and comparison, under 40 s.
Earlier runs on bases of the spare stage's development (11:43 and 11:54,
before the spares moved behind the clock tree) took cluster 29 and net
``u_bpl._0637_`` for the pair, with the same results.

Results
-------

The frozen check keeps ports, pins, pin order, outline and base layers
against the base DEF. drc and lvs read the trial's own DEF and GDS.

================================ ============================ ============================
Check                            revision                     spare_pair
================================ ============================ ============================
frozen                           PASS, 5 of 5, 192 s          PASS, 5 of 5, 188 s
drc                              PASS, 3 of 3, 1742 s         PASS, 3 of 3, 1709 s
lvs                              PASS, 12 of 12, 881 s        PASS, 12 of 12, 879 s
equivalence                      EQUIVALENT against the 0x03  EQUIVALENT against ``rtl/``
                                 copy (about 30 s)            (about 20 s)
equivalence, must fail           NOT-EQUIVALENT against
                                 ``rtl/``, at ``prdata[1]``
ID read, trial netlist           ``50560103``, pass           not run
ID read, 0x03 RTL copy           ``50560103``, pass           not run
ID read, base netlist            ``50560101``, fails as it    not run
                                 must
antennas (router)                0 net violations             0 net violations
================================ ============================ ============================

The checker follows a synthesis of the RTL that it is given. With the guide
of the base synthesis, whose netlists give 0x01, the revision trial found
no proof in 2,381 s (INCONCLUSIVE, exit 2), and with bit 1 moved by hand in
those netlists it was still searching after 1,020 s. ``make`` now
synthesizes the 0x03 copy with the flow's settings for a guide of its own
(``build/puffin_vld_trial/rtl_revision_synth``), and the proof takes about
30 s. The same trial netlist against ``rtl/`` as it is differs at
``prdata[1]``, so the check sees the value.

The 0x03 copy is made by ``make`` from ``rtl/`` in
``build/puffin_vld_trial/rtl_revision``, with the one line of bit 1 in
``rtl/sky130/puffin_revision.v`` changed.

Development on the release 1.3 copy
-----------------------------------

The surrogate edit, with the patches held, gave these results
(``build/trial_dev``):

========================== ===========================================================
Check                      Result
========================== ===========================================================
route                      1 net, 0 router markers, 5 s
def_diff                   only ``net11303`` changed (5.22 to 7.50 um, li1 to met4)
frozen                     PASS, 5 of 5 items, 180 s
lvs                        PASS, 12 of 12 items, 797 s
drc                        PASS, 3 of 3 items, 1535 s (first run, without the
                           patches: FAIL, m3.2, 1 marker, 1438 s)
equivalence                NOT-EQUIVALENT against the release 1.1 RTL, as it must:
                           ``u_pred.u_mem_top.u_sram2.addr1[8]``, suspect
                           ``u_pred.u_mem_top.u_sram2_11303`` (net11303)
ID read, base netlist      ``50560100``, fails as it must
========================== ===========================================================

The ``6_final`` layout in ``build/ref13`` is the release 1.1 stage of that
copy (ID 0x50560100), so its equivalence runs against ``rtl/`` of the
release commit, exported with ``git archive`` into ``build/trial_dev/rtl11``
and named on the command line (``TRIAL_SURROGATE_LISTS``).

A spare pair was also tried on a development copy of that layout with one
cluster (a tie cell and two inverters) put in place of two fill cells.
Where met1 wires ran over those fill cells, the router stopped because the
inverter's input had no access point: a held wire may cover a pin that
nothing used before. In a place with no li1 or met1 wire overhead the pair
routed clean (4 nets changed, the rest held), and the netlist was
EQUIVALENT to the release 1.1 RTL.

Checks seen failing
-------------------

* The ID bench on the base netlist: ``ID reads 50560101 (pslverr 0),
  expected 50560103`` (exit 1). ``make trial-id-base`` passes only when the
  bench fails with that message.
* The equivalence rule on the surrogate, above.
* ``def_diff.py`` on the release 1.2 layout against the release 1.1 one
  with the surrogate's net list: COMPONENTS changed, 28 nets changed, pclk
  tree nets removed (exit 1).
* ``splice_def.py`` stops when the router's report names an edited net; it
  was not seen failing on a real route.
* The revision trial against the released RTL: NOT-EQUIVALENT at
  ``prdata[1]`` (``make trial-equiv-revision-released`` passes only so).

Not checked
-----------

* Timing after the edits: neither trial was extracted or timed. The spare
  pair adds two ``inv_2`` delays to a path with 6.284 ns of setup slack.
* The edited nets were judged by drc and lvs alone. The router was not
  asked to keep them close to their old wires.
* Pin access of an unused output: a held wire can cover it (seen on the
  development copy). A real fix that meets this needs the blocking nets
  listed as edited nets, or another spare.
* No trial opened the spare clock gate (its enable moved to a tie's HI
  output), which a fix that takes a spare flop needs.
* The frozen check with this configuration and the stop of
  ``splice_def.py`` on a router marker were not seen failing.
* Trial targets must run in one make call at a time, or the two sign-off
  runs in two calls once the edits are made. Two calls started together
  both wrote the base copy's sum, and one of them failed on a missing file.
* The first run of the trial's sign-off stopped when the disk filled up,
  and ran again, the two edits side by side in two make calls.

How to run
----------

::

    make trial-revision trial-spare-pair     # edits, GDS, netlists, comparisons
    make trial-checks                        # sign-off runs one at a time, equivalence, ID reads
    make trial-surrogate TRIAL_BASE=build/ref13 TRIAL=build/trial_dev
