Four-state, scan and IHP checks
===============================

Three short checks cover what sign-off does not look at: the block out of
reset in a four-state simulation, a shift through every scan chain of the
layout netlist, and the top-level testbench on the IHP reference netlist
against the sky130 one. They live in ``scripts/checks.mk``, which the main
Makefile includes, and the command lines of the simulator and the router are
in ``tools/checks_tools.mk``. Results go to ``build/checks/``, and each check
uses 4 threads (``CHECK_THREADS``). Section "Release 3.0" lists every other
check of the project's own that CI and sign-off run, with its bad inputs.

================= ============================== ============================================ =====================================================
Target            Testbench                      Design                                       Passes when
================= ============================== ============================================ =====================================================
``xcheck``        ``tb/puffin_vld_xcheck_tb.sv`` RTL and ``build/puffin_vld/1_synth.v``       both runs end with ``XCHECK PASS``
``xcheck-routed`` ``tb/puffin_vld_xcheck_tb.sv`` RTL and ``build/puffin_vld/7_final.v``       both runs end with ``XCHECK PASS``
``scan-sim``      ``tb/puffin_vld_scan_tb.sv``   ``build/puffin_vld/7_final.v``, else         every chain traces from ``scan_in[i]`` to
                                                 ``build/puffin_vld/3_place.v``               ``scan_out[i]`` and shifts 256 bits without error
``compare-ihp``   ``tb/puffin_vld_tb.sv``        ``build/puffin_vld/1_synth.v`` and           every bench run passes on both netlists and prints
                                                 ``build/puffin_vld_ihp/1_synth.v``           the same lines
================= ============================== ============================================ =====================================================

Every simulation is four-state. Netlists start from X and use the kits'
functional cell models without specify blocks, so they run at zero delay. The
sky130 SRAM models print every access, so the checks use run-time copies with
``VERBOSE`` at 0 in ``build/checks/models/``. A check fails when the simulator
can't be started, when a listed file is missing, and when a line that it reads
is absent from the log.

Grades
------

The benches run ``clk`` at the period of a design file, ``CHECK_DESIGN``,
which is ``design.json`` (13.33 ns, 75 MHz) unless a target sets it.
``pclk`` runs at 20 ns at every grade. The targets ending in ``-83`` run the
same checks with ``designs/puffin_vld_83.json`` (12.0 ns, 83 MHz), and those
ending in ``-90`` with ``designs/puffin_vld_90.json`` (11.11 ns, 90 MHz), the
grade the layout is built for. A design file other than ``design.json``
writes to a folder named after it, so the results of every grade are kept:

================= ================================ ============================================= =============================================
Target            13.33 ns                         12.0 ns (``-83``)                             11.11 ns (``-90``)
================= ================================ ============================================= =============================================
``xcheck``        ``build/checks/xcheck/``         ``build/checks/puffin_vld_83/xcheck/``        ``build/checks/puffin_vld_90/xcheck/``
``xcheck-routed`` ``build/checks/routed/xcheck/``  ``build/checks/puffin_vld_83/routed/xcheck/`` ``build/checks/puffin_vld_90/routed/xcheck/``
``compare-ihp``   ``build/checks/ihp/``            ``build/checks/puffin_vld_83/ihp/``           ``build/checks/puffin_vld_90/ihp/``
================= ================================ ============================================= =============================================

At 13.33 ns and at 11.11 ns the ``pclk`` edges drift through every ``clk``
phase in a long run, because three and nine ``clk`` periods are 10 ps
shorter than two and five ``pclk`` periods. At 12.0 ns five ``clk`` periods
equal three ``pclk`` periods, so a run meets only three phases. No grade's
runs say anything about timing, which sign-off covers.

Four-state check
----------------

The testbench drives every input to a known value from time 0. It asserts
``rst_n`` and ``presetn`` together at 1 ns, holds them for the minimum of
80 ns (6 ``clk`` and 4 ``pclk`` edges) and releases them between clock edges.
``clk`` runs at the grade's period and ``pclk`` at 20 ns. The 80 ns reset
is still the minimum at 12.0 ns and 11.11 ns, where ``pclk`` sets it, and
the release at 81 ns falls between edges of both clocks at every grade. At
11.11 ns it comes 2.1 ns ahead of a ``pclk`` edge and 2.3 ns ahead of a
``clk`` edge.

The testbench takes the ``clk`` period as ``+period_ns`` (13.33 ns when it
is not given) and prints it. ``scripts/check_xprop.py`` passes the period
of the design file to every run, and fails a run whose printed period
differs, and fails before any run when the design file gives no single
``clk`` period.

After the release, the APB master reads ``ID``, writes ``SIZE`` and ``CODING``
with the case's first parameter set, commits it, polls ``COMMIT`` until idle,
reads ``SIZE`` back and reads an unmapped address. The command driver then
sends a FLAG of each plane, the start of ``tests/cases/workload`` (its PICTURE
and header reads up to and including the first BLOCK), STATUS of each counter,
a read-and-clear of counter 0 and a STATUS of counter 0 behind it, ALIGN, an
unknown opcode and again a FLAG of each plane, 23 commands in all. No plane
is decoded, so every FLAG must return ``0x80000000``, and the STATUS behind
the read-and-clear must return 0. The stream comes from the case's
``stream.hex``, and ``res_ready`` and ``coef_ready`` stay high.
``+case=DIR`` takes another case.

The FLAGs came with release 1.3 and the read-and-clear with release 2.1. Up
to release 1.2 the sequence had 15 commands, and from release 1.3 to 2.0 it
had 21. ``make xcheck`` runs the testbench on the RTL and on the synthesized
netlist (logs in ``build/checks/xcheck/``). With the 21 commands of the
release 2.0 roll-in (0bfa205) both runs ended with ``XCHECK PASS``, 21 of 21
results and 8 of 8 rows in 500 ``clk`` cycles. The testbench of that time
failed on the RTL and netlist of release 1.2 (failure trials below).

From the release on, every falling ``clk`` edge checks:

* ``bs_ready``, ``cmd_ready``, ``res_valid``, ``coef_valid``, ``coef_last``
  and ``scan_out`` are neither X nor Z,
* ``res_data`` is known while ``res_valid`` is high,
* ``coef_data`` and ``coef_tag`` are known while ``coef_valid`` is high.

Every falling ``pclk`` edge checks ``pready`` and ``pslverr``, and ``prdata``
where a read completes. The run lasts at least 500 ``clk`` cycles and until
all 21 results and the block's 8 rows have been taken. It fails if they have
not arrived after 20,000 cycles. We need that condition because an unknown
inside the block can stall a handshake while the port still shows 0, since
RTL simulation takes the ``else`` branch of an ``if`` on X.

The check does not cover:

* unknowns that reach no port in this sequence, which has one block, one
  parameter set, no bitplane and no stalls,
* FLAG of a decoded plane, whose flag comes from the SRAM,
* a reset during traffic, or one reset without the other,
* the IHP netlist and the placed netlist (the routed one has a run of its
  own, below).

Routed netlist
--------------

``make xcheck-routed`` runs the four-state check on the routed netlist
(``build/puffin_vld/7_final.v``, the release layout ``FINAL``) in place of
the synthesized one, with the RTL run beside it, and writes to
``build/checks/routed/``. In the functional
mode ``scan_out[i]`` follows the last flop of chain i, so the port is known
after reset only when that flop has a reset. The scan stitch stage therefore
moves the flop with a reset that lies nearest the end of each chain to its
end, and fails when a chain has none. On the routed netlist of the release
2.0 flow (0bfa205) both runs ended with ``XCHECK PASS``, 21 of 21 results
and 8 of 8 rows in 500 ``clk`` cycles.

The bad input is the layout netlist of release 1.3, whose chains end on
flops without reset. ``make release-1.3``, a target of releases 2.0 and 2.1
(it is still in commit 0027dd0), built it from commit 9817414, and the trial
ran it with::

    make xcheck CHECKS=build/checks/xbad \
        CHECK_XNETLIST=build/release_1_3/source/build/puffin_vld/8_final.v

Every result and row arrived, but the netlist run failed with 500 errors,
and the 20 that it printed all name ``scan_out``. The first was::

    XCHECK ERROR 93.310 ns: control unknown: bs_ready 0 cmd_ready 0 res_valid 0 coef_valid 0 coef_last 0 scan_out xx0xxxx0

For this reason release 1.3 was checked on its patched RTL and the synthesis
of it (``make flag-checks`` at commit 9817414), and not on its layout
netlist.

Scan shift
----------

``scripts/check_scan.py`` reads the layout netlist and traces each chain from
``scan_in[i]``. From a net it follows buffers and inverters to the next
``SCD`` pin, then goes on from that flop's ``Q``, until it reaches
``scan_out[i]``. It fails where a net leads to no scan input or to more than
one, where a chain ends at another chain's output, where a flop is met twice,
and where a cell with an ``SCD`` pin lies on no chain. It also follows each
flop's clock back through buffers and clock gates, and the flops of chain 0
must be clocked from ``pclk`` and those of chains 1 to 7 from ``clk``. The chain
lengths, and whether a chain inverts, go to the testbench as plusargs, and
the chain order is written to ``build/checks/scan/chains.txt``. Where the
flow has left ``3_place.def`` without ``3_place.v``, the router writes the
netlist from the DEF first.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and both resets high,
ties the other inputs low and runs ``clk`` and ``pclk`` in phase at the shift
period of 40 ns. Each chain gets its own 32-bit LFSR sequence for the length
of the longest chain plus 256 shifts. ``scan_in`` changes and ``scan_out`` is
read at the falling edge. After shift n, chain i of length L must show bit
n - L of its sequence, for 256 bits a chain. A chain one flop longer or
shorter reads about half of those bits wrong.

The check does not cover capture (``scan_en`` low in test mode), the SRAMs,
fault coverage, or the hold timing of the shift path. The reset bypass and
the clock-gate test enables are covered only as far as the shift needs them.

IHP against sky130
------------------

``scripts/compare_ihp.py`` runs the top-level testbench once for each entry of
``bench.plusargs`` in the design file (12 runs at each grade) on both
synthesized netlists, four simulations at a time. Every run gets
``+period_ns`` with the file's ``clk`` period, also at 13.33 ns, so the
testbench's default never sets it. The period goes into each run's status
file beside the log, and a log of another period fails the run. A run passes when both logs exit 0, end with
``BENCH PASS`` and hold a ``SUMMARY`` line, and when the lines that the
testbench prints are the same in both, in the same order. Those are the lines
that begin with ``CASE``, ``NOTE``, ``ERROR``, ``FIGURE``, ``CYCLES``, ``SUMMARY``,
``BENCH``, ``APB register``, ``commit handshake``, ``reset`` and ``resets``.
Lines of the simulator and the models are not compared. The table goes to
``compare.txt`` in the result folder. ``COMPARE_RUNS=workload,headers`` runs a
subset, and ``--compare-only`` compares the logs already in the folder.

The testbench's cycle counts are ``FIGURE block_gap_cycles``,
``FIGURE cycles_per_mb`` (workload run), the ``COMMIT`` handshake length, the
times on ``ERROR`` lines and ``CYCLES``, the ``clk`` cycle of the last
transfer of the run. The last one catches a shift in timing that moves none
of the figures.

The check does not cover the IHP layout (the reference is synthesized only),
timing, or any behaviour that the testbench itself does not compare.

Failure trials
--------------

Each check was run on a bad input, most of them scratch copies under
``build/checks/trial/``.

================= ============================================================== ==========================================
Target            Bad input                                                      Result
================= ============================================================== ==========================================
``xcheck``        RTL copy, ``res_valid`` left out of the reset branch of        fails, ``res_valid`` X from the first
                  ``puffin_ctl``                                                 check at 93.31 ns
``xcheck``        netlist copy, ``u_ctl.res_valid`` as ``dfxtp`` without reset   fails, ``res_valid`` X
``xcheck``        the testbench of release 1.3 on the RTL and netlist of         fails in both, every FLAG returns
                  release 1.2 (``build/flag_tb_xtrial/``)                        ``0000000X``
``xcheck``        RTL copy of release 2.1 whose read-and-clear writes 1          fails at the STATUS behind the
                                                                                 read-and-clear
``xcheck-routed`` the layout netlist of release 1.3 (``build/checks/xbad/``)     fails, ``scan_out`` X from the first
                                                                                 check at 93.310 ns, 500 errors
``scan-sim``      ``SCD`` of ``u_vlc.spare_pos[2]`` moved one flop back          fails in the trace, chain 3 after 499
                                                                                 flops reaches two scan inputs
``scan-sim``      ``SCE`` of ``u_vlc.spare_value[4]`` tied low                   fails, chain 3 reads 256 of 256 bits wrong
``compare-ihp``   IHP workload log with ``block_gap_cycles`` 11 changed to 12    fails, line 3 differs
``compare-ihp``   ``SUMMARY`` line removed, or a log removed                     fails
================= ============================================================== ==========================================

With release 3.0 the checks take their grade from a design file, so the
trials below ran on the scripts in that form, under
``build/checks/trial/grade/`` unless the table names a folder. The release
1.3 netlist ran at 12.0 ns with::

    make xcheck-83 CHECKS=build/checks/xbad \
        CHECK_XNETLIST=build/release_1_3/source/build/puffin_vld/8_final.v

===================== ========================================================= ==========================================
Target                Bad input                                                 Result
===================== ========================================================= ==========================================
``xcheck-routed-83``  the layout netlist of release 1.3 at 12.0 ns              fails, ``scan_out`` X from the first
                      (``build/checks/xbad/puffin_vld_83/``)                    check at 84.000 ns, then every 12 ns,
                                                                                500 errors
``xcheck-routed``     the same at 13.33 ns                                      fails as before, first at 93.310 ns
``xcheck-83``         a testbench copy that ignores ``+period_ns``              fails both runs, "the bench ran clk at
                      (``build/checks/trial/grade2/``)                          [13.33] ns, not 12.0 ns"
``xcheck``,           a copy of ``designs/puffin_vld_83.json`` with the         fails before any run, 0 ``clk`` periods
``compare-ihp``       ``clk`` entry named ``core_clk``
``xcheck``            a design file that does not exist                         make stops, no rule for the file
``compare-ihp-83``    the 13.33 ns logs compared at 12.0 ns                     fails every run, "ran at clk 13.33 ns"
                      (``--compare-only``)
``compare-ihp-83``    IHP workload log of 12.0 ns with ``block_gap_cycles`` 1   fails, line 2 differs
                      changed to 2 (``--compare-only``)
===================== ========================================================= ==========================================

The targets of the 90 MHz grade ran on these bad inputs at 1080292, under
``build/checks/trial/grade90/``. ``xcheck-routed-90`` names its own
netlist, so a damaged layout netlist goes to ``xcheck-90`` as
``CHECK_XNETLIST``, as the release 1.3 netlist did above.

===================== ========================================================= ==========================================
Target                Bad input                                                 Result
===================== ========================================================= ==========================================
``xcheck-90``         a testbench copy that ignores ``+period_ns``              fails both runs, "the bench ran clk at
                                                                                [13.33] ns, not 11.11 ns"
``xcheck-90``         ``6_final.v`` with ``u_ctl.res_valid`` as ``sdfxtp_1``,   fails, ``res_valid`` X from the first
                      without reset (``CHECK_XNETLIST``)                        check at 88.880 ns, then every 11.11 ns,
                                                                                20,001 errors
``compare-ihp-90``    the 12.0 ns logs compared at 11.11 ns                     fails every run, "ran at clk 12.0 ns"
                      (``--compare-only``)
===================== ========================================================= ==========================================

Mutant checks
-------------

Sign-off draws its mutants afresh for each run and counts the survivors
against its bars, so a survivor that a better test has since caught is not
seen again until the draw takes it. ``make mutant-checks`` keeps each such
survivor as a standing check. ``scripts/mutants.json`` gives each one as a
single changed line of one RTL file, the bench runs that must catch it and a
pattern of the error line that names the check. ``scripts/mutant_checks.py``
copies the RTL under ``build/mutants`` once for each mutant and once
unchanged, runs the named runs at the periods of ``design.json``,
``designs/puffin_vld_83.json`` and ``designs/puffin_vld_90.json`` in the
simulator, and passes only when every
mutant fails every named run with a line of its named check and the
unchanged copy passes the same runs. The table is in ``build/mutants/
mutants.txt``. It fails before any run when a line to change is not found
exactly once. Where the file holds the line more than once, the entry gives
``above``, the lines that stand right over it, and the line must be found
exactly once under them.

A mutant that only widens a clock gate enable changes no output, so no
bench check can catch it. Its entry names ``"check": "gate duty"``, and its
runs then take the duty probe and are held to the duty record (section "Gate
duty"). Such a run is caught when the bench passes and every line that fails
the gate duty check matches the entry's pattern. A bench failure, or a rise
at another gate, counts as a failure at another check. The unchanged copy
must pass the gate duty check on the same runs. An entry without ``check``
names the bench.

=========================== =================== ==========================================================
Mutant                      Runs                Named check
=========================== =================== ==========================================================
``scan_left_words``         shortblk            cycle table (a row of the timing case in another cycle)
``pred_need_b``             shortblk            cycle table
``vlc_blk_first``           shortblk            Counted (counter 0 reads 0 after unstalled blocks)
``pred_slot_writer_0`` to 3 edges               row values (one mutant for each slot word)
``vlc_ring_count_7``        workload            gate duty, ``u_vlc.g_ring[7].u_gate`` above its record
``vlc_ring_pointer_7``      workload            gate duty, ``u_vlc.g_ring[7].u_gate`` above its record
``pred_column_ready_2``     workload            gate duty, ``u_pred.g_column[2].u_gate`` enable unknown
``pred_column_intra_2``     inter               gate duty, ``u_pred.g_column[2].u_gate`` above its record
``pred_column_kind_4``      workload            gate duty, ``u_pred.g_column[4].u_gate`` above its record
``pred_issue_active``       none                proof, EQUIVALENT to the unchanged RTL
``fifo_read_select_1``      none                port proof, EQUIVALENT to the unchanged RTL
=========================== =================== ==========================================================

The five gate duty entries are not survivors of a draw. Each holds one term
of a release 4.0 gate enable at 1 for one instance, since a draw that takes
such a mutant leaves it alive (*Verification plan*, section "Mutants").

A mutant that is equivalent, or that changes no output in the functional
mode, is closed by a proof. Its entry names ``"check": "proof"`` and has
neither runs nor a pattern. ``scripts/mutant_checks.py`` leaves such entries
out, and ``make mutant-checks`` then calls ``make mutant-proofs``.
``scripts/mutant_proofs.py`` copies the RTL under ``build/mutant_proofs``
once unchanged and once for each proof entry, and each copy is proved by
the steps of the release equivalence (section "Equivalence of releases"):

1. the copy against a netlist synthesized from it for the proof,
2. for a mutant, the unchanged netlist against the mutant's netlist.

Every step starts from reset with ``scan_en`` and ``test_mode`` held low,
compares the outputs and every SRAM pin, and runs on 4 threads with a
budget of 3,600 s. An entry passes only when its two steps and the step of
the unchanged copy end EQUIVALENT. NOT-EQUIVALENT, no answer, a run out of
budget and a step that leaves no report each fail it. An entry whose step fails
does not stop the others. The table is in ``build/mutant_proofs/
proofs.txt``.

======================================================= ========== ======
Step                                                    Result     Time
======================================================= ========== ======
unchanged RTL against its netlist                       EQUIVALENT 17.1 s
``pred_issue_active`` RTL against its netlist           EQUIVALENT 16.7 s
unchanged netlist against ``pred_issue_active`` netlist EQUIVALENT 2.3 s
======================================================= ========== ======

The netlist step compares 22,481 points (215 outputs, 450 SRAM pins and the
registers' inputs). ``make mutant-proofs`` took 54 s with both syntheses,
and ``make mutant-checks`` took 69 s in all on 4 threads.

The proof holds the functional mode only. It says nothing of shift or test
mode, and it compares each SRAM pin in every cycle, whether or not the
macro's clock pulses. A mutant that changes an SRAM pin only in cycles in
which the macro's clock is gated off is therefore refused by it. Mutant 27
of the release 4.0 draw is such a case. As a proof entry it ended
NOT-EQUIVALENT in 4.6 s at ``u_scan.u_mem_fifo.u_sram1.csb1`` in the first
cycle after reset, where the read gate is closed and ``csb1`` is low in the
mutant and high in the RTL.

An entry that names ``"check": "port proof"`` takes the same two steps, but
its netlist step compares the SRAM ports by their clocks. The step's
folder is ``ports`` in place of ``nets``. ``scripts/sram_ports.py`` copies
the unchanged netlist and the mutant's with every SRAM macro cut out. A
port is a clock pin of the macro with the pins that the macro's Liberty
times to it, and each port adds these ports to the top:

================================== ========= ===============================================
Port of the top                    Direction Value
================================== ========= ===============================================
``sram_<macro>__<clock>_enable``   output    the port's clock enable
``sram_<macro>__<clock>_<pin>``    output    an input of the port (chip select, write
                                             enable, address, data, mask) ANDed with the
                                             enable, bit by bit
``sram_<macro>__<clock>_<pin>``    input     an output of the port (read data), which both
                                             sides share
================================== ========= ===============================================

``<macro>`` is the instance path with every run of other characters than
letters and digits made ``_`` (``sram_u_scan_u_mem_fifo_u_sram1__clk1_csb1``).
The enable is traced back from the port's clock pin. A root clock (``clk``
or ``pclk``) gives 1 and a tie cell or a constant gives 0. A buffer is
passed through, and a clock gate of the rising edge adds the AND of its
enable ORed with its test enable. Any other cell on the way (an inverter, a
multiplexer, a flop) fails the script, and the step with it. The two copies
are then proved equal by the netlist step of the release equivalence, which
compares the outputs of the design and the new outputs in every cycle. The
port's enable is thereby compared in every cycle, and its inputs only in
cycles where it is high.

The compare rests on the macro sampling its inputs only at a rising edge of
a port's clock, and on the gate cell's latch passing the enable of the cycle
ahead of that edge. Both sides then write the same words and read the same
addresses in the same cycles, so the read data that both share as free
inputs stand for any data that the macros can give. Like the proof entries,
a port proof entry holds the functional mode only, from reset with
``scan_en`` and ``test_mode`` low, and glitches on clocks are not looked
for. The RTL steps still compare every SRAM pin in every cycle, which is
right there, since each compares a copy with its own netlist.

Mutant 27 (``rd_en`` stuck at 1 in ``~rd_en``, the read chip select of
``u_scan.u_mem_fifo.u_sram1``) is the port proof entry
``fifo_read_select_1``. The read gate opens in exactly the cycles where
``rd_en`` is high, and ``csb1`` is then low in both copies, so the port step
ends EQUIVALENT. The port step compares the same 22,481 points as the
netlist step, 450 of its 665 outputs standing for the 18 SRAM ports (18
enables and 432 masked input bits).

================================================================= ========== ======
Step                                                              Result     Time
================================================================= ========== ======
unchanged RTL against its netlist                                 EQUIVALENT 22.6 s
``pred_issue_active`` RTL against its netlist                     EQUIVALENT 20.0 s
unchanged netlist against ``pred_issue_active`` netlist           EQUIVALENT 2.9 s
``fifo_read_select_1`` RTL against its netlist                    EQUIVALENT 21.3 s
unchanged netlist against ``fifo_read_select_1`` netlist, by port EQUIVALENT 2.2 s
================================================================= ========== ======

``make mutant-proofs`` took 107 s with all three syntheses, and ``make
mutant-checks`` took 130 s in all on 4 threads. A new survivor that changes
an SRAM pin only while the macro's clock is gated off takes an entry like
any proof entry, with ``"check": "port proof"``, and nothing else changes.

The bad inputs of the bench and gate duty entries are copies of the table
under ``build/mutants_bad``:

=================================================== ==========================================================
Bad input                                           Result
=================================================== ==========================================================
``pred_slot_writer_0`` named for the headers run    fails, "survives: the run passes" at both periods
``pred_need_b`` with a line that the RTL does not   fails before any run, "holds the line to change 0 times,
hold (one space less)                               not once"
``vlc_blk_first`` named for the watchdog            fails, "fails, but not at the named check" with the
                                                    Counted line, at both periods
``pred_column_intra_2`` named for the workload run  fails, "survives: the run passes" at both periods
(all blocks intra)
``vlc_ring_pointer_7`` with a line that the RTL     fails before any run, "holds the line to change 0 times,
does not hold (one space more)                      not once"
``vlc_ring_pointer_7`` with the pattern of          fails, "fails, but not at the named check" with the rise
``g_ring[5]``                                       of ``g_ring[7]``, at both periods
``ring_write == entry`` held at 0 for entry 7,      fails, "fails, but not at the named check: the bench
named for the gate duty check                       ended with BENCH FAIL", at both periods
an entry whose check is ``duty``                    fails before any run, "names the check duty"
the table with ``GATE_RECORD`` on a missing file    fails before any run, "cannot read the record"
=================================================== ==========================================================

The proof entries have a bad input of their own. ``make mutant-proofs-bad``
takes ``pred_slot_writer_0``, which the bench catches, as a proof entry in a
table of its own under ``build/mutant_proofs_bad``, runs ``make
mutant-proofs`` on it, and passes only when that fails and the table shows
the mutant's netlist step NOT-EQUIVALENT with every RTL step EQUIVALENT. CI
and ``make signoff`` run it. It took 118 s.

=================================================== ==========================================================
Bad input                                           Result
=================================================== ==========================================================
``make mutant-proofs-bad``                          ``make mutant-proofs`` fails, NOT-EQUIVALENT at
                                                    ``u_pred.u_mem_top.u_sram0.din0[11]`` in frame 2,393
                                                    (63.7 s), both RTL steps EQUIVALENT, so the target passes
the target with ``pred_issue_active`` as             ``make mutant-proofs`` passes, so the target fails, "BAD
``MUTANT_BAD_ENTRY``                                INPUT NOT REFUSED"
the target with ``EQUIV_WALL_S=3``                  both RTL steps end without an answer and the netlist step
                                                    leaves no report, so the target fails
``make mutant-proofs`` with ``EQUIV_WALL_S=3``      fails, both RTL steps without an answer (3.0 s)
``fifo_read_select_1`` without ``above``            fails before any proof, "holds the line to change 3 times,
                                                    not once"
a proof entry that also names ``runs``              fails before any proof, "has keys"
=================================================== ==========================================================

The port compare has two bad inputs, the entries of
``scripts/mutants_port_bad.json``. ``make mutant-proofs-port-bad-read`` and
``make mutant-proofs-port-bad-clock`` each take one of them as the only
port proof entry of a table under ``build/mutant_proofs_bad/<target>``, run
``make mutant-proofs`` on it, and pass only when that fails with the port
step NOT-EQUIVALENT and every RTL step EQUIVALENT. No answer fails them, as
EQUIVALENT does.

``fifo_read_deselect_1``
    The read chip select of ``u_scan.u_mem_fifo.u_sram1`` held inactive
    (``~1'b0``). Every read of that macro is lost, and the copy differs
    from the RTL only in cycles where the read clock is open, so it is the
    mirror of mutant 27.
``fifo_read_clock_wide``
    The enable of ``u_scan.u_mem_fifo.u_read_gate`` widened to ``rd_en |
    wr_en``. The read clock then opens in write cycles too, where ``csb1``
    stays high, so no output changes and only read power rises.

=================================================== ==========================================================
Bad input                                           Result
=================================================== ==========================================================
``make mutant-proofs-port-bad-read``                NOT-EQUIVALENT at
                                                    ``sram_u_scan_u_mem_fifo_u_sram1__clk1_csb1`` in frame 26
                                                    (8.6 s), RTL steps EQUIVALENT, so the target passes (81 s)
``make mutant-proofs-port-bad-clock``               NOT-EQUIVALENT at
                                                    ``sram_u_scan_u_mem_fifo_u_sram0__clk1_csb1`` in frame 24
                                                    (8.7 s), RTL steps EQUIVALENT, so the target passes (78 s)
the read target with the table and entry of         ``make mutant-proofs`` passes, so the target fails, "BAD
``fifo_read_select_1``                              INPUT NOT REFUSED"
the port step of ``fifo_read_select_1``, and of     INCONCLUSIVE, so the table fails, and the target with it
the read target, with ``EQUIV_WALL_S=1``
the read gate's enable held at 1                    the RTL step of that copy had no answer after 1,740 s and
(``fifo_read_clock_on``)                            was stopped; its port step alone, by hand, NOT-EQUIVALENT
                                                    at ``sram_u_scan_u_mem_fifo_u_sram0__clk1_csb1`` (6.0 s)
the unchanged port netlist with only the enable     NOT-EQUIVALENT at
output of ``u_sram1``'s read port widened by the    ``sram_u_scan_u_mem_fifo_u_sram1__clk1_enable`` in frame
write gate's enable, by hand                        24 (6.9 s)
``scripts/sram_ports.py`` with ``clk1`` of          fails, "driven by ... which is neither a buffer nor a
``u_sram0`` on a logic net, or on ``rst_n``         clock gate", or "driven by neither a root clock, ..."
the same with ``csb1`` of ``u_sram0`` open          fails, "leaves its input csb1 open"
the same without the SRAM Liberty, or with          fails, "which no library holds", or at the clock net
``pclk`` as the only root clock                     ``clk``
=================================================== ==========================================================

The clock bad input is refused at a masked chip select, not at the enable.
In an added open cycle the RTL's masked inputs are 0 and the copy's
``csb1`` is 1. Only an added open cycle with the port selected at address 0
leaves every masked input alike, and then the enable alone tells the two
apart, as the hand-edited netlist above shows. The read gate held at 1 was
the first clock bad input. Synthesis then drops the gate and ties the
FIFO's ``clk1`` to ``clk``, and the RTL step could not decide that copy, so
the target takes the widened enable.

Gate duty
---------

The flops behind every clock gate of the RTL keep their own enables, so a
gate enable that is wider than it needs to be costs power and changes no
output. ``scripts/gate_duty.sv`` is bound into every ``puffin_clock_gate``
and every SRAM wrapper, and counts, from the release of reset, the edges of
the root clock (``clk`` or ``pclk``) and the edges at which the enable is
high. The duty is their ratio. ``scripts/gate_duty.py`` runs the bench with
the probe, fails on an enable that is unknown, on ``test_enable`` not at 0,
on a gated clock that pulses other than when enabled, and on a bench that
does not pass, and then holds every duty to the committed record
``scripts/gate_duty_record.txt``.

The record has one section for each of these runs, each at 11.11, 12.0 and
13.33 ns:

============ ==========================================================================
Run          Recorded because
============ ==========================================================================
workload     it is the run on which power is taken
inter        its P picture mixes inter and intra blocks, so the intra term of the
             column gates (``u_pred.g_column[n]``) moves their duty, which it cannot
             in the workload
============ ==========================================================================

Each line gives the instance, module, enable, root clock, enabled edges,
root clock edges and duty of one gate or SRAM port. A run passes the record
when:

* no duty is more than 0.0005 above its recorded figure,
* every gate of the record's section is in the run, and every gate of the
  run is in the section, on the same root clock.

A run whose plusargs have no section, a record line that does not parse and
a duty that does not follow from its counts each fail the check. A duty more
than 0.0005 below its record is printed as a note and passes, and the record
should then be written again.

The runs are deterministic, so the recorded RTL gives every count again
to the cycle. The tolerance of 0.0005 is 3.8 of the 7,531 ``clk`` cycles of
the workload at 12.0 ns and 1.9 of the 3,849 of the inter run. It lets a
change elsewhere that moves a run by a cycle or two pass without a new
record. The smallest rise of a widened enable we have seen is 0.0029 (22
cycles, ``vlc_ring_count_7``), six times the tolerance. On ring entry 7 at
12.0 ns a rise of 4 cycles fails (trials below).

======================= ======================================================================
Target                  Does
======================= ======================================================================
``gate-duty``           one run, ``GATE_RUN`` (``+test=workload +period_ns=13.33`` unless
                        given), into ``build/gates/``, held to the record
``gate-duty-all``       every recorded run, each into ``build/gates/TEST-PERIOD/`` (for
                        example ``build/gates/workload-12.0/``)
``gate-duty-record``    writes every recorded run into a new record, copies it over
                        ``scripts/gate_duty_record.txt`` and runs ``gate-duty-all``
``gate-duty-bad``       the bad input below, at every grade
======================= ======================================================================

A change of the RTL that moves a gate enable on purpose must run ``make
gate-duty-record`` and commit the record with the change. The one call
writes all six sections from the RTL and then runs ``gate-duty-all`` on the
new record. It took 24 s.

Only the length of a run depends on the period. On the RTL of 1080292, 99
of the 100 enables have the same enable count at all three periods. The
window gate (``u_win.u_window_gate``), which is open in all but 4 cycles,
follows the run, which takes 7,536, 7,531 and 7,524 ``clk`` cycles in the
workload at 11.11, 12.0 and 13.33 ns. The duties of the ``clk`` gates differ
by 0.0005 at most between the periods. The ``pclk`` gate of the APB unit
(``u_apb.u_cg``) opens 14 times in the inter run, in 2,141, 2,309 and 2,561
``pclk`` cycles, so its duty is 0.0065 at 11.11 ns against 0.0055 at
13.33 ns, more than the tolerance apart. For this reason each period keeps a
section of its own. ``GATE_RECORD=``
(empty) leaves the record out, for a report on other RTL, and ``make
gate-candidates`` uses the same script in that way with another probe.

``make gate-duty-bad`` copies the RTL to ``build/gates/bad`` and applies
``scripts/trials/gate_duty_bad/ring_entry_wide.diff``, which drops the write
pointer term from the enable of ring entry 5, so that gate opens whenever the
head is full. The bench still passes. The target passes only when the
workload fails the check at every grade, at the duty of that gate alone::

    gate_duty: u_vlc.g_ring[5].u_gate enable: duty 0.9343 (7041 of 7536 clk cycles) against 0.0285 recorded (215 of 7536), above the record by more than 0.0005
    gate_duty: u_vlc.g_ring[5].u_gate enable: duty 0.9349 (7041 of 7531 clk cycles) against 0.0285 recorded (215 of 7531), above the record by more than 0.0005
    gate_duty: u_vlc.g_ring[5].u_gate enable: duty 0.9358 (7041 of 7524 clk cycles) against 0.0286 recorded (215 of 7524), above the record by more than 0.0005
    gate-duty-bad: PASS, make gate-duty fails on the widened copy at the duty of u_vlc.g_ring[5].u_gate alone at every grade (11.11 12.0 13.33 ns)

With ``GATE_TOLERANCE=1`` the check passes on the copy, and ``make
gate-duty-bad`` fails ("make gate-duty passes on the widened copy at 12.0
ns"). The record's own bad inputs were copies under ``build/gates/trial/``,
run at 12.0 ns, and the record of 1080292 at 11.11 ns:

=================================================== ==========================================================
Bad input                                           Result
=================================================== ==========================================================
the line of ``u_pred.g_column[3]`` removed          fails, "in the run, missing from the record"
a line for ``u_vlc.g_ring[32]`` added               fails, "in the record, missing from the run"
``GATE_RUN`` with ``+period_ns=12``                 fails, "the record holds no run"
the record of 1080292, which has no section at      fails, "the record holds no run '+test=workload
11.11 ns, on the workload at 11.11 ns               +period_ns=11.11'"
the duty of ``u_vlc.g_ring[7]`` edited              fails before the run, "the counts do not give the duty"
``GATE_RECORD`` on a missing file                   fails before the run, "cannot read the record"
``u_vlc.g_ring[7]`` recorded at 333 cycles, 4       fails, "above the record by more than 0.0005"; at 336
below the run                                       cycles it passes
=================================================== ==========================================================

The check does not cover:

* enable terms that neither recorded run moves, for example a term that
  matters only under output stalls, in a bitplane or in test mode,
* a duty that falls, which only prints a note, so a record left stale after
  a fall lets a later rise up to the old figure pass,
* the chip selects inside the SRAM wrappers, since the probe reads the
  wrapper's enable port,
* glitches of an enable between clock edges (the RTL runs at zero delay).

Spare flop leaves
-----------------

A fix that takes a spare flop moves its CLK pin in metal onto the nearest
free-running leaf of its clock (*Puffin-VLD clock tree, routing and
hand-off*, section "Clock tree"). The spare report checks that such a leaf
stands near every spare flop of the layout, and the spare flop trial takes
its leaf by the same rule.

The report reads a leaf as a net that a cell drives and that reaches the
CLK pin of at least one register and the input of no buffer or inverter.
Its driver chain is followed back through buffers, inverters and delay
cells, and through each clock gate from its CLK pin. The leaf is
free-running when the chain reaches the flop's clock port (``clk``, or
``pclk`` for the APB cluster) through an even number of inverters and
passes no clock gate. Leaves behind ``clk_spare_gate`` belong to the spare
tree and are not counted. The distance runs from the flop's CLK pin to the
nearest pin on the leaf, its driver's output included, Manhattan, with
every pin at the middle of its shapes. The dump carries these places for
every net that reaches a CLK pin, and the report refuses a dump without
them.

For each spare flop the report tables the free-running leaf, its driver,
the distance and the pin it is measured to, and it names a leaf behind a
gate of the functional tree where one lies nearer. The rule ``leaves``
fails when a spare flop has no free-running leaf of its clock, or when the
nearest lies farther than ``SPARE_LEAF_LIMIT`` (200 um). On the release 3.0
layout it fails:

=============================================== ==============================================
Item                                            Release 3.0 layout
=============================================== ==============================================
Spare flops                                     152 (149 on ``clk``, 3 on ``pclk``)
Free-running leaves                             291 of ``clk``, 1 of ``pclk``
Leaves behind functional clock gates            862 of ``clk``, 9 of ``pclk``
Nearest free-running leaf, median               144.8 um
Nearest free-running leaf, worst                1,199.4 um, ``spare_98_flop_0`` to
                                                ``clknet_leaf_112_clk``
Spare flops over 200 um                         67
Spare flops with a gated leaf nearer            91
Spare flops with no leaf at all within 200 um   53
=============================================== ==============================================

The registers on the free-running ``clk`` leaves are exactly the 2,893
flops that ``make gate-flops`` puts on ``clk`` without a gate. Even the
nearest leaf of either kind, as the rule of release 3.0 allowed, lies over
200 um from 53 spare flops, so the placement of the spare clusters misses
the limit as well as the gates do.

``make spare-leaf-trials`` dumps the layout again, applies the patches of
``scripts/trials/spare_bad/`` and runs the cases of its ``leaf_cases.txt``.
The patches hold release 3.0 net names. Each moves the input of one
free-running leaf's driver onto the gated clock of a functional gate, and
the cases judge them at a limit of 1,250 um, above the base's worst, so
that only the patch can fail a flop. A run takes about 40 s on the release
3.0 layout, and every case behaved as listed:

=================== ========================================== ======== ==== ===============================================
Case                Dump                                       Limit um Exit Fault
=================== ========================================== ======== ==== ===============================================
``base``            release 3.0                                200      1    ``leaves``, 67 flops, the first
                                                                             ``spare_0_flop_0`` at 962.0 um
``base_wide``       release 3.0                                1,250    0    none
``clk_leaf_gated``  ``clkbuf_leaf_112_clk`` fed from the gated 1,250    1    ``spare_98_flop_0`` 1,316.0 um from
                    clock of ``u_pred.u_capture_gate.u_cell``                ``clknet_leaf_111_clk``
``pclk_leaf_gated`` ``pclk_tree_leaf_free_0`` fed from the     1,250    1    ``spare_70_flop_0`` has no free-running
                    gated clock of ``u_apb.clockgate$_4``                    ``pclk`` leaf
=================== ========================================== ======== ==== ===============================================

The dump that the release 3.0 sign-off wrote, which has no pin places, was
refused with exit 2 ("no place of the clock tree pin").

The trial's edit (``trial/spare_flop.tcl``) traces every register clock net
in the same way and takes the free-running ``clk`` leaf nearest to the
taken flop's CLK pin. ``TRIAL_LEAF`` names a leaf in its place, and the
edit stops on a named net that is behind a clock gate, on the spare tree,
on ``pclk`` or no leaf. The flop check takes its verdict on the clock from
the trace of ``make gate-flops``, which must put the taken flop on ``clk``
with no gate, and it names the gate otherwise.
``make trial-bad-leaf-spare-flop`` points the edit at the nearest gated
leaf that it recorded, which it must refuse. The run record *Metal-only
trial taking a spare flop* holds the runs on the release 3.0 base.

Not checked:

* The rule counts distance alone, not the leaf's load, slew or slack
  after the move, which only the trial's sign-off judges for one flop.
* Pin places are the middles of the pin shapes, not the nearest point of
  the leaf's routed wire, which can lie nearer.
* The leaf trials hold net names of release 3.0 and do not apply to
  another layout, where their patches fail.

Equivalence of releases
-----------------------

Release 4.0 adds clock gates to the VLC output ring (one for each of the 32
entries) and to the prediction unit's column and row registers (one for each
of the six column kinds) and leaves the function unchanged. ``make
equiv-releases`` proves this against the RTL of release 3.0, commit 7eaa9fc,
which holds the RTL of its freeze fd681b2. The equivalence checker takes RTL
only as the golden, so the two versions are compared through netlists
synthesized for the proof alone, in three steps:

1. the 3.0 RTL, taken from git at every run, against its netlist,
2. the present RTL against its netlist,
3. the 3.0 netlist against the present netlist, with each clock gate taken as
   the enable of its flip-flops.

Both netlists keep every register, and the values that the RTL leaves open
(reads past an array end) are fixed by one rule, so both take the same ones.
Each step starts from reset with ``scan_en`` and ``test_mode`` held low and
compares the outputs and the pins of the nine SRAMs, the gated clock pins
among them. Registers are matched by the checker's own relation, so a
register is covered wherever an output or an SRAM pin can read it. The 3.0
base takes its own SRAM wrappers, which are the present ones, so the port
gates are inside the proof. Each step runs on 4 threads with a budget of
3,600 s, in ``build/equiv_releases``.

=================================== ================================= ================== ========== ======
Step                                Compare points                    Registers, golden  Result     Time
                                                                      and candidate
=================================== ================================= ================== ========== ======
3.0 RTL against its netlist         831 (207 outputs, 450 SRAM pins)  8,194 and 8,077    EQUIVALENT 19.8 s
present RTL against its netlist     945 (207 outputs, 450 SRAM pins)  8,232 and 8,115    EQUIVALENT 20.0 s
3.0 netlist against present netlist 22,367 (215 outputs, 450 SRAM     8,077 and 8,115    EQUIVALENT 21.6 s
                                    pins)
=================================== ================================= ================== ========== ======

The target took 82 s with both syntheses. The 38 registers that the present
netlist has over the base are the latches of the new gates. The netlist step
counts ``scan_out`` among the outputs, which the RTL steps leave out.

The proof does not cover:

* Registers that no output or SRAM pin reads.
* Shift and test mode, glitches on clocks and resets, and the crossings.
* The gates as cells. Their latch timing and the glitch-free clock are left
  to the timing checks.
* The layout netlist. Sign-off and ``make equiv`` prove that against the
  present RTL.

The first form of the target took release 1.0 as its base (*Power recovery
for release 1.1*) and held for releases 1.1 and 1.2. It can't hold against
the present RTL, because release 1.3 defined the FLAG of an undecoded plane,
and the target no longer carries the 1.0 wrappers or the settled clear at a
clock edge that the 1.0 base needed.

Bad input
~~~~~~~~~

``make equiv-releases-bad`` copies the present RTL to
``build/equiv_releases_bad`` and takes ``sym_first`` out of the enable of the
scan bank gate (``puffin_scan_bank``, ``u_gate``). ``sym_first`` clears the
bank's held flags at a block's first symbol. When that symbol is empty
nothing else opens the gate, so the bank keeps the flags of its last block.
The target runs the same chain against the 3.0 base and passes only when the
netlist step ends NOT-EQUIVALENT with a difference in the checker's report.
An undecided end, a refused input and EQUIVALENT all fail it. It stops
before any proof when the enable is not in the RTL exactly once.

============================================ ========================================================= ============
Input                                        Result                                                    Netlist step
============================================ ========================================================= ============
copy without ``sym_first`` in the bank gate  passes: both RTL steps EQUIVALENT, the netlist step        27 s
                                             NOT-EQUIVALENT at the scan FIFO SRAM pin
                                             ``u_scan.u_mem_fifo.u_sram0.din0[31]`` in frame 20, with
                                             192 points differing, the banks' ``held`` flags first
the same target on an unchanged copy         fails, the netlist step EQUIVALENT (exit 0)               21 s
(``BAD_MISSING`` set to the whole enable)
its netlist step with a 3 s budget, by hand  fails, INCONCLUSIVE (exit 2)                              3 s
an enable that the RTL does not hold (one    fails before any proof                                    none
space more)
============================================ ========================================================= ============

The whole bad target took 90 s. Two other gates were tried by hand and not
taken:

* Without the reset in the enable of the active-set gate
  (``u_ctl.u_act_gate``) the netlist step stays EQUIVALENT (24 s).
  ``act_set`` has an asynchronous clear, so that term only serves a
  two-state simulation whose reset is low from time 0. The pending-set and
  APB register gates take the reset the same way.
* Without ``pic_clear`` in the bitplane gate (``u_bpl.u_gate``) the checker
  refuses in 9 s at the clock pin of a bitplane SRAM, which the same gate
  clocks, before any register comes into it.

Release 2.1
-----------

The checks of release 2.1 read a patched copy of the RTL and benches
(``build/clear_eco``), its syntheses and the layout netlist of the ECO,
``build/puffin_vld/7_final.v``. ``make signoff`` ran them after the sign-off
and the IHP reference. These targets left main with release 3.0 and stay in
commit 0027dd0, which rebuilds release 2.1.

======================== ================================================= ================================================
Target                   Checked                                           Bad input seen failing
======================== ================================================= ================================================
``clear-checks``         four-state check on the patched RTL and its       as the targets above
                         synthesis, and the patched bench on the layout
                         netlist against the IHP synthesis of the patched
                         RTL, every run
``xcheck-routed``        the four-state check on ``7_final.v`` with the    as above
                         patched RTL and bench (given ``CLEAR_CHECKS``)
``bench-moved-clear``    the patched bench on the release 2.0 RTL failed   the release 2.1 RTL, and a list with one line
                         at exactly the 20 expectations of                 left out
                         ``eco/clear_moved.txt``
``clear-equiv``          the layout netlist equalled the patched RTL       the release 2.0 netlist, NOT-EQUIVALENT at
                                                                           ``prdata[0]``
``eco-base-moved``       the ECO stage stopped on a base DEF with one      itself a bad input
                         cell moved by a site
``spare-used-trials``    the spare report failed on bad used lists         itself a set of bad inputs
``port-record-trials``   the port record stopped on bad used lists and     itself a set of bad inputs (not part of
                         netlists                                          ``make signoff``)
======================== ================================================= ================================================

Release 3.0
-----------

From release 3.0 one layout is judged at every grade. In release 6.1 it is
``build/puffin_vld/7_final``, the metal-only ECO on the release 6.0 layout,
and the four checks above run as described, on ``7_final.v`` where they
read a layout netlist. The table holds every check of the project's own that
``make ci`` and ``make signoff`` run, as the Makefile and ``scripts/*.mk``
give them today. The runs named in the last column hold the failing output.

======================= ============ ============================================ ==============================================
Target                  Run by       Checks                                       Bad input seen failing
======================= ============ ============================================ ==============================================
``test-model``          CI           model tests, cases current, ID against the   ID bit 1 of the sky130 revision wrapper on
                                     RTL and both testbenches                     ``HI``; at release 2.1 a model that knew
                                                                                  counter 0 after any block, and a
                                                                                  read-and-clear of any counter
``ci-place``            CI           placement and floorplan checks at 12.0 ns    a moved macro, a cut supply pin, a bad SDC,
                                                                                  swapped pins, a chain on a first synchronizer
                                                                                  stage (*Checks on damaged inputs*)
``equiv``               CI           placed netlist against the RTL               a ``nand2_1`` made a ``nor2_1``
                                                                                  (*Equivalence of the placed netlist*)
``xcheck``              CI, sign-off four-state, RTL and synthesis, 13.33 ns      failure trials above
``xcheck-83``           CI, sign-off the same at 12.0 ns                          failure trials above
``xcheck-90``           CI, sign-off the same at 11.11 ns                         failure trials above
``release-6.0``         sign-off     the release 6.0 DEF built from its commit    the release 4.0 sum given as
                                     has the sha256 of the release build, the     ``RELEASE_60_SHA256`` (FAIL with both sums,
                                     ECO's base                                   no DEF copied)
``release-5.0``         sign-off     the same for release 5.0, the cell table's   as ``release-6.0``
                                     reference
``eco-base-moved``      sign-off     the ECO stage stops unless its base DEF has  itself: a copy of the base with the tie cell
                                     the sha256 of the release 6.0 build          of bit 0 one site east must stop the stage
``check-floorplan-6.0`` sign-off     floorplan check on ``7_final`` with the      as ``check-floorplan-3.0``: a copy of the
                                     macros of the release 6.0 DEF                3.0 DEF with ``u_pred.u_mem_top.u_sram0``
                                                                                  0.46 um east (FAIL on that macro)
``check-views``         sign-off     fifteen hand-off views (``func_90``,         damaged views of the one-grade form at
                                     ``func_83``, ``func_75``, ``shift_90``,      e120d87 (*Checks on damaged inputs*); a copy
                                     ``shift_83``, ``shift_75``) against the      of the 3.0 views with one setup table of
                                     block's timing                               ``func_83`` at ss 0.2 ns low (FAIL, setup
                                                                                  -198.4 ps at ``bs_valid``); the same on
                                                                                  ``func_90`` at 1080292 (FAIL, setup -199.0 ps
                                                                                  at ``bs_valid``)
``check-port-record``   sign-off     committed port record against the netlists   an edited list, a moved clock pin, a missing
                                                                                  netlist, an unknown cell (*Checks on damaged
                                                                                  inputs*)
``sram-report``         sign-off     SRAM pin timing and slew at 12.0 ns          a missing setup group, a bad number, a
                                                                                  missing SPEF (*SRAM pin timing on the routed
                                                                                  layout*), a weaker driver at 0.572 ns
``sram-report-75``      sign-off     the same at 13.33 ns                         none of its own, it shares the script of
                                                                                  ``sram-report``
``sram-report-90``      sign-off     the same at 11.11 ns                         a copy of the layout with ``u_pred.u_mem_top.
                                                                                  u_sram0/addr0[6]`` cut from its net (FAIL,
                                                                                  "8 of 9 pins have a setup path")
``scan-sim``            sign-off     shift through every chain of ``7_final.v``   failure trials above
``spare-report``        sign-off     spare clusters, the 200 um distance, and     ``scripts/trials/spare_bad/`` (*Spare cell
                                     the free-running leaf of each spare flop     clusters*), ``make spare-leaf-trials``
                                     within 200 um, the last open in              (section "Spare flop leaves"); fails on
                                     ``signoff/pending`` (OPEN)                   the 3.0 layout itself; ``make
                                                                                  spare-open-trials`` (a row with no fault,
                                                                                  a fault of a rule with no row)
``xcheck-routed``       sign-off     four-state, RTL and ``7_final.v``, 13.33 ns  failure trials above
``xcheck-routed-83``    sign-off     the same at 12.0 ns                          failure trials above
``xcheck-routed-90``    sign-off     the same at 11.11 ns                         failure trials above
``compare-ihp``         sign-off     bench runs on both synthesized netlists,     failure trials above
                                     13.33 ns
``compare-ihp-83``      sign-off     the same at 12.0 ns                          failure trials above
``compare-ihp-90``      sign-off     the same at 11.11 ns                         failure trials above
``prove-top-store``     sign-off     top store read enable on IHP                 its control copy, which must fail every run
``mutant-checks``       CI, sign-off survivors of the sign-off draws on RTL       a survivor, a line not in the RTL, a failure
                                     copies, at every grade, and the proof        at another check (section "Mutant checks")
                                     entries through ``mutant-proofs``
``mutant-proofs-bad``   CI, sign-off a bench-caught mutant taken as a proof       an entry that proves, a 3 s budget
                                     entry must be refused NOT-EQUIVALENT
``gate-duty-all``       CI, sign-off enable duty of every gate on the workload    ``gate-duty-bad`` below (section "Gate
                                     and inter runs at every grade, against the   duty")
                                     record
``gate-duty-bad``       CI, sign-off a ring entry gate open whenever the head is  itself: the check passing with a tolerance
                                     full must fail ``gate-duty``                 of 1 makes it fail
``cell-reference``      sign-off     ``release-5.0``, the reference of the cell   as ``release-5.0``
                                     table
``cell-table``          sign-off     placed cells, and the buffers and inverters  a missing database, an unclassified cell, a
                                     among them, by unit and cause, of the        stale dump, an unknown stage, the dumps of
                                     release 6.0 stages that the ECO starts from, another layout folder, a dump folder that
                                     against release 5.0                          names none (*Placed cells by unit and cause
                                                                                  against the release 2.0 base*)
======================= ============ ============================================ ==============================================

``make release-6.0`` and ``make release-5.0`` build the final DEFs of
those releases in the same way as ``make release-3.0`` below, each from its
commit by that commit's own Makefile, and stop unless the DEF has the sha256
of the release build. Release 6.1's ECO stage starts from the 6.0 DEF and
checks the sum again, and its frozen check and ``check-floorplan-6.0`` read
that DEF; the cell table reads the stage databases of both copies.

Release 4.0 is a new base layout and a drop-in for release 3.0. ``make
release-3.0`` builds the final DEF of release 3.0 from a copy of commit
7eaa9fc by that commit's own Makefile into ``build/release_3_0/``, and stops
unless the DEF has the sha256 of the release build (34a6bd2f...). The frozen
check of both configurations reads it, and so does ``check-floorplan-3.0``
for the macro places and orientations. The copy keeps every stage database
of release 3.0, which ``cell-table`` reads as its reference. The build took
5.2 minutes on 4 threads, and its DEF and stage databases equal those of
the release build byte for byte.

``make release-2.1`` and ``check-floorplan-2.1`` are no longer run by
sign-off. The nine macro lines of the release 2.1 and 3.0 DEFs are the same,
so ``check-floorplan-2.1`` gives the answer of ``check-floorplan-3.0`` at the
cost of the 2.1 build.

``make speed-paths`` (``scripts/speed_paths.tcl``) reads a placed or clocked
stage (``SPEED_STAGE``, by default ``4_3_cts_repair``) at one grade
(``SPEED_GRADE``, 83 or 75) on placement estimates and lists the worst
endpoint of each unit, every clock gate enable and every SRAM input group. It
is a report and passes or fails nothing, so it has no bad input. The same
holds for ``cell-breakdown``, ``exception-report``, ``cap-spread``,
``gate-flops``, ``gate-candidates`` and ``port-record``, which are run by
hand. ``gate-duty`` became a check with the release 4.0 gates, and its bad
input is in section "Gate duty". ``cell-reference-2.0``, run by hand, builds
the release 2.0 base at the 1.3 margins, the cell table's reference at
release 3.0. It stops on margins applied to cee9cf3, which has them already
(*Placed cells by unit and cause against the release 2.0 base*).
``equiv-releases`` and its bad input ``equiv-releases-bad`` (section
"Equivalence of releases") hold the release 5.0 RTL to that of release 4.0
and run at 1ced96e. ``make signoff`` no longer runs them, since release 6.0
changed the function.
The targets under ``trial/`` belong to the spare flop trial and are not
part of the release.

Not checked at release 3.0:

* The four-state check and the IHP comparison run at zero delay at every
  grade. At 12.0 ns the four-state check meets the ``pclk`` edges at three
  ``clk`` phases only, and the IHP comparison at three phases a seed, with
  seeds 1 and 2 alone in its runs.
* The top-level testbench does not print its period, so no log shows it.
  That the runs took ``+period_ns`` was seen once, on release 3.0, in their
  ``CYCLES`` lines, which differ between the grades in 10 of the 12 runs,
  and in the ``stalls`` lines of the other two (*Own checks on the frozen
  RTL*, section "Both grades").
* The damaged inputs of ``check-floorplan-2.1`` and ``check-views`` were
  run by hand on the layout of 1c9e221, and that of ``check-floorplan-3.0``
  on the release 3.0 copy. None is a make target.
