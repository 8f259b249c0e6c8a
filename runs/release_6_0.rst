Release 6.0 sign-off
====================

Release 6.0 is a new base layout for the three grades and a drop-in for
release 5.0. Its RTL decodes two places as SMPTE 421M (*VC-1 Compressed
Video Bitstream Format and Decoding Process*) does, where the block had its
own rule: the DC prediction direction on a tie of the gradients and with no
neighbour, and the syntax of an AC escape in mode 3, which takes its level
size code from a new picture parameter, CODING bit 16 (``level_code``).
Sign-off's shift mode now leaves ``scan_en`` free, so the scan enable tree is
timed (*Timing scan_en at sign-off*). The three configurations judge the
one routed layout at 11.11, 12.0 and 13.33 ns, each with a frozen table
against the release 5.0 DEF.

RTL and cases
-------------

The mends are in ``puffin_pred`` (direction and predicted DC), in
``puffin_vlc`` (mode-3 header and fields) and in ``puffin_apb`` (the CODING
bit, its holding register and bit 23 of the parameter set). The decoder still
takes one symbol a cycle and two for an escape. A mode-3 header now takes the
escape code, the mode bits and last, and at the picture's first mode-3
escape the level size code (1 to 6 bits) and the run size. Their lengths come
from the window bits after the escape code, whose place the table select
gives ahead of the match, so the loop gains a small priority decode beside
the match and no stage.

The reference model and the cases were mended from the rules alone. New
segments of the edges run hold the tie, a tie with a corner, a tie made by
scaling, a chroma tie and the first AC-predicted block after reset, and the
escapes run holds one picture for each level size under both codes with the
four run sizes in turn, and the mode-3 block of the VC-1 example. On the
RTL of release 5.0 the bench failed 11 of its 12 runs, and each new item
failed alone as the old rule predicts (the tie's DC read -2 with the top's
row, the lone block's levels landed in row 0). On the mended RTL the bench
passes at the three grades. The workload and inter runs changed, so the gate
duty record was taken again. The timing case changed in 5 beats of its
stream, and its results, rows and cycles did not, so its cycle table holds
unchanged at the three periods.

The mutant draw of the mended RTL at 12.0 ns caught 96.7% of all mutants and
95.0% of the control ones, with the same two survivors as release 5.0 (27
and 96), and coverage is 99.8% of lines and 99.2% of branches.

Layout
------

The first layout of the mended RTL on the release 5.0 flow read +0.546 ns of
setup at 11.11 ns in sign-off's slack check, under the goal of +0.56 ns, and
every unit had lost about 0.25 ns against release 5.0, the bitplane unit,
whose RTL did not change, among them. Its mean ``clk`` arrival was 4.229 ns
at ss and 1.574 ns at ff, outside both windows. The tree builder had put a
``bufinv_16`` on the trunk, 0.69 ns at ss against about 0.25 ns for the
``clkinv_16`` of release 5.0, and the tree came out 0.48 ns later than the
insertion target, which the ECO's delay cells can only raise. The longer
tree also put more derated delay on the clock paths that launch and capture
apart, which took the setup.

Two ECO repairs on the routed wires were tried first and did not address
the cause. A setup margin of 0.5 ns in the ECO reached 0.499 ns in the flow,
lost 0.15 ns when the changed nets were routed again, and sign-off read
+0.5597 ns. A margin of 0.65 ns with area spent more freely left the flow's
loop paths at +0.073 ns after routing and was not signed off. Both were
taken back.

The tree is now built of single-stage buffers and inverters only. It came
out at 3.576 ns before the delay cells at ss, and one ``clkbuf_4`` behind
the ``clk`` pin took the means to 3.700 ns at ss and 1.394 ns at ff. The same
slack check read +0.573 ns at 11.11 ns, its worst endpoint a FIFO SRAM data
input.

============================== ============ ============ =============== ============
Run at 11.11 ns                Setup (ss)   Hold (ff)    ``clk`` mean    Worst unit
                                                         ss / ff
============================== ============ ============ =============== ============
release 5.0 layout             +0.801 ns    +0.112 ns    3.747 / 1.425   ``u_ctl``
mended RTL, 5.0 flow           +0.546 ns    +0.100 ns    4.229 / 1.574   ``u_vlc``
same, ECO setup margin 0.5 ns  +0.5597 ns   +0.100 ns    n/r             ``u_vlc``
single-stage tree cells        +0.573 ns    +0.112 ns    3.700 / 1.394   ``u_scan``
============================== ============ ============ =============== ============

The layout built again after the shift mode's change to the common SDC has
the same ``6_final.def`` bytes, since the layout's own mode did not change.

Sign-off from a clean checkout
------------------------------

A first clean clone of 1763504 ran ``make signoff SIGNOFF_FLAGS=--record``.
Its 11.11 ns run passed 29 checks and every goal and failed crossings::

    FAIL  crossings    8 of 9 items passed, 300 s
            fail unlisted/shift: 570 crossings with no [[crossing]] entry: presetn (asynchronous) to u_rst_apb.u_sync.stage2 (pclk), rst_n (asynchronous) to u_apb.u_core_seen.stage2 (pclk), rst_n (asynchronous) to u_win.write_slot (clk).

With ``scan_en`` held at 1 the check had searched no functional path in the
shift mode. With it free, it searches them with ``test_mode`` high, where
the reset synchronizers pass both resets straight to the reset pins and to
the enables of the gates held open during a reset. The runs of the
constraint change (slack, sdc, constrained, exceptions and clocks) had not
taken the crossings check. An entry of scheme other for the shift mode now
lists both resets with the tester's rule, and crossings passed alone on the
release layout (10 of 10) and on the IHP netlist before the sign-off ran
again.

Main at bbff4d4 was then cloned into a fresh folder with an empty
``build/``, and ``make signoff SIGNOFF_FLAGS=--record`` ran again. It passed
at 11.11 ns (41 minutes) and at 12.0 ns (51 minutes), and its 13.33 ns run
was cut off by a stop of the machine. The build, which lay outside the
clone, was lost with it, so these two passes stand in no report.

In the same clone, with its working tree reset to bbff4d4 and a new empty
build folder, ``make signoff SIGNOFF_FLAGS=--record`` then ran to its end.
It built the layout, the views of the three grades, the IHP synthesis and
the release 5.0 DEF from commit 1ced96e (sha256 b3c8bea9..., the bytes of
the release 5.0 build). Its ``6_final.def`` (sha256 c0403549...) equals
that of the main build and of both earlier clones, byte for byte.

At 11.11 ns, from 00:53 to 01:42 (49 minutes, with a landing-check run
beside it for the first 25)::

    PASS  frozen       4 of 4 items passed, 576 s
    PASS  rtl          7 of 7 items passed, 1444 s
    PASS  lvs          12 of 12 items passed, 1735 s
    PASS  drc          3 of 3 items passed, 2955 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS puffin_vld_90: 30 passed; not applicable: rebuilt, levels, faults, record

At 12.0 ns, from 01:42 to 02:42 (60 minutes)::

    PASS  frozen       4 of 4 items passed, 756 s
    PASS  rtl          7 of 7 items passed, 1717 s
    PASS  lvs          12 of 12 items passed, 2095 s
    PASS  drc          3 of 3 items passed, 3544 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 30 passed; not applicable: rebuilt, levels, faults, record

At 13.33 ns, from 02:42 to 03:30 (48 minutes), with the IHP reference,
``check-floorplan-5.0``, ``check-views`` and ``check-port-record`` beside
it::

    PASS  frozen       4 of 4 items passed, 563 s
    PASS  rtl          7 of 7 items passed, 1308 s
    PASS  lvs          12 of 12 items passed, 1649 s
    PASS  drc          3 of 3 items passed, 2861 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: rebuilt, levels, faults, record

Beside the 13.33 ns run the IHP reference passed 11 of its checks (SIGNOFF
PARTIAL, the function and logic checks that its configuration runs), the
floorplan checks passed with the macros of release 5.0 and the scan chains
at 90/1196/1162/1154/1155/1148/1148/1167 of 8,220 flops, and all 15 views
passed the view check. ``check-port-record`` failed::

    check-port-record: FAIL, doc/port_record_instances.rst differs from the netlists (diff in build/port_record/check.diff); run make port-record

The port record had not been written again from the netlists of release
6.0. Its netlists now hold 8,072 registers (8,067 before), 8,220 routed
flops with 145 ``clk`` spare flops, 108 clock gates on IHP (106) and other
drive strengths that repair chose at many gates. ``make signoff`` stopped
there after the 13.33 ns run had passed. ``make port-record`` wrote the
record from the clone's netlists (d1451e9), the sign-off records were
committed (90afccb), and the clone was brought to 90afccb, which changes
no build input. ``make check-port-record`` then passed, and the own checks
that follow it in the recipe of ``make signoff`` were run by hand in its
order, in the same clone on the same build:

============================================ ==================================================
Own check                                    Result
============================================ ==================================================
``check-port-record``                        PASS, the record matches the netlists
IHP reference, early run                     4 constraint checks passed (SIGNOFF PARTIAL, as
                                             an early run is)
``sram-report``, ``-75``, ``-90``            SRAM inputs +1.308 / +2.638 / +0.418 ns at 12.0 /
                                             13.33 / 11.11 ns (FIFO data input), gate enables
                                             +1.458 / +2.128 / +0.760 ns, SRAM input slew
                                             0.277 ns at ss, PASS
``scan-sim``                                 PASS, 8 chains, 8,220 flops
``spare-report``                             OPEN on its pending row (leaves: 75 flops), every
                                             other rule PASS, worst distance 188.9 um
``xcheck``, ``xcheck-routed`` at 13.33,      PASS on the RTL and the netlist of each
12.0 and 11.11 ns
``compare-ihp`` at 13.33, 12.0, 11.11 ns     PASS, 12 of 12 runs with the same bench lines
``prove-top-store``                          PASS, design proved, control failed as it must
``mutant-checks``                            PASS, 12 of 12 mutants fail at their named checks
                                             at the three grades; 2 of 2 proof entries
                                             EQUIVALENT
``gate-duty-all``, ``gate-duty-bad``         PASS at the three grades on the workload and
                                             inter runs; the widened ring entry 5 refused
``mutant-proofs-bad``, ``-port-bad-read``,   PASS, each bad input refused NOT-EQUIVALENT
``-port-bad-clock``
``cell-reference``, ``cell-table``           the release 5.0 build and the table against it
                                             (``cell_table.rst``)
============================================ ==================================================

They ran from 03:40 to 03:58, beside the first release run below.

Release runs
------------

The release runs (``signoff run signoff/NAME.toml -j 8 --release`` with an
``--out`` of their own) ran at 90afccb, the commit of the records, in the
same clone on the same build. At 11.11 ns, from 03:40 to 04:33 (53 minutes,
beside the own checks and, from 04:04, the 12.0 ns release run)::

    PASS  frozen       4 of 4 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 1453 s
    PASS  lvs          12 of 12 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 3149 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld_90: 31 passed; not applicable: rebuilt, levels, faults

At 12.0 ns, from 04:04 to 04:57 (53 minutes, beside the 11.11 ns release run
and, from 04:40, the 13.33 ns one)::

    PASS  frozen       4 of 4 items passed, 558 s
    PASS  rtl          7 of 7 items passed, 1435 s
    PASS  lvs          12 of 12 items passed, 1865 s
    PASS  drc          3 of 3 items passed, 3158 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld_83: 31 passed; not applicable: rebuilt, levels, faults

At 13.33 ns, from 04:40 to 05:33 (53 minutes, beside the 12.0 ns release run
and a landing-check run)::

    PASS  frozen       4 of 4 items passed, 680 s
    PASS  rtl          7 of 7 items passed, 1474 s
    PASS  lvs          12 of 12 items passed, 1861 s
    PASS  drc          3 of 3 items passed, 3159 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the record check lay within its bound of the records, at
each grade. No fresh clone of 90afccb built the layout again for these runs.

What was not run or not checked
-------------------------------

* ``make signoff`` did not run to its end in one call. Its three sign-offs
  and the own checks up to ``check-port-record`` ran in it, and the rest of
  the own checks by hand after the port record was written again, on the
  same build. No second clean clone was made to run it all in one call.
* The two earlier passes of the clone of bbff4d4 at 11.11 and 12.0 ns, cut
  off at 13.33 ns by the machine's stop, left no report; the figures here
  are from the run that went to the end.
* No proof ties the RTL to that of release 5.0, since the function
  changed. The rest of the function is held by the bench's cases, which the
  mended model made again, and the cycles by the timing case's table.
* The spare flop trial (``make trial-checks``) was not run on this layout,
  and no power parts of release 6.0 were made.
* The shift mode's crossings of the bypassed resets stand on their listed
  reason, which the check does not verify.
