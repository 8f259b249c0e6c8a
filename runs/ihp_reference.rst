IHP reference on the function and logic checks
==============================================

The IHP SG13G2 configuration of Puffin-VLD is synthesized only. We ran it on
every sign-off check that can judge a netlist without a layout, with
``make signoff-ihp`` on commit 1ea40d2, whose RTL is that of d7ec242. The
target runs one line::

    signoff run signoff/puffin_vld_ihp.toml --only lock,design,bench,coverage,mutants,gatesim,size,rtl,structure,crossings,goals -j 4 --out build/signoff_ihp_reference

All eleven checks passed. The verdict is SIGNOFF PARTIAL, the best that a
run with ``--only`` can give.

Run time
--------

The target took 11 min 32 s on 4 cores (32.5 min of CPU time), while another
sign-off run of the sky130 layout ran on the machine. The checks run side by
side, so the time is mostly that of rtl (661 s). About 20 s of it went to
synthesis. The constraints file of both kits had changed in d086dab (a derate
of the sky130 SRAMs only), so make resynthesized the IHP netlist first, and
the new netlist gave a DEF byte for byte equal to the one before. A first run
of the same checks without goals, with no synthesis, took 10 min 37 s.

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 18 s
            note: the design has 51457 of the 106000 cells planned
    PASS  structure    7 of 7 items passed, 23 s
            note: constant outputs that are listed: 8
            note: unread inputs that are listed: 34
    PASS  crossings    10 of 10 items passed, 78 s
            note: listed with a reason, and not verified: other/u_rst_core.u_sync.stage2, other/rst_n
    PASS  bench        16 of 16 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  gatesim      24 of 24 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 409 s
            note: survivor 94 (control): rtl/ihp/puffin_mem_top.v:20: u_pred.u_mem_top.we stuck at 0 in '~we', in the logic of u_pred.u_mem_top.rdata
            note: survivor 98 (control): rtl/puffin_pred.v:647: 'slot_writer[n] == f' stuck at 1, in the logic of u_pred.slot_word
    PASS  rtl          7 of 7 items passed, 661 s
            note: not a full proof: 2437 of 25509 compare points rest on 20000 random cycles (u_scan.u_mem_fifo.u_sram2/A_ADDR[0], ...)
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PARTIAL puffin_vld_ihp (not signed off): 11 passed; not run: equiv, frozen, placement, ...

Figures
-------

The sky130 column is the fourth sign-off, for comparison.

=============================== ====================== =======================
Figure                          IHP reference          sky130hd
=============================== ====================== =======================
Cells from synthesis            55,782                 37,763
Cells, buffers and ties aside   51,457 (of 159,000)    37,378
Registers                       7,871                  7,871
Cycles per macroblock           49.3 (at most 300)     49.3
Largest block turnaround        3 cycles (at most 6)   3 cycles
Lines, branches covered         99.8%, 99.1%           99.8%, 99.1%
Mutants caught, all / control   100%, 90%              100%, 95%
rtl points on random cycles     2,437 of 25,509        2,387 of 24,271
Crossings found                 561 (532 in shift)     33 (shift not searched)
=============================== ====================== =======================

Coverage equals the sky130 figure because the IHP files (clock gate and the
three memory wrappers) hold no branches.

The netlist as a database
-------------------------

Sign-off writes the final netlist itself from ``files.odb`` or ``files.def``,
and ``[files]`` has no key for a netlist. Before the change, structure,
crossings, rtl and equiv stopped at once, and gatesim after its synthesized
half, with::

    error run: the configuration has no files.odb (the routed database; files.def serves too)

A Verilog netlist given as ``def`` fails in the DEF reader ("Odd punctuation
found"). So ``make signoff-ihp`` first writes the synthesized netlist as a DEF
with no outline and no placement (``scripts/ihp_def.tcl``: read the LEFs, read
and link the netlist, write the DEF), and the configuration names it as
``files.def``. The netlist that sign-off writes back from it has the same
55,789 instances as ``1_synth.v``. structure, crossings and rtl then judge the
synthesized netlist, which is the last netlist that the reference has.

Checks left out
---------------

- equiv: both sides would be the synthesized netlist. A trial run passed in
  20 s and proved nothing, so it is not run.
- frozen: not applicable, since nothing is frozen and the reference has no
  ECO.
- Timing group: slack, clocks, corners, parasitics and electrical need a clock
  tree and extracted wires. sdc, constrained and exceptions are judged on the
  netlist by the early run, which ``make signoff`` and CI already make. We
  repeated it with its own output folder after the change: 4 passed in 40 s.
- Layout and decks groups: there is no layout.
- record: ``runs/signoff.csv`` has no row for the reference, and the check
  stops with "runs/signoff.csv has no row for puffin_vld_ihp: run once with
  --record, and commit it". Recording changes that file and was not done.
- rebuilt, levels and faults: not applicable, as nothing is listed for them.

gatesim is run although its final half repeats the synthesized netlist (12 of
its 24 items). The synthesized half is a real check: it adds three random
starts and a start from all ones to the zero-delay comparison of
``make compare-ihp``.

What failed and how it was fixed
--------------------------------

With the DEF in place, the first run of structure and crossings failed::

    FAIL  structure    4 of 6 items passed, 13 s
            fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
            fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[30], ...
    FAIL  crossings    8 of 9 items passed, 24 s
            fail unlisted/shift: 532 crossings with no [[crossing]] entry: presetn (asynchronous) to u_rst_apb.u_sync.stage2 (pclk), ...

The RTL ties ``scan_out`` low and leaves ``scan_in`` unread until the layout
stitches the scan chains, and the reference has no layout. The other 26
unread bits are the command and APB data bits that the sky130 configuration
already allows, for the reasons that *Puffin-VLD interface* gives. In the
shift mode ``test_mode`` is 1, and ``puffin_reset_sync`` passes both reset
ports straight to the reset pins, which gives 463 crossings into ``clk``
registers and 69 into ``pclk`` ones. The sky130 run skips that mode because
it finds scan chains ("mode shift only shifts scan chains, and was not
searched"). The IHP netlist has none, so the shift mode is searched like the
functional one.

We added four ``[[allow]]`` entries with reasons and one ``[[crossing]]`` of
scheme ``other`` for the shift mode alone, from ``rst_n`` and ``presetn``. The
functional mode keeps its verified reset, synchronizer and qualified entries.

========== ============================================== ==========================================
Check      Before                                         After
========== ============================================== ==========================================
structure  ERROR, then FAIL: 8 constant outputs and 34    PASS, 8 and 34 listed
           unread inputs not listed
crossings  ERROR, then FAIL: 532 unlisted in shift        PASS, 561 crossings, 532 of them under
                                                          ``other/rst_n`` (shift, not verified)
rtl        ERROR, no database                             PASS
gatesim    ERROR on the final half                        PASS, 24 of 24
========== ============================================== ==========================================

``make signoff-ihp`` fails with the run. Given ``IHP_SIGNOFF_CHECKS=goals``
and an output folder of its own, the run has no bench figures and ends
SIGNOFF FAIL, and make stops with Error 1.

Mutants
-------

Survivor 98 is the one that the sky130 run also leaves (*Verification plan*,
Mutants). Survivor 94 is new and lies in the IHP top store: with ``A_REN``
held high the macro also reads during a write and shows the written word on
``A_DOUT``. The capture register is clocked only in the cycle after a read,
and a read never shares a cycle with a write, since a job is taken only while
no write is waiting. The written-through word is therefore never captured. By
that reasoning the mutant changes no output. The sign-off does not prove it,
but ``make prove-top-store`` does (below). The control draw still passes at
90% against 70%.

Survivor 94 proved
~~~~~~~~~~~~~~~~~~

We proved that survivor 94 changes no output of the prediction unit, on
f402c17. The unit, its lanes and the IHP wrappers are those of release 1.2
there, and the release 1.3 patch leaves them alone. ``make prove-top-store``
took 1 min 41 s on one core and ends with one line::

    prove-top-store: PASS (design proved, control failed as it must)

The proof runs in SymbiYosys with ``abc pdr`` and ``aigsmt z3``, so it holds
for any number of cycles. It compares two copies of ``puffin_pred`` that get
the same inputs and start in the same state. In the second copy each macro
may read during any write, in any cycle. That covers the mutant of the
sign-off (``A_REN`` of ``u_sram0`` held high) as well as the same change on
``u_sram1`` or on both. In every cycle the proof asserts that the unit's
outputs, the four inputs of the top store (``en``, ``we``, ``addr`` and
``wdata``) and all 2,036 register and latch bits of the unit are equal.
Only ``capture`` and the two macro read words are left out, and they are
equal at the start. ``scan_en`` and ``rst_n`` are free, so scan mode and a
reset in any cycle are included.

- The macros are replaced by a model (``scripts/top_store_models.v``) that
  reads and writes through as the kit's core behavioural model does. The
  word stored at the address is an input shared by both copies. The store
  inputs are proved equal in every cycle, so both arrays hold the same words
  and the shared input stands for any content.
- The clock gates are a latch and an AND gate, as the Liberty type of
  ``sg13g2_slgcp_1`` (``latch_posedge_precontrol``) describes, and the clock
  toggles at every step.
- The second copy reads the registers of the first instead of its own, and
  its own registers are only compared. While they are equal this changes
  nothing, and it lets the two copies share their logic. Two whole copies,
  lanes included, had no answer from either solver when we stopped them
  after 3 to 5 minutes.

The control runs first, on a copy of ``rtl/puffin_pred.v`` made in
``build/proofs/top_store/control`` without ``~write_valid`` in
``job_ready``, so a job can be taken while a write waits. The proof finds a
counterexample in three cycles. In the first the job and the write share a
cycle and ``u_sram1`` shows the written word, ``capture`` takes it in the
next, and slot word 0 differs after the copy. The target fails unless the
design is proved and the control fails.

::

    SBY  8:26:17 [top_store_read] summary: engine_0 (abc pdr) returned FAIL
    SBY  8:26:17 [top_store_read] DONE (FAIL, rc=2)
    SBY  8:27:26 [top_store_read] engine_0: Property proved.  Time =    57.51 sec
    SBY  8:27:26 [top_store_read] summary: engine_0 (abc pdr) returned PASS
    SBY  8:27:26 [top_store_read] DONE (PASS, rc=0)

========================================== ============================== ===========
Run                                        Result                         Time
========================================== ============================== ===========
Equivalence checker, scan free, scan low   no answer (exit 2), twice      17 min each
Control, job taken while a write waits     FAIL, counterexample at step 5 30 s
Design, macros reading at will             PASS                           66 s
Design, the sign-off mutant alone (once)   PASS                           54 s
Design, ``smtbmc z3`` with depth 7 (once)  PASS                           2 min 21 s
========================================== ============================== ===========

We tried the equivalence checker first, with the array as a black box and a
synthesized copy of the mutant on both macros. Both runs ended without an
answer, as no relation between the registers was found in the budget, so the
proof runs on the open tools. The two runs marked once were made by hand and
are not part of the target. The control and design times are those of the
run quoted above. An earlier run of the target took 87 s for the design, with
other runs on the machine.

The proof leaves out:

- The macro and clock gate models, which are written from the kit's
  behavioural model and Liberty type and are not proved against them.
  The BIST ports and ``A_DLY`` are not modelled, since the wrapper ties them
  off.
- Reads past the end of ``col_reg``, which simulation gives as x. Both copies
  take 0 there.
- The netlists. The proof is on the RTL only.

The sign-off will go on drawing the mutant and listing it as a survivor.

Not covered
-----------

- No timing beyond the early run, and nothing of layout, power or DRC.
- The shift-mode reset crossings and ``u_rst_core.u_sync.stage2`` are taken
  on their reasons and are not verified.
- rtl rests 2,437 of 25,509 compare points on random cycles, the FIFO SRAM
  address pins among them.
- gatesim runs at zero delay, and its final half repeats the synthesized
  netlist.
