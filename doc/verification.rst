Verification plan
=================

The top-level testbench (``tb/puffin_vld_tb.sv``) drives the ports as the
sequencer, the stream DMA, the inverse transform and the APB master would, and
compares every result and every coefficient row with the reference model. The
model (``model/``) encodes and decodes streams as *Puffin-VLD interface* says,
and ``tests/gen_cases.py`` writes the cases into ``tests/cases/``. The bench
reads the cases with ``$readmemh`` and knows nothing of the RTL's insides.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of text files, one value a line,
in hexadecimal without prefix. Counts go first so that the bench can size its
loops.

============= ===============================================================
File          Lines
============= ===============================================================
counts.hex    beats, commands, coefficient rows, parameter sets, segments
stream.hex    128-bit beats, bit 127 first
commands.hex  64-bit commands
results.hex   expected result, then a mask (two 32-bit words a command);
              only the bits set in the mask are compared
coefs.hex     expected rows: 128 bits of data, then ``{tag, 7'b0, last}`` as
              a 16-bit word
params.hex    SIZE and CODING for each parameter set (two words a set)
segments.hex  for each segment: first beat, first command, first result row,
              first coefficient row, first parameter set
cycles.hex    timing case only: the cycle in which each result and row is
              taken and the value of each read of counter 0, recorded from
              the RTL by ``make cycle-table``, not by the generator
============= ===============================================================

A segment is a stretch of the case that starts from reset. Most cases have one,
and the bitplane, shortblk, resets and timing cases have several. The bench feeds each segment's beats and commands
from its start and, after a core reset, starts the next segment.

Parameter sets go with PICTURE commands. The k-th PICTURE of a segment uses the
segment's k-th set. The bench's APB master commits set k once the result of
PICTURE k-1 has come back (at once for the first), and the command driver holds
PICTURE k back until COMMIT reads idle after that commit. Commands before the
first PICTURE use the reset values.

After the last beat the bench keeps ``bs_valid`` high with zero beats.

Runs
----

The bench takes ``+test=NAME`` and an optional ``+seed=N``. Every run ends with
a STATUS command for counter 0 and prints ``FIGURE block_gap_cycles N`` where it
decodes blocks. The last line is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
ends a run that stops making progress.

========== ===================================================================
Run        Content
========== ===================================================================
workload   the first 150 intra macroblocks of a 1920 x 1088 picture at 163
           bits a macroblock on average, stream and output never stalled;
           prints ``FIGURE cycles_per_mb``
shortblk   macroblock rows with only Y0 coded, with DC-only chroma, and
           sparse left-predicted blocks, with and without left prediction,
           then the timing case
timing     short sequences from a core reset, each result and row held to
           the cycle of its table: bank races, DC prediction from each
           neighbour with and without scaling, and blocks without symbols
           ahead of blocks with symbols; run inside shortblk
stalls     random gaps on ``bs_valid``, ``cmd_valid``, ``res_ready`` and
           ``coef_ready``, ending with long blocks under ``coef_ready``
           stalls alone, where STATUS counter 0 must stay at 6 or less
escapes    AC escape modes 1 to 3 in every coding set, DC escapes in every DC
           table at quant 1, 2 and 3 or more, both signs
tables     every entry of every AC and DC table, every tile code, and every
           DC code at quant 1 and 2 with its extra bits and sign all 0 and
           all 1
headers    GET, SHOW and SKIP of 1 to 32 bits, ALIGN, unknown opcodes
bitplane   every IMODE, odd and even sizes, both tile shapes with residual
           rows and columns, plane 3, FLAG reads of planes decoded in the
           active picture, in an earlier picture or not at all, a FLAG right
           behind a BITPLANE in every mode, and a core reset inside a
           BITPLANE
inter      inter blocks of every coding set, with and without symbols, mixed
           with intra macroblocks in a P picture
edges      picture edges, width 1, quantizers that differ between neighbours,
           saturation, run past 63, escape after escape, and pictures one
           and two macroblocks wide that send only some blocks, so top
           predictors come from blocks still in flight
apb        commit during decode over several pictures, register reads,
           unmapped addresses, commit while busy, and an APB reset alone
           ahead of FLAGs of a decoded plane
resets     core reset, APB reset and both, at the minimum length, mid-traffic
           and in every cycle of a commit handshake, with an access in the
           first cycle after each reset and a FLAG first after some core
           resets alone
========== ===================================================================

Reads of counter 0
------------------

A STATUS of counter 0 with bit 2 set reads the largest block turnaround and
clears it. The model cannot know counter 0, which is timing. It gives 0 with
a full mask after a core reset or a read-and-clear, until the next BLOCK with
symbols, and masks the value otherwise. Bit 2 changes nothing for counters 1
to 3, and the encoder writes the read-and-clear as ``status(0, clear=True)``.
The cases read counter 0 as follows:

========== ===================================================================
Run        Reads of counter 0
========== ===================================================================
workload   a read-and-clear after the last block of the picture, which must
           give 1 to 6, and a STATUS after it that reads 0
shortblk   a read-and-clear before any turnaround (0), STATUS of counters 1
           to 3 with bit 2 set between two reads of counter 0 that must
           agree, a read-and-clear between Y3 and Cb of one macroblock in
           mid-traffic, one after the last block, and two segments from a
           core reset with three blocks of one shape, where the turnaround
           across a read-and-clear must be two cycles longer than between
           the adjacent blocks
stalls     in each of the first two pictures, four read-and-clears between
           two blocks and eight behind four STATUS results, which
           ``res_ready`` stalls may hold, none once only ``coef_ready``
           stalls
apb        a read-and-clear before the last BITPLANE and one after its
           FLAGs, so the APB reset alone falls between them, and the second
           reads 0
resets     a read-and-clear at the start of every segment (0 after a core
           reset alone or both resets), and after the last block of segments
           0, 1, 8, 9 and so on, ahead of the reset, with a STATUS after it
           that reads 0
timing     a read after a segment's first block alone (0), a read after
           every sequence, and read-and-clears around inter blocks without
           symbols that stand ahead of adjacent blocks with symbols
========== ===================================================================

The testbench's rules for these reads are given in *Top-level testbench*,
section "Reads of counter 0". An assertion in the control unit's RTL
(``rtl/puffin_ctl.v``) holds that a count and a clear never fall in one
cycle, in every RTL simulation.

Mutants
-------

The sign-off draws mutants of the RTL and runs every bench run on each. Each
survivor got a test of its own, or a proof where no output can show it:

- A stuck tail bit of the low-motion chroma DC codes is caught by the DC sweep
  of the tables run.
- A bypassed APB reset synchronizer is caught by the resets run, which checks
  the two wait states of an access set up in the cycle of the release.
- A turnaround counter that counts coefficient stalls is caught by the stalls
  run, which ends under ``coef_ready`` stalls alone.
- A stuck compare of the top-store writer (release 1.0, ``'slot_writer[n] ==
  f'`` stuck at 1 in the logic of ``u_pred.slot_word``) survived the bench of
  that release. In the RTL as it now stands the compare is
  ``slot_writer[n] == fin_next`` in the load of each slot word, and the same
  stuck compare, for any one of the four slot words, makes the edges run
  fail its row check: a waiting job's word is loaded at the edge of a block
  that is not its writer, and its writer's edge then finds nothing waiting.
  ``make mutant-checks`` applies it for each word (21, 8, 21 and 21 errors).
  The reasoning of release 1.0, that the true writer always writes last,
  held for the RTL of that release only and was never proved.
- Bit 1 of ``left_words[2]`` stuck at 1 where ``placed_bank`` is chosen
  (release 3.0 draw). Bank 2 then loses the race of the placed banks while
  it has 1, 4, 5, 8 or 9 words left and another bank has up to two more, so
  a bank is freed later than *Back end: prediction, inverse scan and
  coefficient output* (Coefficient FIFO) states, and where all three banks
  are busy the next block waits. No run of release 3.0 had two banks placed
  in that way. The timing case has such bank races, and the mutant moves a
  row of it two cycles early, which the cycle table catches.
- ``need_b`` stuck at 1 (release 3.0 draw). Every block then takes a DC
  scaling pass through the lanes, about two cycles, even where no neighbour
  has another quantizer. Scaling by an equal step is exact, so no value
  changes, and back to back the pass never delays the next block's beats.
  It moves the cycle in which a block's first row leaves, which the timing
  case shows on blocks whose output has drained, and the cycle table
  catches it (one cycle late).
- ``~empty_block`` stuck at 1 in ``blk_first`` (release 3.0 draw). A block
  without symbols then counts as begun, and the control unit's count of
  queued blocks that have begun stays one too high, so later turnarounds
  stop counting. The runs with such blocks (inter, apb, stalls) hold no
  unstalled turnaround that the bench may require, and the unstalled runs
  held no block without symbols. The timing case has blocks without symbols
  ahead of adjacent blocks with symbols, and its read gives 0 where the
  Counted rule requires at least 1.

- On the IHP reference, a stuck write enable in the read enable of the top
  store (``u_pred.u_mem_top.we`` stuck at 0 in ``~we``, so the macro also
  reads while it writes) survives the bench runs and is proved to change no
  output. The read data is captured only in the cycle after a read, and no
  read shares a cycle with a write. ``make prove-top-store`` proves the
  prediction unit equal to a copy whose macros may read during any write,
  from any common start state and under any inputs, with scan and reset
  included. A copy of the unit that takes a job while a write waits fails
  the same proof, as it must. *IHP reference on the function and logic
  checks* (section Mutants) gives the models and what the proof leaves out.
  The IHP draw of release 1.1 took it again and set it aside by its rule for
  unused reads, without proof. The draw of the release 1.2 sign-off took it
  again as a control mutant, and it survived (19 of 20 control mutants
  caught, 95%, above the bar of 70%). The sky130 draw of that run caught 30
  of 30, with one set aside.

The slot-word compare and the three survivors of the release 3.0 draw are
each a standing check in ``make mutant-checks`` (*Four-state, scan and IHP checks*, section "Mutant
checks"), run by CI and by ``make signoff`` at every grade. The sign-off
draw of 88d6a4f, the release 3.0 draw since the RTL is unchanged,
caught 30 of 30 and 20 of 20 at both grades, mutants 7, 101 and 109 in the
shortblk run (*Verification of release 3.0*).

The clock gates of release 4.0 (one for each entry of the VLC output ring
and one for each kind of prediction column) change power only. The flops
behind them keep their own enables, so a widened gate enable changes no
output and no bench run can catch it. A survivor of that kind is closed by
an entry of ``make mutant-checks`` that names the gate duty check, which
holds its runs to the committed duty record at every grade (*Four-state,
scan and IHP checks*, sections "Mutant checks" and "Gate duty"). The
draw's own proof closes nothing on this RTL, because the draw did not try
its survivors for equivalence (the design has a loop or a cell that its
prover cannot model). The draw below left no such survivor, so the table
holds one widened term of each new enable as a standing check, namely the
head-full and write pointer terms of ring entry 7 and the ready, intra and
kind terms of a column gate. A narrowed enable loses writes, so the bench
catches it. The draw's mutant 5 (``out_count[5]`` stuck at 0 in
``u_vlc.g_ring[7].open``) failed the stalls run.

The sign-off draw of the release 4.0 RTL at 02b7cc9 caught 29 of 30 and 19
of 20 at both grades, with mutant 10 hanging the headers run as before, and
the release sign-off from a clean checkout of 67da664 drew the same. Its
two survivors lie in no gate enable. Both also pass the four-state check on
the RTL and the gate duty check:

- Mutant 96 (control), ``issuing`` stuck at 1 in ``issuing & ~last_chunk``,
  the next value of ``u_pred.issue_active``, is closed by proof. With four
  lanes ``D_LAST`` is 0, so whenever ``issuing`` is low the chunk is 0, no V
  pass is issued and ``last_chunk`` is 1. The term is redundant and the
  mutant is equivalent. ``make mutant-checks`` proves it as the proof entry
  ``pred_issue_active``, which ends EQUIVALENT against the unchanged RTL in
  every step (*Four-state, scan and IHP checks*, section "Mutant checks").
  The proof holds ``scan_en`` and ``test_mode`` low. The redundancy lies in
  the logic ahead of one flop, so it holds in shift mode as well, but that
  rests on reasoning.
- Mutant 27, the read chip select of ``u_scan.u_mem_fifo.u_sram1`` held
  active (``rd_en`` stuck at 1 in ``~rd_en``), is closed by a port proof.
  The macro's read clock comes from ``u_read_gate`` on the same ``rd_en``,
  so in the functional mode the macro sees no clock edge without a read
  and nothing changes, not even the number of reads. A plain proof entry
  could not show this, because it compares every SRAM pin in every cycle
  and the mutant's ``csb1`` differs in every cycle where the read gate is
  closed. The port proof compares each SRAM port's clock enable in every
  cycle and the port's inputs only in cycles where that enable is high, and
  ends EQUIVALENT for the entry ``fifo_read_select_1`` (*Four-state, scan
  and IHP checks*, section "Mutant checks"). Its two bad inputs are both
  refused NOT-EQUIVALENT. One holds a read chip select inactive, which
  differs only in cycles where the read clock is open, and the other widens
  the read gate enable by the write enable, which changes only read power.
  The proof holds ``scan_en`` and ``test_mode`` low. With
  ``scan_en`` high the gate is open, and the macro then reads at every shift
  clock, which changes shift power and the data that the next capture sees.
  That effect is outside every proof of ours, and no check covers it,
  because the bench holds ``scan_en`` low and no check of ours captures with
  the SRAMs.

Release 1.3
-----------

Release 1.3 changed the result of a FLAG of an undecoded plane and the ID,
and the runs above include its checks. At that release (commit 9817414) the
bench, model and case changes were patches applied to a copy, judged in CI
and sign-off beside the released RTL, which stayed as it was. ``make
flag-moved`` showed that the patched bench failed on the release 1.2 RTL at
exactly the 30 expectations that the change moved, each listed with its
reason. The patches, the list and the design description of the copy are in
that commit.

Release 2.0
-----------

Release 2.0 kept the function of release 1.3 on a new base layout with
spare cells and a revision byte set by tie cells. The roll-in put the
release 1.3 RTL, model, cases and bench into ``rtl/``, ``model/``,
``tests/`` and ``tb/``, and the testbench lock then held the bench in that
rolled-in form. The lock, design and bench checks passed on the first
landing, 4eb85d9, which was the RTL freeze of release 2.0. The runs were
those of release 1.3, and the ``apb`` run read ID through the revision
wrapper.

The base was checked as follows:

* ``make spare-report`` judges the spare clusters, their ties, gates,
  flops, chains and clock gate, and the distance from every logic cell to a
  complete cluster (at most 200 um). Its bad inputs each fail it: a gate
  input on a logic net, a flop output on two pins, a cluster removed, a dump
  cut short, and the spare clock gate's enable moved to its tie (147 flop
  faults). *Spare cell clusters* gives the runs.
* ``make xcheck-routed`` runs the four-state check on the routed netlist.
  It passed on the base, and failed on the layout netlist of release 1.3,
  whose chains end on flops without reset (``scan_out`` unknown from
  93.31 ns).
* ``make scan-sim`` shifted through all eight chains of the routed netlist,
  which held 8,024 flops with the 150 spare flops, and checked each length.
* ``make check-port-record`` holds the port record to the netlists, with
  the revision cells and the spare clusters. It failed when a revision bit
  moved and stopped on a missing or doubly tied revision cell, as its trial
  edits of the routed netlist show (*Port record*, "Spare cells").
* ``make check-floorplan-1.3`` held the macro places and orientations to
  the release 1.3 DEF, which ``make release-1.3`` built from its commit.
  Both targets are in commit 0027dd0 and left main with release 3.0.
* Sign-off's frozen check held the ports, pins, pin order and outline to
  the same DEF.

A metal-only trial on the routed base checked that a fix in metal can be
made and judged (*Metal-only trial edits on the release 2.0 base*). At
release 2.0 (ae25f15) ``make trial-checks`` ran, on each trial edit:

* sign-off's frozen check with the base layers kept, DRC and LVS,
* equivalence of the revision trial with a copy of the RTL whose wrapper
  gives 0x03, which must hold, and with the released RTL, which must fail
  at ``prdata[1]``, and of the spare pair with the released RTL,
* an ID read in a gate-level simulation, which must give ``0x50560103`` on
  the revision trial and fail on the base netlist, which reads
  ``0x50560101``.

Release 2.1
-----------

Release 2.1 added the read-and-clear of STATUS counter 0 and set ID to
0x50560102, as a metal change of the release 2.0 layout. As at release 1.3,
the RTL, model, case and bench changes were patches in ``eco/``
(``clear_*.patch``) that ``make patched-clear`` applied to the copy
``build/clear_eco``, while ``rtl/``, ``model/``, ``tests/`` and ``tb/``
stayed those of release 2.0. The reads of counter 0 above and the assertion
came with it. The release was checked as follows:

* ``make test-model-clear`` ran the model tests on the copy. They failed
  with a model in which any block left counter 0 known, and with a
  read-and-clear of any counter.
* ``make bench-clear`` ran the sign-off's function checks on the copy. The
  checks of the reads failed on RTL copies with a clear that also takes
  bit 2 of counters 1 to 3 (shortblk, at reads 286 and 290), a clear that
  never happens (workload, shortblk, apb and resets), a clear that does not
  wait for room in the result queue (both stalls runs, for which the reads
  behind held results were added) and turnarounds counted from 6 (apb,
  edges, escapes, resets and tables).
* ``make bench-moved-clear`` passed when the patched bench failed on the
  release 2.0 RTL at exactly the 20 expectations listed in
  ``eco/clear_moved.txt``.
* The four-state check also read counter 0 right after a read-and-clear,
  which must give 0, and failed on a clear that writes 1.

These targets, the patches and the list left main with release 3.0 (section
"Release 3.0"). They stay in commit 0027dd0, which rebuilds release 2.1.

Release 3.0
-----------

Release 3.0 keeps the function of release 2.1 and signs off one new layout
(``build/puffin_vld/6_final``) at two grades, 83 MHz (12.0 ns) and 75 MHz
(13.33 ns). The roll-in (cee9cf3) put the release 2.1 RTL, model, cases and
bench into ``rtl/``, ``model/``, ``tests/`` and ``tb/``. The bench reads
``tests/cases/`` again and equals the testbench lock, which holds the 2.1
bench in exactly that form (``tb/puffin_vld_tb.sv`` and
``tb/puffin_vld_xcheck_tb.sv``). The assertion that a count and a
read-and-clear never meet is now in ``rtl/puffin_ctl.v`` and runs in every
RTL simulation.

The window, VLC, bitplane, prediction and inverse-scan units were changed
for speed (merges b2ee2da, 49059a5 and fd681b2). The RTL freeze of release
3.0 is fd681b2. No cycle count changed. The locked bench passed unchanged on
each change, with 49.3 cycles a macroblock and a block turnaround of 1 in
the workload run (*12.0 ns trial and the speed changes of release 3.0*). The
old and new RTL of each unit were also compared cycle by cycle in
simulations that are not kept in the project.

After release 3.0
-----------------

Release 3.0 stays as it was signed off, and its verification was completed
at 88d6a4f. The bench gained the timing case inside the shortblk run, its
cycle table and two rules for reads of counter 0 (*Top-level testbench*,
section "Cycle table"), the four-state testbench takes the grade's period as
``+period_ns``, and the four-state check and the IHP comparison run at both
grades (*Four-state, scan and IHP checks*, section "Grades"). Neither
testbench equals the testbench lock of release 3.0 any more, and no
expectation of the earlier runs moved. Section "Mutants" above gives the
check that catches each survivor of the draws (*Verification of release
3.0*).

Mutants were drawn on each unit's branch:

============================== =============== ===================================================
Branch                         Caught          Survivor
============================== =============== ===================================================
inverse scan (b2ee2da)         29 of 30,       bit 1 of ``left_words[n]`` stuck at 1 where
                               20 of 20        ``placed_bank`` is chosen, in unchanged logic. It
                                               changes only the order of writes.
prediction (49059a5)           30 of 30,       ``need_b`` stuck at 1. By reasoning it only adds a
                               19 of 20        lane pass, which was not run.
window, VLC, bitplane          30 of 30,       an unchanged line, ``blk_first`` in
(fd681b2)                      19 of 20        ``puffin_vlc.v``
============================== =============== ===================================================

Two sign-off configurations judge the same layout:

============================== ======== ============================== =================================
Configuration                  Period   Design description             Constraints
============================== ======== ============================== =================================
``signoff/puffin_vld_83.toml`` 12.0 ns  ``designs/puffin_vld_83.json`` ``func_83.sdc``, ``shift_83.sdc``
``signoff/puffin_vld.toml``    13.33 ns ``design.json``                ``func_75.sdc``, ``shift_75.sdc``
============================== ======== ============================== =================================

The limits are in ``signoff/puffin_vld_83.limits.toml`` and
``signoff/puffin_vld.limits.toml``. The ``clk`` period of each design
description is the period at which the bench runs and the workload's power
activity is taken, so both run at 12.0 ns in the 83 MHz configuration. Each
constraint file in ``constraints/`` sets ``sdc_mode`` and ``sdc_grade`` and
reads ``constraints/puffin_vld.sdc``. ``constraints/flow_75.sdc`` serves
the IHP synthesis.

``make ci`` runs, in this order:

* ``test-model``,
* ``ci-place`` (the flow through placement at 12.0 ns, with the floorplan
  and scan check) and ``synth-ihp``,
* ``bench``, which runs sign-off's lock, design, bench, coverage and
  mutants checks on the 12.0 ns configuration and its lock, design and
  bench checks on the 13.33 ns one,
* ``bench-ihp``,
* ``equiv``, the placed netlist against the RTL,
* ``early`` on both configurations, and ``early-ihp``,
* ``xcheck`` and ``xcheck-83``, the four-state check at 13.33 ns and at
  12.0 ns.

``make signoff`` builds the hand-off, the IHP synthesis and the release 2.1
DEF (``make release-2.1``, from commit 0027dd0, for the frozen checks),
runs the full sign-off of both configurations, the IHP reference and its
early run, and then the project's own checks. The four-state checks and
the IHP comparison run at both grades, with ``clk`` at the period of each
design description. *Four-state, scan and IHP checks*, section "Release
3.0", lists those checks with their bad inputs.

Not checked in release 3.0:

* The cycle-by-cycle comparisons of old and new RTL were not kept and can't
  be run again. The bench, coverage, mutants and equivalence checks judge
  the new RTL.
* No survivor of the branch draws got a test or a proof. The prediction
  survivor (``need_b``) rests on reasoning alone.
* At 12.0 ns five ``clk`` periods equal three ``pclk`` periods, so a bench
  run meets the ``pclk`` edges at only three ``clk`` phases, set by its
  seed. The drift through every phase (*Top-level testbench*, section
  "Structure") holds at 13.33 ns only.

90 MHz grade
------------

Release 5.0 adds a 90 MHz grade, and the layout is now built at 11.11 ns. A
third configuration judges it beside the two above:

============================== ======== ============================== =================================
Configuration                  Period   Design description             Constraints
============================== ======== ============================== =================================
``signoff/puffin_vld_90.toml`` 11.11 ns ``designs/puffin_vld_90.json`` ``func_90.sdc``, ``shift_90.sdc``
============================== ======== ============================== =================================

The limits are in ``signoff/puffin_vld_90.limits.toml``. The bench and the
workload's power activity run at 11.11 ns in this configuration, and ``make
bench`` runs its lock, design and bench checks after those of the other
two. Every own check that depends on the period also runs at 11.11 ns:

* ``xcheck-90``, ``xcheck-routed-90`` and ``compare-ihp-90``,
* ``sram-report-90``,
* ``check-views``, on the ``func_90`` and ``shift_90`` views as well,
* ``mutant-checks``, at the periods of all three design descriptions,
* ``gate-duty-all`` and ``gate-duty-bad``, with record sections at 11.11 ns,
* the spare flop trial, whose clock, electrical and slack checks
  (``trial-signoff-spare_flop-90``) and clock power run at 11.11 ns too.

At 11.11 ns nine ``clk`` periods are 10 ps shorter than five ``pclk``
periods, so a long bench run meets every ``pclk`` phase, as it does at
13.33 ns (*Top-level testbench*, section "Structure").
