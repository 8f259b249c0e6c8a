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
