SRAM port proof of survivor 27
==============================

Survivor 27 of the release 4.0 draw holds the read chip select of
``u_scan.u_mem_fifo.u_sram1`` active (``rd_en`` stuck at 1 in ``~rd_en``).
The read clock of that macro comes from ``u_read_gate`` on the same
``rd_en``, so the macro never sees the changed ``csb1`` at a clock edge. As
a proof entry it ended NOT-EQUIVALENT in the first cycle after reset,
because the netlist step of the proof entries compares every SRAM pin in
every cycle, and survivor 27 stayed open in release 4.0.

We added a second kind of proof entry, the port proof. Its netlist step
runs on copies of both netlists with every SRAM macro cut out. Each port's
clock enable becomes an output of the top, which is compared in every
cycle, and each input of the port becomes an output ANDed with that
enable, so it is compared only in cycles where the port's clock is open.
The read data become inputs that both sides share. Survivor 27 is the
entry ``fifo_read_select_1`` of this kind, and it is proved. *Four-state,
scan and IHP checks* (section "Mutant checks") gives the compare, its
assumptions and its bad inputs.

Runs
----

All runs are on the RTL of 1080292, which the branch leaves unchanged, with
the scripts at 9b10318, on 4 threads, one at a time::

    make mutant-checks EQUIV_THREADS=4 PNR_THREADS=4
    make mutant-proofs-bad EQUIV_THREADS=4 PNR_THREADS=4
    make mutant-proofs-port-bad-read EQUIV_THREADS=4 PNR_THREADS=4
    make mutant-proofs-port-bad-clock EQUIV_THREADS=4 PNR_THREADS=4

The proof table of ``make mutant-checks``::

    rtl                    RTL against its netlist                 22.6 s  ok   EQUIVALENT
    pred_issue_active      RTL against its netlist                 20.0 s  ok   EQUIVALENT
    pred_issue_active      unchanged netlist against this one       2.9 s  ok   EQUIVALENT
    fifo_read_select_1     RTL against its netlist                 21.3 s  ok   EQUIVALENT
    fifo_read_select_1     the same, SRAM ports by their clocks     2.2 s  ok   EQUIVALENT
    mutant_proofs: PASS, 2 of 2 proof entries EQUIVALENT to the unchanged RTL, in 107 s

The cut of the unchanged netlist found 9 macros and 18 ports. The FIFO's
ports take their enables from ``u_write_gate`` and ``u_read_gate``, the top
store's port 0 from ``u_port0_gate`` and the flag planes' port 0 from
``u_bpl.u_gate``. Port 1 of the top store and of the flag planes has its
clock on a tie cell, so its enable is 0. The port step compares 22,481
points, of which 450 are the 18 enables and 432 masked input bits.

================================= ============================================ ==================== ======
Target                            Result                                       Step                 Time
================================= ============================================ ==================== ======
``mutant-checks``                 PASS, 12 of 12 bench and duty entries, both  as above             130 s
                                  proof entries EQUIVALENT
``mutant-proofs-bad``             PASS, ``pred_slot_writer_0`` refused at      netlist step 74.5 s  136 s
                                  ``u_pred.u_mem_top.u_sram0.din0[11]``,
                                  frame 2,393
``mutant-proofs-port-bad-read``   PASS, ``fifo_read_deselect_1`` refused at    port step 8.6 s      81 s
                                  the masked ``csb1`` of ``u_sram1``'s read
                                  port, frame 26
``mutant-proofs-port-bad-clock``  PASS, ``fifo_read_clock_wide`` refused at    port step 8.7 s      78 s
                                  the masked ``csb1`` of ``u_sram0``'s read
                                  port, frame 24
================================= ============================================ ==================== ======

Every RTL step of the bad inputs was EQUIVALENT (20.2 s to 21.7 s).

Before and after
----------------

========================================= ======================================= ======================== ======
Entry ``fifo_read_select_1``              Compare of the netlist step             Result                   Time
========================================= ======================================= ======================== ======
proof (release 4.0 record)                every SRAM pin in every cycle           NOT-EQUIVALENT at        4.6 s
                                                                                  ``u_sram1.csb1``, first
                                                                                  cycle after reset
port proof                                enables in every cycle, port inputs     EQUIVALENT               2.2 s
                                          in cycles with the port's clock open
========================================= ======================================= ======================== ======

Hand runs
---------

The first clock bad input held the read gate's enable at 1
(``fifo_read_clock_on``). Synthesis dropped the gate and tied ``clk1`` of
the three FIFO macros to ``clk``, and the cut gave those ports the enable 1.
The RTL step of that copy had no answer after 1,740 s of its 3,600 s
budget, and we stopped it. Its port step, run by hand on the same two
netlists, ended NOT-EQUIVALENT at the masked ``csb1`` of ``u_sram0``'s read
port in frame 9 (6.0 s). The target therefore widens the enable by
``wr_en`` instead, which keeps the gate.

Both clock bad inputs are refused at a masked chip select, because in an
added open cycle the RTL's masked inputs are 0 and the copy's ``csb1`` is
1. To see the enable point refuse on its own, we edited the unchanged port
netlist by hand so that only the enable output of ``u_sram1``'s read port
took the write gate's enable as well, with every masked input left as it
was. That ended NOT-EQUIVALENT at that enable in frame 24 (6.9 s).

The port step of ``fifo_read_select_1``, and that of the read bad input,
run again with ``EQUIV_WALL_S=1``, ended INCONCLUSIVE, and the table failed
both. The read target given ``fifo_read_select_1`` from
``scripts/mutants.json`` failed, "BAD INPUT NOT REFUSED" (70 s). The cut
script failed, naming the net or pin, on five edited inputs: ``clk1`` of
``u_sram0`` on a logic net, the same on ``rst_n``, ``csb1`` of ``u_sram0``
left open, the SRAM Liberty left out, and ``pclk`` given as the only root
clock.

Open
----

- The proof holds the functional mode only, from reset with ``scan_en``
  and ``test_mode`` low. With ``scan_en`` high the read gate is open and
  survivor 27 reads at every shift clock, which no check covers.
- The compare assumes that a macro samples its inputs only at a rising
  edge of a port's clock, and that a gate cell passes the enable of the
  cycle ahead of that edge. Glitches on the gated clocks are not looked
  for.
- The cut script is not proved. It is held by the two bad inputs, the hand
  runs above and its own refusals.
- The runs are on the RTL of 1080292. The entry and both bad inputs name
  lines of the FIFO wrapper, so a change there fails them before any proof,
  and they must be run again on the final RTL.
- Only the sky130 netlists are cut. The IHP reference's macros take no
  port proof.
