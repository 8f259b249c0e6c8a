Equivalence of the placed netlist
=================================

``make equiv`` proves ``build/puffin_vld/3_place.v``, the netlist after scan
stitching, repair and detailed placement, against the RTL. The scan outputs
are taken off both sides and ``scan_en`` and ``test_mode`` are held at 0.
The check runs in ``build/puffin_vld/equiv/`` (the real folder, not through
the ``build`` link) with its inputs in ``in/``.

First attempts
--------------

On the RTL at 18c1bfc the first job gave no answer after 15 minutes on 8
threads::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be presetn=0, rst_n=0

A second job with the resets named was stopped after 14 minutes. Its
reference findings listed four ``x`` values: the RTL reads past the end of
some arrays (``puffin_scan.v`` lines 64, 81, 87 and 256, ``puffin_pred.v``
line 282), and the reference gives those reads as x. With x taken as free the
checker must show that the netlist agrees for every value of them, which it
does not attempt to finish.

Fix
---

The job now names both resets (held for 4 cycles), holds ``test_mode`` at 0
as well as ``scan_en``, lets an x of the reference take any value
(``golden_x: dont_care``), and takes the hints that synthesis writes
(``write_hints``) in place of its stages alone.

============================ =============================== ==========
Job                          Verdict                         Time
============================ =============================== ==========
no reset, stages             INCONCLUSIVE (exit 2)           15 min
resets, x free               stopped, no verdict             14 min
resets, x don't care, hints  EQUIVALENT (exit 0)             23 s
============================ =============================== ==========

On the RTL at 05b4162 the verdict reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0, test_mode=0; the run starts from a reset ...
    boxes, compared at their pins alone: 9; instances dropped: 0 in the
    golden, 45418 in the candidate

The 45,418 dropped instances are the tap cells.

Bad input
---------

In a copy of the job we changed one ``nand2_1`` of the control unit
(``u_ctl._0863_``) into a ``nor2_1``. The checker found it in 2 min 38 s::

    Verdict: NOT-EQUIVALENT (exit 1)
    diagnosis: suspect: u_ctl._0863_ (sky130_fd_sc_hd__nor2_1) net _0202_

Not covered
-----------

* Glitches on clocks and resets (``control_rule: off``, needed with two
  clocks).
* The crossings, and scan and test mode, which are held at 0.
* Values where the RTL reads past an array end, which the proof lets the
  netlist choose.
