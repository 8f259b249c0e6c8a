Verification of release 3.0
===========================

Release 3.0 (7eaa9fc) signed off at both grades with three mutants of the
sign-off draw alive, the release 1.0 survivor unproved, the spare flop
trial's equivalence bad input undecided, and the four-state check and the
IHP comparison at 13.33 ns only (review rows Y1 to Y3). This work closes
them without touching the layout: ``rtl/``, the constraints, the flow and
the scripts that build the 3.0 database are as they were, and
``build/puffin_vld/6_final.def`` keeps its sha256 (34a6bd2f...). The bench
gained a case, checks and a make target, and kept every run and check.

Survivors at the ports
----------------------

Each survivor was applied by hand to a copy of the RTL, and a copy of the
bench printed the cycle of every transfer on the four ``clk`` ports with the
result data. The twelve runs of each mutant were compared with the
unchanged RTL's, line by line:

================================ ================================================= ==========================
Mutant                           What the runs showed                              Runs with a difference
================================ ================================================= ==========================
bit 1 of ``left_words[2]`` in    nothing; random short-block cases (seeds 15 and   none
the ``placed_bank`` compare      21 of 32) moved results and command takes by one
                                 cycle where two banks were placed at once
``need_b`` stuck at 1            same values, later transfers (shortblk ends at     10 of 12
                                 11,955 cycles against 11,925); turnaround reads
                                 unchanged
``blk_first`` of a block         counter 0 reads lower after a block without       apb, resets, both stalls
without symbols                  symbols (3 to 1 in apb, 1 to 0 in stalls seed 2)
slot-word writer compare, any    wrong rows (caught)                               edges
one word
================================ ================================================= ==========================

No run failed, because the bench checked timing only against limits, and
counter 0 against its limits and relations. The reads that fell were in
runs with stalls or APB traffic, where a read of 0 is allowed. The unstalled
runs, where the Counted rule requires at least 1, held no block without
symbols.

The bench change
----------------

The sign-off allows twelve bench runs, so the shortblk run now goes on with
a timing case after its own, from a core reset (``tests/cases/timing``, 29
segments). Each segment commits one parameter set and runs without stalls,
so from its first command only ``clk`` sets the cycles, at both grades. The
bench holds every result and row of that case to a cycle table recorded
from the RTL by ``make cycle-table`` (1,703 results and rows, 63 reads of
counter 0), applies the Counted rule to it, and applies a new rule to every
run: a read whose window holds no turnaround reads 0. *Top-level
testbench*, section "Cycle table", gives the sequences and the back-end
rules that fix their cycles. shortblk's own results and rows come out in
the same cycles as before.

``make mutant-checks`` then applies each survivor to a copy of the RTL and
runs its named runs at 13.33 and 12.0 ns::

    scan_left_words   +test=shortblk  ERROR ...: row 11592 (block 1449, row 0): taken in cycle 21 of segment 4, the cycle table gives 23
    pred_need_b       +test=shortblk  ERROR ...: row 11592 (block 1449, row 0): taken in cycle 22 of segment 4, the cycle table gives 23
    vlc_blk_first     +test=shortblk  ERROR ...: result 2418 (command 9000000000000004): STATUS counter 0 reads 0 after unstalled blocks
    pred_slot_writer_0 to _3  +test=edges  ERROR ...: row 2944 (block 368, row 0): expected fffffffe00000000fff800080012ffda ...
    mutant_checks: PASS, 7 of 7 mutants fail at their named checks at 13.33 and 12.0 ns, and the RTL passes those runs, in 6 s

Its bad inputs (a mutant named for a run that cannot see it, a line not in
the RTL, a failure at another check) each failed it (*Four-state, scan and
IHP checks*, section "Mutant checks").

Sign-off
--------

``signoff run ... --only design,bench,coverage,mutants --record`` on both
configurations at 88d6a4f, each into its own folder:

================== ================== ================== ========================================
Check              12.0 ns            13.33 ns           Release 3.0 sign-off
================== ================== ================== ========================================
design, bench      pass, 16 of 16     pass, 16 of 16     pass
coverage           99.8%, 99.2%       99.8%, 99.2%       99.8%, 99.2%
mutants, all       30 of 30 (1 set    30 of 30 (1 set    29 of 30
                   aside)             aside)
mutants, control   20 of 20 (1        20 of 20 (1        18 of 20
                   proved)            proved)
================== ================== ================== ========================================

From the 12.0 ns run (the 13.33 ns run gave the same lines, with the bench
in 59 s and coverage in 68 s)::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 264 s
    N/A   record       2 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL puffin_vld_83 (not signed off): 4 passed; not applicable: record; not run: lock, gatesim, ...

The draw is that of release 3.0, since the RTL did not change. Mutants 7,
101 and 109 are now caught by the shortblk run at both grades, and mutant
10 hangs the headers run as before, which counts as caught. The record
wrote the bench's two figures (``bench_block_gap_cycles`` 1,
``bench_cycles_per_mb`` 49.3), equal to the rows of ``runs/signoff.csv``,
which therefore did not change. The bench ran 4.3 s at 12.0 ns and 4.6 s
at 13.33 ns in the sign-off's bench check, and the IHP reference's bench
and the gate-level runs of both sky130 netlists also passed with the timing
case.

Not covered
-----------

- The cycle table is recorded from the RTL, not derived by hand. It also
  holds choices that the back-end notes leave open (the lowest free bank,
  ties to the lower bank), so a legal change there must record it again and
  state the change.
- Only the timing case is held to cycles, and only its results and rows.
  A change that moves only command or beat cycles, or cycles of another
  run, is not seen.
- The bank races of the timing case have 1 word left against 2 or 3; 4
  against 5 or 6 is not built.
- The ``need_b`` mutant shows only on blocks whose output has drained
  (24 GETs ahead of the block under test), since back to back the pass
  never delays the next block.
