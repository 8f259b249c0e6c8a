Design review
=============

The plan and the locked limits were reviewed against the requirements by
reviewers who had no part in them, working concrete cases through the plan. A
second set of cases was later worked through the plan and the requirements in
the same way. Each row below is a case that held against the plan, with the fix
and the test or run that covers it.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
R1. Intra macroblock with AC only in Y0 and        serious   A bank writes only its non-zero rows, and a left-predicted   bench run ``shortblk``; every run prints
DC-only Y1 to Cr at 4 lanes: two banks and a                 block writes its first column as one word. A descriptor      ``FIGURE block_gap_cycles``; cycle tables in
one-row-a-cycle FIFO give 8-cycle block                      FIFO lets the output rebuild eight rows. Three banks, with   *Back end: prediction, inverse scan and coefficient output*
changes                                                      the count derived from cycle tables at 2, 4 and 8 lanes.
R2. A 32-bit GET with a five-level shifter         serious   A sixth shifter level serves the shift of 32. The loop       bench run ``headers`` (GET 32 then GET 8,
shifts by 0 and returns the start code again                 budget was restated with ss scan-flop figures.               SKIP 32 then SHOW 8); placed setup report of
                                                                                                                          the window register
R3. A high-motion luma DC differential of 600 at   serious   A DC escape takes two cycles: code, then magnitude and       bench runs ``escapes`` and ``tables``
quant 1 is 37 bits and cannot decode in one                  sign. The table generator checks that every entry with its
cycle                                                        extra bits and sign fits in 32 bits.
R4. A toggle commit crossing misfires under        serious   Four-phase request and acknowledge; the core copies only     bench run ``resets`` (each reset alone after
either reset alone                                           on request high and acknowledge low, a falling request       odd and even commit counts, in every cycle of
                                                             never copies.                                                a handshake)
R5. The locked cell count (76,000) is twice the    note      No change. The size is an estimate, and the locked figure    first synthesis record in ``runs/`` with the
planned size                                                 is a ceiling against runaway growth. The target is held by   lane setting and the count by unit
                                                             setting ``AC_LANES`` at the first synthesis and reporting
                                                             the count against 38,000.
C1. A commit lands while picture N's last blocks   serious   Each commit goes into a pending set, and the PICTURE         bench run ``apb`` (commit during decode over
are queued, so they decode with picture N+1's                command makes it active in queue order and clears the        several pictures)
tables; nothing clears the mode-3 escape sizes               mode-3 escape sizes.
C2. The top neighbour's quantizer and intra state  serious   Availability and the neighbours' quantizers are fields of    bench runs ``inter`` and ``edges``; the model
are stored nowhere, so a P picture predicts from             the BLOCK command, with the rules in *Puffin-VLD interface*.      asserts the availability rules
stale words and a quantizer change is lost
C3. DC predictors are not scaled when the          serious   A, B and C are scaled to the block's DC step before the      bench run ``edges`` (differing quantizers,
neighbours' quantizers differ, which also picks              direction is chosen, in the lane schedule.                   direction changed by scaling)
the wrong direction and scan
C4. An APB reset between the core's second         serious   The core copies from pclk holding registers that have no     bench run ``resets`` (APB reset in every cycle
synchronizer stage and the copy edge loads                   reset, are loaded at commit and stay stable until the        of a commit handshake)
defaults or a mixed set                                      handshake closes. An accepted commit survives an APB reset.
C5. Sparse left-predicted blocks (DC and one AC    serious   A left-predicted block writes column 0 as one word plus      bench run ``shortblk`` (sparse left-predicted
at row 1, column 1) need eight FIFO writes each              only the rows with non-zero values in columns 1 to 7,        blocks); cycle tables in *Back end: prediction, inverse scan and coefficient output*
and exceed the 6-cycle turnaround                            whenever that takes fewer words.
================================================== ========= ============================================================ ==============================================

Findings on the signed-off layout and its hand-off
--------------------------------------------------

The fourth sign-off layout (RTL d7ec242, flow ee8e4ae) and its hand-off were
later worked through in the same way. Each row gives the figures before and
after, and the record in ``runs/`` that holds them.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
L1. The clk tree has 876 buffers and 4.49 ns of    moderate  A root buffer at the centre of the clk sinks, in the middle  ``runs/clock_tree.rst`` (fifteen trees on two
mean latency at ss, a third of the period, which             channel, with leaf clusters of 30 within 80 um. Wider and    placements); the closure sign-off's
the SoC must deliver that much earlier                       farther-spaced upper levels, a clock buffer family and an    ``clock_latency_ns`` and
                                                             own trunk with six taps were tried and lost. The tree's      ``clock_arrival_*`` figures
                                                             latency moves by up to 1 ns between placements, and the
                                                             root gained on both. At sign-off the mean latency fell
                                                             from 4.49 to 3.76 ns at ss and from 1.66 to 1.40 ns at ff.
L2. The smallest margin (+0.266 ns at ss into      moderate  The SRAM setup checks carry the 10% late derate too          ``make sram-report``, ``runs/sram_pins.rst``;
din0 of a FIFO SRAM) rests on the SRAM's typical             (d086dab). A table of setup and hold slack for every input   section *SRAM pins and the typical view* of
view, timed without derate on its setup time                 pin group of the nine macros, with the cell and wire share   *Puffin-VLD clock tree, routing and hand-off*
                                                             and the SRAM setup time that each margin absorbs, and the
                                                             margins that rest on the typical view named in the layout
                                                             note.
L3. 37,763 cells from synthesis became 53,153 in   note      Breakdown by kind and stage. Lower hold margins on the       ``make cell-breakdown``,
the routed design, 448 of them hold buffers that             estimates added hold buffers, since later stages pad the     ``runs/cell_breakdown.rst``
the routed wires mostly no longer need                       same paths again. The ECO now takes out every hold buffer
                                                             whose worst hold paths keep 0.08 ns without it (e033f68):
                                                             139 of 178 went on the closure layout, which holds
                                                             52,932 standard cells and 39 hold buffers, against 53,153
                                                             and 448. Sign-off hold went from +0.133 to +0.087 ns.
H1. The hand-off SDC and Liberty were written in   serious   Self-contained SDC for func and shift, written from the      ``make handoff``, ``make check-views`` in
the layout's own mode, with scan_en and                      routed design with the mode's case analysis and every port   ``make signoff``, ``runs/handoff_views.rst``
test_mode free and the SDC sourcing an installed             budget resolved. Liberty at ss, tt and ff in func and at ss
file                                                         and ff in shift, each written with one corner loaded. An
                                                             own check compares each view's port arcs with the block's
                                                             timing: 20 ps of optimism and 50 ps of pessimism at most.
H2. The port record listed the macros but no       moderate  A generated list of every macro and clock-gate instance of   ``make port-record``;
clock-gate instance, neither the RTL's nor those             the sky130 and IHP netlists, with its cell and the flops it  ``make check-port-record`` in
that synthesis inferred                                      drives, included in *Port record*.                           ``make signoff``
================================================== ========= ============================================================ ==============================================

Release 1.1: power recovery
---------------------------

The plan for release 1.1 (power recovery with the function, outline, pins,
macro places, grid and chains of release 1.0) was reviewed in the same way
before the RTL changed. The SRAM port gating was worked cycle by cycle and
held, and three faults were found (P1 to P3). The release review of 1.0 added
two findings on the constraints (X1, X2). The runs are named in
``runs/power_recovery.rst``.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
P1. An upper bound of 3.76 ns on the mean clk      serious   The tree is built to an insertion target: after the tree,    the release 1.1 sign-off's
arrival fails the unchanged 1.0 layout by 2 ps,              delay cells go in behind the clk pin until the slow and      ``clock_arrival_clk_*`` figures against 1.0's,
and a one-sided bound passes a tree 0.36 ns                  fast means are nearest to the aim (``flow/cts.tcl``). The    as goals in ``signoff/puffin_vld.toml``
early, which takes that much outside setup and               goals hold the arrival within 0.10 ns of 3.762 ns at ss and  (3.662 to 3.862 ns at ss, 1.352 to 1.452 ns
hold from the SoC                                            0.05 ns of 1.402 ns at ff. The gated tree first reached      at ff)
                                                             4.55 ns at ss; gates at the centres of their sinks and no
                                                             root buffer brought it under the aim.
P2. Register gating by synthesis inference adds    serious   The groups are gated in the RTL through                      ``make gate-duty``, ``make gate-flops``;
nothing (it inferred gates only in the APB                   ``puffin_clock_gate``: 32 descriptors of 17 flops, four      power by part before and after in
unit), and the 7.0 mW clock power target was                 slot words of 96, two skid entries of 105, ``column_hold``   ``runs/power_recovery.rst``
not reachable                                                (96) and the pending and active parameter sets (21 each).
                                                             The bank registers keep their one gate. The clock power
                                                             target is 8.0 mW.
P3. The SRAM gates need ``scan_en``, which the     moderate  Both kits' top-store and FIFO wrappers take a                IHP synthesis and ``make compare-ihp``,
shared units cannot pass to an IHP wrapper                   ``test_enable`` port, unused on IHP. The three new gates     ``make scan-sim`` through all eight chains,
without the port                                             (``u_port0_gate``, ``u_write_gate``, ``u_read_gate``) join   ``make check-port-record``, in ``make signoff``
                                                             the port record.
X1. 1,192 of 42,562 endpoints are timed under      moderate  ``make exception-report`` ties each exception to its SDC     section *Constraints* of the layout note
the exceptions, and no document says which                   line and counts its endpoints by group and mode, for setup
exception covers which                                       at ss and hold at ff, with its reason.
X2. The maximum transition of 0.75 ns and the      moderate  Derived from the library and measured estimates: 1.5 ns,     section *Repair and margins* of the layout
20% repair margin had no derivation, and                     the ss library's own limit, with a 10% margin that covers    note; the release
10,534 electrical repair buffers remained                    99% of the spread of extracted against estimated slew. The   1.1 sign-off's ``placed_cells``
                                                             SRAM inputs are held to 0.5 ns. Placed cells fell from
                                                             52,932 to 45,395.
================================================== ========= ============================================================ ==============================================

Release 1.2: pclk tree ECO
--------------------------

The plan for release 1.2 (the ``pclk`` tree rebuilt as an ECO on the routed
database of release 1.1) was reviewed in the same way, with the sign-off
command's documentation, and five faults were found (Q1 to Q5). The release
review of 1.1 added four findings (X3 to X6). The runs are named in
``runs/pclk_eco.rst``.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
Q1. APB port hold would be repaired against a      serious   The ECO stage reads the SDC again with the tree marked       the ECO report's APB port slacks before and
stale reference: the port delays count from the              built after every change to the tree, before any repair      after; the release 1.2 sign-off's hold items
register nearest the mean arrival, and a new                 or report (``eco/pclk_tree.tcl``). APB input hold at ff is   (APB input hold +0.085 ns in the flow)
tree that clocks the gated registers later takes             a target of at least +0.05 ns.
that much hold from the APB inputs
Q2. Repair and routing in the ECO could change     serious   Only new cells move, every other cell is locked around       ``make eco-frozen`` before the route and the
clk and fail the frozen check: repair acts on                legalization. Hold is mended only at ``pclk`` register pins  frozen check of the release 1.2 sign-off
every endpoint under the margin, and                         with every cell outside their fan-in ``dont_touch``, at      (cells added, removed, resized, moved, nets
legalization moves 1.1 cells                                 0.05 ns, and a ``pclk`` setup miss stops the stage. All of   rerouted); ``clk`` slack before and after
                                                             ``clk`` is timed again after the route.                      in the ECO report
Q3. A short tree puts a gate delay between the     moderate  The free leaf gets a delay cell and a ``clkbuf_2``, and the  the group arrivals of the ECO report; the
free and gated registers, so a reset release                 one-gate branch a buffer, so that free, one-gate and         release 1.2 sign-off's recovery and removal
from the free synchronizer into gated registers              two-gate registers arrive together at ff. The group          items in both modes
fails removal by up to 0.08 ns                               arrivals are reported at ss, tt and ff. Removal at ff went
                                                             from +0.188 to +0.214 ns in the flow.
Q4. The windows can't be judged on extraction      moderate  The tree was settled on 15 routed and extracted trials, and  the trials in ``runs/pclk_eco.rst``; the
inside one scripted stage, since every net of                its cells, sizes and places stand in the script as fixed     release 1.2 sign-off's ``clock_arrival_pclk``
the new tree is new and one delay cell is wider               edits. Delay cells shape the free branch, ``clkbuf``        figures
than the ff window                                           stages are the fine steps.
Q5. The planned ways to hold the SRAM inputs to    moderate  Sign-off offers no limit of its own for a pin, so the SRAM   ``make sram-report`` in ``make signoff``, seen
0.5 ns at sign-off don't work: the kit's view                pin report holds every SRAM input to 0.5 ns at ss, tt and    failing on a layout with one slower address
brings back its 0.04 ns limit, and SDC's                     ff on the release layout, as a limit of the project's own,   input (0.572 ns at ss)
``set_max_transition`` takes no pins                         and fails above it.
X3. Sign-off holds the SRAM inputs to 1.5 ns       moderate  As Q5. The slowest SRAM input of release 1.2 reads 0.345 ns  ``make sram-report``; layout note,
while the flow closes them to 0.5 ns, so a                   at ss.                                                       *Repair and margins*
slower SRAM input would not be seen
X4. Sign-off counts 12 exceptions and 1,196        moderate  Reconciled line by line: sign-off counts the four case       ``make exception-report``; section
excepted endpoints, the exception report 10                  analysis lines as exceptions and sums endpoints over both    *Constraints* of the layout note
SDC lines                                                    sides and modes. The report now lists the case analysis
                                                             lines (12 lines run), and its 1,178 endpoints differ from
                                                             1,196 by 18, each explained.
X5. The capacitance margin of 20% had no           minor     Derived from estimated against extracted load on the 1.1     ``make cap-spread``; layout note,
derivation                                                   layout: 99% of the nets above a quarter of their limit stay  *Repair and margins*
                                                             within 1.20 times the estimate, which supports 17%. The 20%
                                                             stays in release 1.1's scripts, and 17% is noted for the
                                                             next base release.
X6. No equivalence was run between the RTL of      moderate  The checker takes RTL only as the golden, and compares an    ``make equiv-releases``; power recovery
release 1.0 and that of release 1.1, whose                   SRAM clock pin as a plain input, where the 1.1 port gates    record, "Function"
registers were renamed and skid writes                       drop idle pulses. The two RTL versions are proved equal
rewritten                                                    through netlists made for the proof (three runs, all
                                                             EQUIVALENT), with the 1.1 SRAM wrappers in both, so the port
                                                             gates stay outside the proof, and a reset clear taken as
                                                             settled at a clock edge, which the removal checks hold.
================================================== ========= ============================================================ ==============================================

Release 1.3: FLAG of an undecoded plane
---------------------------------------

The plan for release 1.3 (a defined FLAG result for a plane not decoded in
the present picture, as a functional ECO on the routed database of release
1.2) was reviewed in the same way, and seven faults were found (S1 to S7).
The release review of 1.2 added three findings (X7 to X9). The runs are
named in ``runs/flag_eco.rst``.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
S1. A FLAG after a smaller picture's BITPLANE is   serious   The decoded markers are cleared by ``pic_clear`` at every    bench run ``bitplane`` (60 x 34, then 120 x
still unknown: SIZE 60 x 34, PICTURE, BITPLANE               PICTURE as well as by the core reset, and ``pic_clear``      68, FLAG at 4,000, 100, 2,039 and 2,040) on
of plane 0 (words 0 to 254); SIZE 120 x 68,                  joins the bitplane unit's clock gate enable. A FLAG of a     RTL, the routed netlist and the IHP
PICTURE; FLAG plane 0 index 4,000 reads word                 plane not decoded since the last PICTURE or core reset       netlist; the four-state check with a FLAG
500, never written                                           returns ``0x80000000``, and the model does the same.         after a PICTURE
S2. The patched test cases are never read: the     moderate  The patched bench reads ``build/flag_eco/tests/cases``, and  the release 1.3 configuration's bench check
bench reads ``tests/cases`` of the project root,             the design description of release 1.3 names the patched
which stays as released                                      copy, its bench and its cases.
S3. The IHP reference, own checks and views        moderate  A 1.3 IHP configuration names the patched design. The        ``make signoff`` of release 1.3
would judge release 1.2: the IHP configuration               IHP comparison runs the patched bench on the layout netlist
names the released RTL and bench, scan shift                 of 1.3 and the IHP synthesis of the patched RTL. The
reads ``7_final.v``, the four-state check the                release layout is ``8_final``, from which every view and
released bench                                               own check reads, and the four-state check runs the patched
                                                             benches.
S4. CI never runs release 1.3, so a patch that     moderate  ``make ci`` applies the patches and runs the release 1.3     CI (``make bench-flag``); seen failing on a
does not apply lands green                                   configuration's lock, design, bench, coverage and mutant     patch with one changed context line
                                                             checks beside the released ones. A hunk that does not
                                                             apply exactly, without fuzz, stops the build.
S5. The lock does not hold the patched bench,      moderate  The bench patch only adds checks and moves the listed        ``make flag-moved``: the patched bench on the
which could keep the old mask on the FLAGs and               expectations, each with its reason, and ``make flag-moved``  released RTL
leave the change untested                                    passes only when the patched bench fails on the released
                                                             RTL at exactly those.
S6. The chain flop after the new markers is        moderate  Both new scan links, the chain flop after the markers and    the ECO report's hold at the changed pins
outside the repair, so a shift hold miss there               every changed pin are in the repaired set, at the flow's     (flow constraints, scan pins free) and by
could not be mended                                          ECO margin of 0.05 ns. That flop is on the markers' own      mode; the sign-off's hold items
                                                             leaf, so the links see no skew between leaves.
S7. A chain's length changes, so an SoC test       moderate  The integration notes and the release record give every      ``make scan-sim`` on the release 1.3
program of 1.2 reads it three bits off                       chain's length. Chain 1 grows from 1,112 to 1,115 flops.     routed netlist
X7. The ECO stage's npc.2 check was never seen     moderate  A doctored tree through the stage's trial hook abuts a       ``eco/trials/npc_bad_tree.tcl``; the pclk tree
failing in its stage, so a check that cannot fail            ``clkbuf_1`` east of a mirrored ``and2_0``, and the stage    ECO record, "npc.2 check on a bad input"
would not be seen                                            stops after legalization with the pair named. The fixed tree
                                                             passes the same check.
X8. The rtl check rests 2,383 of 24,274 compare    moderate  Not register names: every point's register is in the netlist the layout note, "Compare points on random
points on random cycles in one run and 192 in the            under its RTL name. The SAT step gives up at 3,000 conflicts cycles"; an rtl-only run with patience 2 (195
next, on the same netlist                                    on 192 points (lane products, FIFO write address, ``size``), points); the release 1.3 sign-off
                                                             and was stopped before it finished in the 2,383-point runs,
                                                             which came on a loaded machine. The release 1.3
                                                             configuration sets patience 2.
X9. The IHP mutant survivor (top store read enable moderate  Proved: ``make prove-top-store`` shows the prediction unit   ``make prove-top-store``; the IHP reference
held on during writes) stood since 1.0, argued but           equal to a copy whose macros read during any write, for any  record, "Survivor 94 proved"
neither tested nor proved                                    start state and inputs, and fails on a copy that takes a job
                                                             while a write waits. No test can show it.
================================================== ========= ============================================================ ==============================================

Release 2.0: a new base with spare cells
----------------------------------------

The plan for release 2.0 (a new base layout that carries the function of
release 1.3 in the RTL, spare clusters, a metal-programmable revision byte
and a ``pclk`` tree built by the flow, as a drop-in for release 1.3) was
reviewed in the same way, and five faults were found (T1 to T5), all
serious. The runs are named in the run records *Spare cell clusters*, *pclk
tree in the clock tree stage*, *Spare capacity against the release 1.3
change* and *Metal-only trial edits on the release 2.0 base*.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
T1. The spare rule and density target fail on      serious   Gates and flops have rules of their own. Gates have every    ``make spare-report`` on the routed base:
every build: a spare flop's clock and scan pins              input on the cluster tie's LO output, no output net and      122 complete clusters, worst logic cell
are not tied, and with one cluster per 200 um                ``dont_touch``. Flops have D and reset tied, the clock on    187.6 um from a complete cluster; the bad
tile a cell at a tile corner is exactly 200 um               a free-running tree, SCE on the scan enable tree and Q on    inputs in ``scripts/trials/spare_bad``
from it                                                      the next scan input only. Clusters stand on a diamond        (a gate input on a logic net, a flop Q on
                                                             lattice of 170 um pitch whose offset is searched for the     two pins, a cluster removed, a dump cut
                                                             fewest points, with points added where a row sample is       short) each fail it
                                                             farther than 175 um, and the distance is measured from
                                                             every logic cell to the farthest cell of a complete
                                                             cluster.
T2. The roll-in cannot land against the lock as    serious   The lock holds the release 1.3 bench in its rolled-in form,  CI's lock, design and bench checks on the
it stood                                                     and the roll-in with the revision wrapper is the first       landing 4eb85d9, the RTL freeze of release
                                                             landing of the job. The RTL freeze moves to that commit,     2.0
                                                             for release 1.3's change and the metal-only revision byte.
T3. The ``pclk`` window cannot be met on placement serious   The clock tree stage builds ``pclk`` on the structure of     the base's sign-off goals for the ``pclk``
estimates                                                    release 1.2 from rules and brings it to an aim settled on a  window at ss and ff (1.427 and 0.494 ns on
                                                             routed, extracted trial, written into the flow as fixed      the base of 8656e87); *pclk tree in the clock tree stage*
                                                             values. On the 2.0 base sign-off read 0.014 ns later than
                                                             the estimate at ss and 0.009 ns earlier at ff, inside the
                                                             windows, so the aim stands.
T4. The revision trial cannot give 0x02 with one   serious   The trial sets 0x03 by moving bit 1 to its cell's HI         the trial's frozen, DRC, LVS and
move, and its checks cannot see the value                    output, and is judged by equivalence against a copy of the   equivalence runs and the ID read,
                                                             RTL whose wrapper gives 0x03 and by an ID read in a          *Metal-only trial edits*
                                                             simulation of the trial netlist, besides the frozen check
                                                             with base layers, DRC and LVS.
T5. The spares cannot carry a change the size of   serious   Clusters hold nand3, nor3, o22ai and two buffers, and those  the capacity table in the layout note, from
release 1.3                                                  in and beside the bitplane, control, VLC and APB units hold  ``make spare-capacity`` on the routed base
                                                             more gates, three flops and three buffers. Worked on paper,
                                                             the 1.3 change still does not fit: it maps onto 154 spare
                                                             cells, 51 of them more than 200 um and the farthest 504 um
                                                             from its cone, since the base has few clusters near the
                                                             bitplane unit and one ``a21oi`` in ten spare gates. The
                                                             layout note states the largest change each unit takes.
================================================== ========= ============================================================ ==============================================

Release 2.1: a read-and-clear as a metal-only ECO
-------------------------------------------------

The plan for release 2.1 (a read-and-clear of STATUS counter 0 and revision
0x02 in metal and vias alone on the release 2.0 layout) was reviewed in the
same way, and five faults were found (V1 to V5), two of them serious. Two
findings of release 2.0 were carried with it (U1 and U2). The runs are named
in the run records *Read-and-clear ECO for release 2.1*, *Spare report with
used spares* and *Release 2.1*.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
V1. The change takes clusters beside ``u_ctl``, so serious   The change was worked onto kinds on paper first: the a22o    ``make spare-report`` with the used list on
the release 2.0 density and tied-gate rules fail             loaders of ``gap_max`` hold through one input, so five       ``7_final``; ``make spare-used-trials`` (a
on the ECO layout                                            spares of cluster 33 serve where a gate per bit would take   non-spare, an unused spare, an unlisted used
                                                             12 to 17. The spare report takes the stage's list of used    spare and a flop on the list each fail);
                                                             spares, exempts them from the tied-gate and open-output      *Spare report with used spares*
                                                             rules, holds every other spare to the 2.0 rules, measures
                                                             density over the 121 complete clusters left (344.8 um, 2,472
                                                             cells beyond the 188.9 um of 2.0, stated and not judged) and
                                                             tables the capacity left per unit at 200 and 400 um.
V2. A rebuild of the base that differs from the    serious   The stage stops unless ``6_final.def`` has the sha256 of the ``make eco-base-moved``: the stage stops on a
released 2.0 build would pass the frozen check               release 2.0 build, committed in full in                      copy with ``u_ctl._0948_`` one site east;
against a base that was never released                       ``eco/base_2_0.sha256``, and the [frozen] table of the 2.1   *Read-and-clear ECO for release 2.1*
                                                             configuration names that DEF.
V3. Spare cells drive the clear, which fans out to moderate  Nets that a spare drives stay within 200 um, and the eight   sign-off's electrical check (slew,
nine inputs                                                  hold inputs go through a spare ``buf_4``. The longest such   capacitance, fanout) on the extracted ECO
                                                             net is 186 um routed, with 0.061 pF.                         layout in the release 2.1 sign-off
V4. The plan's count and clear in one cycle cannot moderate  The clear takes effect as the STATUS leaves the queue and    bench runs shortblk (turnaround across a read-
occur, and the case that does, a turnaround across           clears to 0, and the count keeps priority. The specification and-clear, 3 against 1) and stalls; the
the STATUS, was not stated                                   states the turnaround across a read-and-clear, two cycles    assertion stopped 11 of 12 runs on an RTL copy
                                                             longer than between adjacent blocks (the plan said one, the  with a forced clear
                                                             queue takes two), and that a count and a clear never meet.
                                                             An RTL assertion holds the latter in every simulation of the
                                                             patched RTL, since sign-off does not let a bench reach
                                                             inside the design.
V5. The gap_max D nets, the spare tie nets and the moderate  The stage writes the 16 edited nets (``edited_nets.txt``)    ``eco/def_diff.py`` in the stage (every other
revision nets all change, so not every other net             and the spares it takes (``spares_used.txt``), holds every   section and net as in the base); sign-off's
can be held                                                  other net as special wiring and splices the edited ones      frozen check with base layers
                                                             alone into the base DEF.
U1. Opening the spare clock gate for a fix clocks  serious   Stated in the README, the layout note and the integration    none built; the spare report's used list
all 147 ``clk`` spares through the 169-buffer                notes with the figures of the run at 8656e87 (2.89 mW in the refuses a flop
spare tree                                                   spare tree, 0.43 mW at the flop pins, clock power near 11 mW
                                                             against 8.0 mW): a fix that takes a spare flop moves that
                                                             flop's clock pin in metal to a suitable leaf of the ``clk``
                                                             tree, about 3 uW. Release 2.1 takes no spare flop, and
                                                             nothing is built for such a fix.
U2. The lowered repair margins of release 2.0      moderate  Stated in the README: setup +0.533 ns against +0.705 ns in   the release 2.1 sign-off's slack and cell
cannot be raised by a metal ECO                              release 1.3, from placement and tree repair margins of 0.1   figures
                                                             and 0 ns, with 323 cells of headroom under the 48,000 goal
                                                             for a later full-layer release.
================================================== ========= ============================================================ ==============================================

Release 3.0: an 83 MHz grade on a new base
------------------------------------------

The plan for release 3.0 (one new base layout that signs off at 12.0 ns on
the grade's limits and at 13.33 ns on the original ones, a drop-in for
release 2.1) and the grade's limits were reviewed in the same way, and five
faults were found (W1 to W5), three of them serious. U1 and U2 of release
2.1 close here. The runs are named in the run records *12.0 ns trial and the
speed changes of release 3.0*, *Placed cells by unit and cause against the
release 2.0 base*, *Spare flop trial on the release 3.0 base* and *Release
3.0*.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
W1. A regional spare clock gate opened by a fix    serious   The spare flops stay behind the one gate that ``scan_en``    the spare flop trial: frozen with base
would take 0.5 mW, and the goals leave about                 enables. A fix that takes a spare flop moves its clock pin   layers, DRC, LVS, equivalence with the 3.0
0.3 mW at either grade                                       in metal to the nearest leaf net of the free-running ``clk`` RTL, clocks, electrical, scan shift through
                                                             tree, as the trial does for one flop beside ``u_ctl``.       its chain and clock power before and after
                                                                                                                          at both grades (*Spare flop trial on the
                                                                                                                          release 3.0 base*)
W2. The cell goal of 52,000 left too little room   serious   The goal is 54,000 with the spares, 10% over the 2.0 base at the cell goal of both sign-off configurations;
for the closure at 12.0 ns                                   the 1.3 margins. The cells are tabled by unit and cause      ``make cell-table`` against ``make
                                                             against that base, built again from its commit.              cell-reference``
W3. The slot-word gate enable would miss its       serious   Speed decisions were made on a 12.0 ns trial through the     ``make speed-paths`` on the trial and the
+0.3 ns at 12.0 ns, and placement with ideal                 clock tree and its repair, reading every unit's worst        final layout, ``make sram-report`` at both
clocks hides a gate's early clock                            endpoint, every gate enable and every SRAM input group. The  grades on the final layout
                                                             slot-word enables are formed from registered per-word flags
                                                             (at least +1.44 ns in the trial). The trial also found a
                                                             constraint fault: ``scan_en`` had 40% of the period in the
                                                             layout's SDC, which stopped repair.
W4. Command and coefficient budgets of 6.0 ns at   moderate  Every 83 MHz budget is the 75 MHz one times 12.0 / 13.33,    sign-off's port budget items (sdc, slack) at
83 MHz took 30 ps of the sequencer's share                   rounded up to 10 ps (5.41, 6.04, 4.78, 6.04 ns), in the      12.0 ns
                                                             locked limits and in the SDC of the grade.
W5. A new placement restitches every chain, so a   moderate  The drop-in keeps eight chains with their ports, clocks and  ``make scan-sim`` on the routed netlist; the
test program written for 2.1 fails on 3.0                    shift protocol. Lengths and order are in the integration     chain table of the integration notes
                                                             notes, from ``scan_chains.txt`` of the layout.
U1. A fix that takes a spare flop must not open    serious   Closed by the spare flop trial of W1, which moves one        as W1
the spare clock gate                                         flop's clock pin to the nearest ``clk`` leaf in metal alone:
                                                             +1.35 uW of clock power at 13.33 ns and +1.50 uW at 12.0
                                                             ns, every check passing.
U2. The lowered repair margins of release 2.0      moderate  Closed: placement and tree repair are back at 0.3 ns, the    the release 3.0 sign-offs' slack and cell
                                                             margins of release 1.3, in the new base. Setup is +0.958 ns  figures
                                                             at 12.0 ns and +1.760 ns at 13.33 ns (+0.532 in 2.1), with
                                                             48,817 placed cells against the goal of 54,000.
================================================== ========= ============================================================ ==============================================

In the release 3.0 sign-off (``make signoff`` from a clean checkout of
1c9e221) both configurations passed with every goal: 48,817 placed cells
(W2), the worst gate enable at +1.200 ns and the worst SRAM input group at
+0.796 ns at 12.0 ns (+2.530 and +2.126 ns at 13.33 ns, W3), the port budget
and slack items at 12.0 ns (W4), and scan shift through all eight chains of
8,219 flops (W5).

Release 3.0, as landed
----------------------

The reading of release 3.0 as landed found three faults in its
verification (Y1 to Y3), none of them in the layout. They were closed
without changing the RTL, the constraints, the flow or the 3.0 database.
The runs are in *Verification of release 3.0*, *Metal-only trial taking a
spare flop* and *Own checks on the frozen RTL*.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
Y1. The 3.0 draw left three mutants with neither a moderate  The bench holds a timing case, run inside shortblk, to a     make mutant-checks at both grades (7 of 7
test nor a proof (bit 1 of left_words[2] in the              cycle table recorded from the RTL, applies the Counted rule  caught); the sign-off draw, 30 of 30 and 20 of
placed_bank choice, need_b stuck at 1, blk_first             to it and the Empty rule to every run. The left_words and    20 at both grades (Verification of release
of a block without symbols), and the release 1.0             need_b mutants move a row of it (2 cycles early, 1 late),    3.0)
slot-word writer compare was unproved                        blk_first loses a count (Counted). The slot-word compare,
                                                             applied to the present RTL for each word, fails the edges
                                                             run's row check.
Y2. The spare flop trial's equivalence bad input   moderate  A bad input that the checker decides: one two-input gate     make trial-checks on the 3.0 base:
ran INCONCLUSIVE for 3,600 s on the 3.0 base, so             swapped for the other of its pair (nor2 to nand2) at the D   NOT-EQUIVALENT at pready in 190 s, every step
make trial-checks failed there                               pin of the pready register, the output register gate nearest passing (Metal-only trial taking a spare flop)
                                                             an input port, chosen by rule. The target still takes only a
                                                             NOT-EQUIVALENT verdict as a refusal.
Y3. The four-state check and the IHP comparison    minor     Both take the clk period of a design file, the four-state    the six runs on the 3.0 build, all passing
ran at 13.33 ns only                                         testbench as +period_ns; xcheck-83, xcheck-routed-83 and     (Own checks on the frozen RTL, section Both
                                                             compare-ihp-83 run at 12.0 ns beside the 13.33 ns runs,      grades); make signoff and CI run both grades
                                                             which keep the drifting clk and pclk phase.
================================================== ========= ============================================================ ==============================================

Release 4.0: the 83 MHz grade in the 75 MHz power envelope
----------------------------------------------------------

The plan for release 4.0 (clock gates on the largest free-running register
groups, a new base at both grades within 61.7 mW and 7.72 mW of clock power at
12.0 ns, a drop-in for release 3.0) was reviewed in the same way. The power
arithmetic at both grades, enable timing against a gate's early clock, hold at
the gates, cycle behaviour with the enable rules and IR drop held, and one
serious and two moderate faults were shown (Z1 to Z3). The runs are in the run
records *Clock gating and the 12.0 ns trial of release 4.0*, *Metal-only trial
taking a spare flop* and *Release 4.0*, and the checks in *Four-state, scan
and IHP checks*.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
Z1. The plan set setup at 12.0 ns to +0.6 ns       serious   The base is stated (3.0 signed off +0.958 ns on the          the setup goal of signoff/puffin_vld_83.toml;
without the figure it keeps, and with repair to              bit-pointer loop). The first gated layout, built as 3.0,     the trial table of Clock gating and the 12.0
0.3 ns a longer path signs off near +0.3 to                  signed off +0.491 ns, its worst paths from the window        ns trial (A to E, +0.491 to +0.948 ns) and
+0.5 ns                                                      register to the VLC and the ring inputs. Repair now keeps    the release sign-off
                                                             0.3 ns at global route and in the ECO on extracted wires
                                                             too, which gave +0.948 ns for 8 cells fewer; the release
                                                             layout, with the tree's slew aim at 0.15 ns for the clock
                                                             windows, keeps +0.844 ns for 476 cells and 0.73 mW more.
Z2. After gating, a spare flop moved to "the       moderate  The rule names the nearest free-running leaf net. The spare  make spare-report (leaf table, open row), make
nearest leaf net" may land on a gated leaf, and              report tables that net and its distance for every spare      spare-open-trials, make spare-leaf-trials on
the trial would still pass                                   flop, and the trial takes it, checks it on the clock trace   the 3.0 base; make trial-checks on the 4.0
                                                             and refuses a gated leaf. The 200 um reach does not hold:    base (Metal-only trial taking a spare flop)
                                                             74 of the 150 clk spare flops stand farther from a
                                                             free-running leaf (worst 1,218 um), as 67 of 152 did on
                                                             3.0, where 53 had no leaf of any kind within 200 um. The
                                                             clusters of the 2.0 plan stand by the SRAMs and scan banks
                                                             too, and free-running taps to the 68 clusters beyond the
                                                             reach would take some 24 mm of clock wire, about 1 mW at
                                                             12.0 ns. The item is open in signoff/pending.
Z3. A flop that keeps its own enable behind a      moderate  The duty of every gate on the workload and inter runs is     make gate-duty-all and gate-duty-bad (a ring
gate is the same with the gate enable held high,             recorded at both grades, and make gate-duty fails on a rise  entry gate open whenever the head is full:
so such a mutant survives every bench run                    above the record by more than 0.0005. Gate enable mutants    0.9349 against 0.0285); make mutant-checks,
                                                             are closed by that check in make mutant-checks. The          12 of 12 (Four-state, scan and IHP checks,
                                                             sign-off draw of the gated RTL left no gate-enable survivor, sections Gate duty and Mutant checks)
                                                             so five standing entries hold one term of a new enable
                                                             high each.
================================================== ========= ============================================================ ==============================================

Release 4.0, as landed, and release 5.0: a 90 MHz grade
--------------------------------------------------------

Release 4.0 was read as it landed (A1 to A3), and the plan for release 5.0 (a
new base that signs off at 11.11, 12.0 and 13.33 ns on one layout, a drop-in
for release 4.0) was reviewed against the requirements and the locked limits
of all three grades (D1 to D5). The port budget scaling, the period losses,
SRAM read timing, SRAM clock power against the IR limit, the power goals at
12.0 and 13.33 ns and the checks that do not depend on the period were worked
through and held. A first plan for a derivative in a smaller outline was
withdrawn, because the specification's starting utilization of 46% and a die
of 4.3 mm2 cannot both hold, so the outline stays that of releases 1.0 to 4.0.
The runs are in the run records *Worklist and 11.11 ns trial of release 5.0*,
*Spare sites of release 5.0*, *SRAM port proof of survivor 27* and
*Release 5.0 sign-off*.

================================================== ========= ============================================================ ==============================================
Failing case                                       Severity  Fix, or reason for none                                      Test or run
================================================== ========= ============================================================ ==============================================
A1. Survivor 27 of the 4.0 draw (``rd_en``         moderate  A port proof entry compares each SRAM port's clock enable    make mutant-checks (entry
stuck at 1 in the FIFO read select) had neither              in every cycle and the port's inputs only in cycles where    ``fifo_read_select_1``, EQUIVALENT); SRAM
a failing check nor a proof, because the release             that enable is high, on netlists with the macros cut out.    port proof of survivor 27
proof compares SRAM pins in cycles where the                 Survivor 27 is proved EQUIVALENT in the functional mode. In
port's clock is gated off                                    scan shift the read gate is open and the mutant reads at
                                                             every shift clock, which no check covers.
A2. 74 of 150 clk spare flops of 4.0 stood over    moderate  Not fixed. A third of the row area lies over 350 um from     make spare-report (open row in signoff/pending);
200 um from a free-running clk leaf, because the             every free-running clk leaf, because its registers sit       Spare sites of release 5.0 (trial sign-off
2.0 cluster sites were kept                                  behind clock gates. Sites chosen on the new placement for    runs at the three grades)
                                                             both rules, with the 57 flops that still missed clocked
                                                             from the start on 11 branches (12.5 mm of wire), met the
                                                             reach but drew 1.35 mW more clock power at sign-off and
                                                             broke the clock power goal at every grade (8.59, 7.96 and
                                                             7.17 mW against 8.34, 7.72 and 7.0). The release keeps
                                                             the sites of release 4.0, where 67 of 143 clk spare flops
                                                             stand over 200 um (worst 1,127.8 um).
A3. The clean-checkout make signoff of 4.0         minor     Every own check of make signoff ran and passed in the clean  the own checks of the release 5.0 sign-off
stopped at the top store proof, and the own                  clone of the release 5.0 sign-off, on its build, with no     (*Release 5.0 sign-off*)
checks then passed on the same build after a fix             file changed. The make call itself stopped when its 11.11
                                                             ns run ran out of memory, so the own checks ran by hand in
                                                             the order of its recipe, and make signoff now runs the
                                                             grades one after another.
D1. At 11.11 ns the plan's estimate (63.05 mW)     serious   The 90 MHz goals take the 83 MHz envelope at the same        the goals of signoff/puffin_vld_90.toml and
broke a 63.0 mW goal and left 0.11 mW of clock               energy a cycle: at most 63.8 mW and 8.34 mW of clock power.  the power parts record of release 5.0
power, so spare flops clocked from the start                 Speed cells and spare flops clocked from the start are
would break it                                               priced in the power parts record, and a tree saving counts
                                                             only once measured (the slew aim of 0.17 ns saved nothing
                                                             and moved the clk mean at ff out of its window).
D2. Slack was projected against zero, not the      moderate  The worklist holds every endpoint of the 4.0 sign-off at     make worklist (runs/worklist_5_0.txt); the
+0.56 ns to keep, so every unit fell short                   12.0 ns to its line (353 endpoints, the FIFO data inputs     11.11 ns trials A and B
and three units had no named change                          0.61 ns short), with a named change per unit. The trial of
                                                             the 4.0 RTL built at 11.11 ns then kept +0.801 ns at
                                                             sign-off with every unit at +0.80 ns or more, so no RTL
                                                             change was made and the freeze stays at 03ce6c4.
D3. A proof that compares SRAM inputs only in      moderate  The enables are compared in every cycle. Two bad inputs      make mutant-proofs-port-bad-read and
open cycles cannot see a mutant that opens a                 must be refused NOT-EQUIVALENT: the FIFO read chip select    mutant-proofs-port-bad-clock, both refused
port's clock where the unchanged RTL keeps it                held inactive (a changed read in an open cycle) and the      (SRAM port proof of survivor 27)
closed                                                       read gate enable widened by ``wr_en`` (a port clock opened
                                                             where the unchanged RTL keeps it closed). The enable held
                                                             at 1 was tried first, and its netlist step did not end in
                                                             29 minutes.
D4. 5% of 11.11 ns is 0.556 ns, so +0.55 ns was    minor     The setup goal at 11.11 ns is +0.56 ns.                      the setup goal of signoff/puffin_vld_90.toml
under 5%
D5. The plan gave the outline as 46.5%             minor     The outline is the die of releases 1.0 to 4.0, held by       the frozen outline item against the release
utilization against the specification's 46%, so              coordinates: the frozen table of every configuration keeps   4.0 DEF in all three configurations
an outline derived again would move the die                  the outline of the 4.0 DEF that make release-4.0 builds
                                                             (sha256 as released).
================================================== ========= ============================================================ ==============================================
