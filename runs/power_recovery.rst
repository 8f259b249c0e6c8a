Power recovery for release 1.1
==============================

Release 1.0 (dc39ffd, RTL d7ec242) signed off at 78.5 mW on the workload at
ss. Of that, 36.0 mW is the fixed 4 mW that sign-off adds to each SRAM, so
the block's own share was 42.5 mW. Release 1.1 keeps the function, outline,
pins, macro places, power grid and scan chains of 1.0 and lowers the block's
power by three changes: the SRAM port clocks and the enable-loaded register
groups are gated in the RTL, the clock tree is built to an insertion target
with every gate at the centre of its sinks, and repair runs with a derived
slew limit.

Every figure below is from sign-off's own checks, run with ``--only`` and an
``--out`` of its own on the layout named. Power is the power check alone, on
the workload at ss_100C_1v60 with the 4 mW a macro of the limits. The release
1.0 figures are those of its release run, except the split of power by part,
which comes from a power run on the 1.0 layout rebuilt from 2f606cc (78.46 mW,
as released). The release 1.1 layout is that of ``make signoff`` from a clean
checkout of 90d1c35, whose DEF is the same as the main build's of
e63f0c4, and its figures are those of that sign-off (*Release 1.1 sign-off*
below).

Runs
----

=== ========================================= ======= ======= ============ ======= ======= ======= =========
Run Layout                                    Power   Clock   Arrival      Setup   Hold    Placed  Result
                                              mW      mW      ss / ff ns   ns      ns      cells
=== ========================================= ======= ======= ============ ======= ======= ======= =========
0   release 1.0 (RTL d7ec242)                 78.46   8.81    3.762 /      +0.582  +0.087  52,932  the start
                                                              1.402
1   gated RTL (ed0f75f), gates where the      n/r     n/r     4.548 /      +0.293  +0.142  n/r     ECO
    placer left them, root buffer                             1.757 (tree) (tree)  (tree)          stopped
2   as 1, gates at the centres of their sinks 61.92   7.52    3.457 /      n/r     n/r     50,822  arrival
                                                              1.309                                low
3   as 2, insertion target (2c18b85)          61.95   7.54    3.755 /      +0.356  +0.080  51,356  kept
                                                              1.420
4   as 3, 1.5 ns slew limit, 10% margin,      n/r     n/r     4.134 /      +0.519  +0.082  45,492  tree over
    SRAM inputs 0.5 ns, setup to +0.3 ns                      1.606 (tree) (flow)  (flow)          the aim
5   as 4, no root buffer                      61.07   7.14    3.738 /      +0.747  +0.066  45,493  two ports
                                                              1.406                                unbuffered
6   as 5, port nets kept (e63f0c4), release   61.31   7.41    3.782 /      +0.705  +0.079  45,395  release
    1.1                                                       1.424                                1.1
=== ========================================= ======= ======= ============ ======= ======= ======= =========

Arrival, setup and hold are sign-off's, except where marked: (tree) is the
tree stage's own estimate before routing and (flow) the flow's extraction
after routing. Arrival is the mean ``clk`` arrival at the registers, setup
the functional mode at ss and hold the worst of both modes at ff. Runs 1 and
4 were not signed off. In run 1 the ECO also
stopped on an ``o21ai_0`` between two tabbed cells, whose notch moved from
one side to the other at every mirror. The ECO now gives such a pair a free
site on each side (483216d).

What each change gained
-----------------------

The RTL gates (runs 0 to 2) took 16.5 mW: 78.46 to 61.92 mW. The SRAM port
gates and the register gates went in as one RTL change, so their shares come
from the split by part below rather than from runs of their own. The SRAM
clock pins drew 14.95 mW in 1.0, clocked in every cycle, and draw 2.96 mW
with the gates, in proportion to the enable duty (9.6% for the top store,
26.3% for each FIFO port). The flops fell from 13.17 to 10.13 mW, and the
tree from 8.78 to 7.30 mW although it has 262 more cells, since the gated
branches run in few cycles.

Moving the gates to the centres of their sinks (run 2) took the tree from
4.55 to 3.32 ns at ss on estimates. Before it, the builder balanced every
branch to the branches behind the SRAM port gates, which reach three macros
up to 1.5 mm apart. The insertion target (run 3) then brought the arrival
into the window of the 1.0 tree (3.662 to 3.862 ns at ss, 1.352 to 1.452 ns
at ff) with two delay cells, for 0.03 mW.

The slew limit (runs 4 to 6) took the placed cells from 51,356 to
45,395 and 0.6 mW of power, and raised setup from +0.356 to +0.705 ns. The
derivation and the study behind it are in *Repair and margins* of the layout
note.

What lost
---------

* The root buffer at the centre of the ``clk`` sinks, a gain in 1.0, cost the
  gated tree of run 4 0.7 ns of arrival (4.13 ns at ss on estimates, against
  3.43 ns without it), so it was taken out (e4fb4bb).
* Leaf clusters of 20 within 60 um reached 3.53 ns with 1,813 clock buffers
  against 1,295, and copies of the gates made by the builder reached
  3.90 ns. Neither went in.
* A sdlclkp_4 in place of every gate saved 0.07 ns of arrival on one
  placement and was not kept, since repair sizes the gates anyway.
* Setup repair to +0.3 ns took out two port buffers (run 5), which sign-off's
  electrical check failed (``port_buffers``: ``cmd_data[26]``,
  ``cmd_data[42]``). The port nets are now kept as they are.
* The insertion target can only add delay. A tree that comes out later than
  the aim gets no delay cell, as in run 4, and needs another fix.

Power by part
-------------

Split of sign-off's instance power (``power/instances.tsv``) by
``scripts/power_parts.py``. The SRAM rows are each store's Liberty power, whose
clock pins draw almost all of it, and the fixed 4 mW a macro is given apart.

=============================================== ============= ============= ======
Part                                            Release 1.0   Release 1.1   Change
                                                mW (cells)    mW (cells)    mW
=============================================== ============= ============= ======
Flip-flops                                      13.17 (7,871) 10.13 (7,871) -3.04
Clock tree buffers                              8.78 (1,081)  7.30 (1,343)  -1.48
Clock gates                                     0.03 (16)     0.11 (60)     +0.08
FIFO SRAMs, write and read port clocks          8.68          2.31          -6.37
Top-store SRAMs, port 0 clock                   6.27          0.65          -5.62
Flag-store SRAMs, behind the bitplane gate      0.03          0.03          0
Buffers and inverters (synthesis, repair,       3.67 (15,813) 2.86 (9,190)  -0.81
ports, hold)
Other logic                                     1.83 (27,994) 1.92 (26,753) +0.09
Fixed SRAM power, 4 mW a macro                  36.00         36.00         0
Total, sign-off ``power_mw``                    78.46         61.31         -17.15
=============================================== ============= ============= ======

Sign-off's ``clock_power_mw`` went from 8.81 to 7.41 mW, its
``sequential_power_mw`` from 13.17 to 10.13 mW and its ``macro_power_mw``
from 50.98 to 38.99 mW. The block's own share is 25.3 mW against 42.5 mW.

Cells by kind
-------------

From ``make cell-breakdown`` on each routed database (``6_final``).

============================= ============= =============
Kind                          Release 1.0   Release 1.1
============================= ============= =============
logic from synthesis          26,522        25,496
logic rebuilt by setup repair 4,087         3,766
scan flip-flops               7,871         7,871
scan-out buffers              2             3
clock gates, RTL              10            54
clock gates, synthesis        6             6
clock tree buffers            1,081         1,343
port buffers                  391           437
tie cells                     101           100
electrical repair buffers     9,383         4,637
setup repair buffers          3,271         1,491
hold buffers                  39            10
antenna diodes                56            78
antenna loads and repeaters   112           103
standard cells                52,932        45,395
============================= ============= =============

Synthesis gave 36,007 cells against 37,915: the gated groups lost their
enable multiplexers (3,850 enable flops against 4,444), and the 1.5 ns limit
took 274 more. Clock tree buffers count the three delay cells of the
insertion target and, in 1.0, the root buffer.

Clock gates of clk
------------------

The new gates, with the flops and SRAM clock pins behind each in the routed
netlist (``make gate-flops GATE_NETLIST=build/puffin_vld/6_final.v``) and the
duty of its enable on the workload run of the bench (``make gate-duty``, on
the RTL, over 7,524 ``clk`` edges after reset).

=========================================== ===== ===== ========= =============== =========
Gate                                        Gates Flops SRAM pins Tree buffers    Duty
                                                  each              below each
=========================================== ===== ===== ========= =============== =========
``u_pred.u_mem_top.u_port0_gate``           1     0     3         5               9.6%
``u_scan.u_mem_fifo.u_write_gate``          1     0     3         4               26.3%
``u_scan.u_mem_fifo.u_read_gate``           1     0     3         4               26.3%
``u_scan.g_desc[0..31].u_gate``             32    17    0         3 to 7          0.37 to
                                                                                  0.39%
``u_pred.g_slot_word[0..3].u_gate``         4     96    0         28 to 40        0.40%
``u_scan.u_skid0_gate``, ``u_skid1_gate``   2     105   0         11, 14          0%
``u_scan.u_column_gate``                    1     96    0         7               4.5%
``u_apb.u_pending_gate``                    1     21    0         8               0.04%
``u_ctl.u_act_gate``                        1     21    0         14              0.04%
=========================================== ===== ===== ========= =============== =========

The 44 new gates hold 1,290 flops and the nine SRAM clock pins of the top
store and the FIFO. The skid entries load only when the output stalls,
which the workload run never does. The 16 gates of 1.0 keep their duty: the
three banks 19 to 26%, the window register 99.95%, the bitplane unit 0%. In
all, 4,812 of the 7,871 flops are behind a gate and 3,059 on the
free-running clocks.

Release 1.1 sign-off
--------------------

================================================ ============== ============== ======================
Figure                                           Release 1.0    Release 1.1    Goal
================================================ ============== ============== ======================
Power on the workload at ss                      78.5 mW        61.3 mW        at most 70.0 mW
Clock power                                      8.81 mW        7.41 mW        at most 8.0 mW
Placed standard cells                            52,932         45,395         at most 48,000
Mean ``clk`` arrival, ss                         3.762 ns       3.782 ns       3.662 to 3.862 ns
Mean ``clk`` arrival, ff                         1.402 ns       1.424 ns       1.352 to 1.452 ns
Mean ``clk`` arrival, tt                         2.099 ns       2.117 ns       none
Mean ``pclk`` arrival, ss / ff                   1.436 /        1.684 /        none
                                                 0.505 ns       0.587 ns
Clock skew, ss                                   0.174 ns       0.183 ns       none
Port registers from the mean                     84 ps          104 ps         sign-off's limit
Register clock-pin slew, tt                      97.1 ps        110.6 ps       150 ps
Setup slack, func, ss                            +0.582 ns      +0.705 ns      0 or more
Hold slack, worst mode, ff                       +0.087 ns      +0.079 ns      +0.05 ns or more
Worst SRAM input group, setup at ss              +0.266 ns      +0.795 ns      +0.3 ns or more
Worst clock gate enable, setup at ss             n/r            +1.657 ns      +0.3 ns or more
================================================ ============== ============== ======================

The ``pclk`` tree has no target, and its mean arrival came out 0.248 ns
later at ss than in release 1.0. Its first buffer is now a ``bufbuf_8``
driving three branches, where 1.0 had a ``buf_4`` driving two. On the tree
stage's estimates, leaving the ``pclk`` gates where the placer put them
brought the ``pclk`` latency from 1.69 to 1.65 to 1.68 ns, and a design slew
limit of 0.75 ns on top of that changed nothing, against 1.43 to 1.45 ns in
release 1.0. The flow was left as it was signed off, and the integration
notes tell the SoC to balance ``pclk`` again.

The SRAM and gate enable margins are from ``make sram-report`` on the
layout, timed in the router's session with the flow's extraction. The worst
SRAM group is a FIFO data input (``din0`` of ``u_scan.u_mem_fifo.u_sram1``),
and the worst gate enable is that of ``u_pred.g_slot_word[0]``. The release
1.0 SRAM figure is that of the closure layout (L2 in the design review).

Function
--------

The function was not allowed to change, and these show that it did not:

* The locked bench passes every run on the 1.1 RTL with the same cycle
  figures as 1.0 (49.3 cycles per macroblock, turnaround at most 3 cycles),
  and sign-off runs it again on the synthesized and routed netlists from
  random starts.
* The IHP netlist of the 1.1 RTL gives the same outputs and cycle counts as
  the sky130 netlist in every bench run (``make compare-ihp``).
* Sign-off proves the synthesized netlist equal to the 1.1 RTL, and
  ``make equiv`` proves the placed netlist equal to it.
* Mutants: of the 52 mutants that sign-off drew from the 1.1 RTL, 50 were
  caught (one by a hung run), one was proved equivalent and one set aside by
  sign-off's rule (100% overall and of the control mutants). The draw follows the RTL, and
  it did not take the slot-word writer's compare whose stuck mutant survived
  in 1.0. That compare is still in the RTL (now in the enable of each slot
  word's gate), so the 1.0 survivor stays listed as open.

The 1.0 and the 1.1 RTL were later compared by sequential equivalence with
the clock gates taken as enables (``make equiv-releases``, in the work of
release 1.2). The equivalence checker takes RTL only as the golden, so a
direct run with both versions as RTL stops at once on the second one
(``candidate-unparsable``: parameters on an instance). The 1.0 RTL against
the 1.1 synthesized netlist then fails in 98 s at the clock pin of the first
top-store SRAM (``u_pred.u_mem_top.u_sram0.clk0``, frame 2): the checker
takes a clock gate as an enable only for the flip-flops behind it, and
compares a macro's clock pin as a plain input, where the 1.1 port gates
leave out the pulses of idle cycles. With the 1.1 SRAM wrappers put into the
1.0 RTL, three runs of an hour each gave no answer (exit 2): without hints
no relation was found between the registers (2,064 without a partner, the
renamed groups among them), with the synthesis hints 32,352 compare points
were left open, and with a map of the 1,138 renamed bits 20,592 of them were
proved before one was found false in a state that no run reaches, on a FIFO
SRAM data pin that an out-of-range array read leaves free in the RTL.

``make equiv-releases`` therefore proves the two RTL versions equal through
netlists made for the proof, in three steps: the 1.0 RTL (from git, commit
d7ec242) against its netlist, the present RTL against its netlist, and the
first netlist against the second. Both netlists are synthesized with every
register kept and the out-of-range reads fixed by one rule, so they take the
same values there. All three runs gave EQUIVALENT (exit 0), in 20, 18 and
37 s, over the 207 outputs (215 with ``scan_out`` in the netlist step), the
450 SRAM input pins of all nine macros, the gated clock pins among them,
and the registers by the checker's own relation, from reset, with
``scan_en`` and ``test_mode`` held low. The netlist step was also run once
the other way round, and was equivalent. What it leaves out:

* The SRAM port gates (``u_port0_gate``, ``u_write_gate``,
  ``u_read_gate``). The 1.0 copy takes the 1.1 top-store and FIFO wrappers,
  so the change of those wrappers is outside the proof, and the equal
  function of a gated port rests on the port record's reasoning and the
  bench.
* The netlist step assumes that a reset clear settles at a clock edge that
  it meets (``race: hold``). The pending and active parameter sets of 1.1
  load during reset through their gates' enables, and without the
  assumption the run fails at ``res_data[0]`` in frame 24, in a trace where
  the clear ends at an edge. The removal checks of timing hold the design to
  the assumption.
* Shift and test mode, glitches on clocks and resets, and the crossings.
  The proof netlists are not those of the layout, which sign-off and
  ``make equiv`` prove against the present RTL.

The target was seen to fail twice: with the 1.0 wrappers kept, at the FIFO
SRAM ``clk0`` in frame 2, and with one mutant in the 1.0 copy (the skid write
index of ``puffin_scan`` taking ``skid_count[0]`` for ``skid_count[1]``), at
``coef_data[102]`` in frame 93, a stall case that the workload never
reaches. The workload run never stalls the output, so in the bench the skid
gates are exercised by the ``stalls`` runs only.
