Top-level testbench
===================

The testbench ``tb/puffin_vld_tb.sv`` (module ``puffin_vld_tb``) places the
design once as ``dut`` and plays all of its neighbours: the stream DMA, the
sequencer, the inverse transform and the APB master. It reads one case from
``tests/cases/NAME/`` with ``$readmemh`` and compares everything that leaves the
ports with the case. It was written from *Puffin-VLD interface* and the
verification plan alone, and it uses only the top-level ports. The same file
therefore runs on the RTL, on the synthesized and routed netlists and on the
IHP reference netlist.

Structure
---------

Each interface has its own process.

====================== =========================================================
Process                Role
====================== =========================================================
``stream_dma``         Offers the segment's beats in order, then zero beats with
                       ``bs_valid`` high.
``sequencer_commands`` Offers the commands in order and holds PICTURE k back
                       until set k is committed. Sends the closing STATUS.
``sequencer_results``  Drives ``res_ready`` and compares every result.
``inverse_transform``  Drives ``coef_ready`` and compares every row.
``apb_master``         Commits the parameter sets, runs the register checks and
                       makes the first access after each APB reset, set up at
                       the first drive point after the release.
``reset_control``      Drives ``rst_n`` and ``presetn``, including the resets
                       timed from a COMMIT write.
``clk_port_monitor``   Protocol checks on the ``clk`` ports and the watchdog.
``apb_port_monitor``   Protocol checks on the APB port.
``main``               Loads the case, runs the segments and closes the run.
====================== =========================================================

Every ``clk`` cycle has three fixed points. Outputs are read at 0.25 and at 0.9
of the period, and inputs change at 0.6. The read at 0.9 decides the transfers
of the next rising edge. The ``pclk`` cycle uses 0.25, 0.55 and 0.9 in the same
way. No input changes near a clock edge and no check relies on zero-delay RTL.

``clk`` takes its period from ``+period_ns`` (13.33 ns by default) and ``pclk``
runs at 20 ns. Sign-off runs the bench at the ``clk`` period of each
configuration's design description, 11.11 ns, 12.0 ns or 13.33 ns. The first
``pclk`` edge lies at 3.1 ns plus 1.37 ns times (seed mod 11), which is never
a whole number of ``clk`` periods. At 13.33 ns three ``clk`` periods are
10 ps shorter than two ``pclk`` periods, and at 11.11 ns nine are 10 ps
shorter than five, so the phase between the clocks drifts through every
value in a long run (in about 27 us at 13.33 ns and 22 us at 11.11 ns). At
12.0 ns five ``clk`` periods equal
three ``pclk`` periods, so a run meets the ``pclk`` edges at only three
``clk`` phases, which the seed sets.

A reset starts 0.5 ns after a ``clk`` drive point, moved on by 2.5 ns if that
falls within 1.5 ns of a ``pclk`` edge. The power-up reset asserts both resets
for 8 ``clk`` cycles. Every later reset lasts 80 ns, the minimum of the
interface specification.

Random gaps come from one xorshift generator per process, seeded from
``+seed``. The stimulus therefore does not change with the simulator's own
random state, which the netlist runs reseed.

Case handling
-------------

The case format is given in the verification plan. The bench adds these rules:

- Every file must hold exactly the number of lines that ``counts.hex`` gives.
  A fill value in the last word and in the word after it finds a short or a
  long file.
- The first result of a segment must equal its first command.
- Each segment after the first starts with a core reset. Its beats and
  commands are offered from the first ``clk`` cycle after that reset.
- After the last command of a case the bench sends STATUS counter 0 itself.
- The shortblk run goes on with the timing case, from a core reset, once its
  own case is complete, because the sign-off allows no more than twelve runs.
  Result, row and segment numbers of the timing case count on from those of
  the shortblk case.

A commit writes SIZE and CODING, reads both back, writes COMMIT with bit 0 set
and reads COMMIT until it is idle. PICTURE k of a segment is held until the
commit of set k has read idle. Set k is committed once PICTURE k-1 has
returned its result, set 0 at once. A PICTURE without a set of its own is sent
without a commit, and the bench prints a note.

Checks
------

==================== ===========================================================
Check                Rule
==================== ===========================================================
Results              ``res_data`` equals the expected value in every bit of the
                     mask, in command order.
Rows                 ``coef_data``, ``coef_last`` and ``coef_tag`` equal the
                     expected row, in order.
Completeness         The run closes only when every result and row of the last
                     segment has been taken. No result or row may follow in the
                     64 cycles after the closing STATUS.
Registered outputs   No ``clk`` output changes between 0.25 and 0.9 of a cycle,
                     and no APB output between 0.25 and 0.9 of a ``pclk``
                     cycle, except in a cycle where a reset is asserted.
Hold                 ``res_valid`` with ``res_data``, and ``coef_valid`` with
                     the row, stay unchanged while the ready is low.
Core reset           ``bs_ready``, ``cmd_ready``, ``res_valid`` and
                     ``coef_valid`` are low at every read while ``rst_n`` is
                     low and in the two cycles after its release.
APB reset            ``pready`` is low while ``presetn`` is low and in the
                     first ``pclk`` cycle after the release.
APB access           One wait state, ``pslverr`` high for an unmapped address
                     only, and an unmapped read returns 0.
COMMIT               Reads busy just after a commit and idle within 200 reads.
Command queue        In workload, shortblk and timing at least two commands
                     must be taken and still without a result at some point.
STATUS counter 0     The largest value read is printed as
                     ``FIGURE block_gap_cycles``. It must read 0 when the
                     case has no BLOCK, at least 1 in workload, shortblk and
                     timing, and at most 6 (the unstalled turnaround of the
                     Puffin-VLD specification, Throughput), or 8 across a
                     read-and-clear. Section "Reads of counter 0" gives the
                     rule of each read.
Watchdog             5000 ``clk`` cycles without a transfer on any port end the
                     run.
FLAG behind          In the bitplane run, a FLAG of the same plane right behind
BITPLANE             a BITPLANE of plane 0 to 2 must have been taken before the
                     BITPLANE's result, so that it waited in the queue and
                     starts as the plane is finished.
First FLAG           A segment that opens with a FLAG must have it taken in
                     the first cycle in which ``cmd_ready`` is high after the
                     core reset.
Cut BITPLANE         The BITPLANE that the core reset of the bitplane run
                     meets must not have returned its result.
Cycle table          Every result and row of the timing case is taken in the
                     cycle that its table gives, and every read of counter 0
                     in it gives the table's value (section "Cycle table").
==================== ===========================================================

Because the bench changes its valids and readies at 0.6 of the cycle, the
registered-output check also shows that no ready depends on the valid of its
own cycle. A source that keeps its valid high hides such a path, so in the
stalls run the stream DMA and the command driver sometimes wait, up to 64
cycles, for their ready before raising valid.

Every error line gives the time, the result or row number with the command
word or block number, and the expected value against the one seen. A run stops
after 20 errors. The last line is ``BENCH PASS`` only with no error.

Runs
----

The run is chosen with ``+test=NAME``. The sign-off runs are
``+test=workload``, ``+test=shortblk``, ``+test=stalls +seed=1``,
``+test=stalls +seed=2``, ``+test=escapes``, ``+test=tables``,
``+test=headers``, ``+test=bitplane``, ``+test=inter``, ``+test=edges``,
``+test=apb`` and ``+test=resets``, the twelve that the sign-off allows.
``+test=timing`` runs the timing case alone, as ``make cycle-table`` does.

========== ====================================================================
Run        What the bench adds to the case
========== ====================================================================
workload   No stalls. Counts ``clk`` cycles from the first command taken to the
           last row of macroblock 150 (row 7199), prints
           ``FIGURE cycles_per_mb`` and fails above 300.
shortblk   No stalls. The run then goes on with the timing case.
stalls     A gap on ``bs_valid`` or ``cmd_valid`` starts in 30% of the cycles
           after a transfer. A gap on ``res_ready`` starts in 30% and one on
           ``coef_ready`` in 40% of the cycles in which it is high. Most gaps
           are 1 to 4 cycles, and one in 32 lasts up to 24, 40 or 80 cycles.
           From the last PICTURE on, only ``coef_ready`` stalls. It is then
           high for one cycle in every 3 to 10. The stall counts are printed.
escapes    No stalls. The same holds for tables, headers, bitplane, inter and
           edges.
bitplane   The core reset between the two segments of the case lands 40
           cycles into the last BITPLANE of the first, a Diff-2 plane of
           120 x 68, once every result ahead of it has been taken. The second
           segment opens with FLAGs of the planes.
apb        Register checks after power-up (below). Every commit is followed at
           once by a second COMMIT write, which must be held for more than one
           wait state, then a read of busy and a SIZE write with one wait state
           while the new handshake runs. The FLAGs behind the last BITPLANE of
           the case wait until an APB reset alone has passed and SIZE, CODING
           and ID have been read after it, and must still read the plane.
resets     The reset sweep (below).
timing     The timing case alone, without stalls. Not a sign-off run.
========== ====================================================================

The last picture of the stalls case has long blocks (8 to 40 AC symbols), so
in the stretch where only ``coef_ready`` stalls the output runs far slower than
the decoder. The decoder backs up and waits at block changes while beats,
commands and results flow freely. A turnaround measure that took coefficient
stalls for unstalled time would read far above 6 there.

The register checks of the apb run read the reset values (ID 0x50560103,
which was 0x50560102 in releases 2.1 to 6.0, 0x50560101 in releases 1.3 and
2.0 and 0x50560100 up to release 1.2, SIZE 0x00440078, CODING and COMMIT 0),
write
all ones to SIZE and CODING and read 0x007F007F and 0x00011333, write ID and
read it unchanged, and write COMMIT with bit 0 clear, which must leave it
idle. They then read and write the unmapped addresses 0x00C, 0x014, 0x018,
0x01C, 0x020, 0x104, 0x108, 0x110, 0x400 and 0xFFC, and read SIZE, CODING and
COMMIT back unchanged.

The low byte of ID is the revision byte, which the tie cells of the sky130
revision wrapper set. A metal change of that byte must therefore also change
``ID_VALUE`` here and in the four-state testbench, and the model tests fail
until the model and both testbenches agree with the RTL.

Reset sweep
-----------

The resets run starts with a commit of the reset values to time the
handshake. H is the number of ``clk`` cycles from the ``pclk`` edge that
completes the COMMIT write to the one that completes the first idle read. The
open part is the number of cycles in which COMMIT surely still reads busy. It
is taken from the last busy read, less one ``pclk`` cycle for the read register
and less the placement of the reset. At 13.33 ns the run measures H = 19 and an
open part of 8 cycles.

At each segment boundary the bench commits the next segment's first set,
waits d ``clk`` cycles after the COMMIT write and asserts the reset. The
boundaries alternate between the core reset alone and both resets. Every
second pair is mid-traffic. The command driver then stops halfway through the
segment, every PICTURE already sent returns its result, and ``res_ready`` and
``coef_ready`` are held low, so that the reset meets full queues. For each kind
d steps through 0 to H.

- Core reset alone, d within the open part: no new commit. The next segment's
  first PICTURE must get the set, served after the reset.
- Core reset alone, later d: the set is committed again, because a handshake
  that closed before the reset leaves the reset values pending.
- Both resets: COMMIT must read idle after the reset, since the open commit is
  dropped. The set is committed again, with one wait state.

Every other commit except the first gets an APB reset alone, d ``clk`` cycles
after its COMMIT write, with d stepping through 0 to H. The first access after
the release is set up at the first ``pclk`` drive point after it, which lies in
the cycle of the release when ``presetn`` rises before 0.55 of that cycle. It
must read SIZE 0x00440078, then CODING 0 with one wait state. The run prints
the wait states of these first reads, with those set up in the cycle of the
release on a line of their own. Busy returns to 0 with the APB reset while the
core may still take the set, so the bench waits H + 16 cycles before it reads
COMMIT again and releases the PICTURE. The blocks after that PICTURE must match
the case.

After every core reset the APB master reads SIZE and CODING, which must hold
the last values written. Results and rows lost in a mid-traffic reset are
counted and printed. The run fails unless every kind met each d from 0 to H,
so the case needs at least 2 (H + 1) boundaries and enough commits for H + 1
APB resets. The resets case has 47 boundaries.

Reads of counter 0
------------------

A STATUS of counter 0 with bit 2 set reads the largest block turnaround and
clears it. A read of counter 0 is a STATUS of the case with ``[1:0]`` at 0,
or the closing STATUS, which counts as the result after the last command of
its case.
Its window runs from the core reset or the last read-and-clear. A BLOCK with
symbols (intra, or with ``coded`` set) counts the turnaround from the block
with symbols before it in the segment. That turnaround lies across a
read-and-clear when the read-and-clear is the only command between the two
blocks. The bench works out each read's window from the case when it loads
it, and checks each read as it arrives:

==================== ===========================================================
Check                Rule
==================== ===========================================================
Limit                At most 6, or 6 plus ``SPAN_CYCLES`` (2, so 8) when the
                     window holds a turnaround across a read-and-clear.
Unchanged            Two reads with neither a BLOCK with symbols nor a
                     read-and-clear between them give the same value.
Counted              In workload, shortblk and timing, a read whose window
                     holds a turnaround between adjacent blocks or across a
                     read-and-clear gives at least 1.
Empty                A read whose window holds no turnaround at all gives 0.
Across a             A read-and-clear whose window holds only the turnaround
read-and-clear       across the read-and-clear before it gives ``SPAN_CYCLES``
                     more than that one, when that one held only a turnaround
                     between adjacent blocks and all three blocks have the same
                     command word apart from tag and position.
==================== ===========================================================

The value 0 after a core reset or a read-and-clear comes from the case, whose
mask is then full until the next BLOCK with symbols. The Empty rule adds the
reads behind the first block with symbols of a segment and the closing STATUS
after a read-and-clear. ``FIGURE block_gap_cycles`` prints the largest value read
in the run, so the read-and-clear at the end of the workload's picture leaves
the figure as it was (1), and the rule that workload and shortblk read at
least 1 applies to that largest value. An error of a read names its result
and command, as other result errors do.

The Counted rule needs the next block's command in the queue when the block
before it ends. From a core reset the queue takes a command every other
cycle, so DC-only blocks sent back to back at the start of a segment read 0.
The timing case therefore sends its DC-only neighbours apart, one GET between
two of them, or behind a block with ten or more symbols, during which the
queue fills.

``SPAN_CYCLES`` is 2. A STATUS leaves the queue in the cycle after the
last symbol, and the next block's first symbol follows two cycles later,
while a block right behind another decodes its first symbol in the cycle
after the last one. A plain STATUS between two blocks gave the same 3 in
release 2.0. In the release 2.1 runs of the two shortblk segments that start
from a core reset, the turnaround between adjacent blocks read 1 and the one
across the read-and-clear read 3 (results 1705 and 1713).

A count and a clear in the same cycle are caught by an assertion in the
control unit's RTL (``rtl/puffin_ctl.v``), not by the bench, because the
sign-off's design check does not allow a bench to reach inside the design.
The assertion runs in every RTL simulation, the sign-off's bench and
coverage runs included, and is left out of synthesis and of the mutant
draw. At release 2.1 it stopped eleven of the twelve runs on a copy of the
RTL whose clear is forced in every cycle whose count raises the maximum, a
fault that no port shows, since the count wins in that cycle.

Not checked for counter 0:

- The cycle of the clear. The ports show only the values read before and
  after it.
- A turnaround across a read-and-clear with other commands between the
  blocks. A read-and-clear stands between two blocks in the cases only as
  the one command between them.
- The count and clear rule on the netlists, which are checked at the ports
  only.

Cycle table
-----------

*Puffin-VLD interface* leaves internal timing free, but the cycle counts are
binding. The IHP netlist must run the bench with the same cycle counts as
the sky130 netlist (*Puffin-VLD specification*, Configurations), and each
release states whether a count changed. The timing case
(``tests/cases/timing``) turns this into a check. Each of its 29 segments
starts from a core reset, commits its one parameter set and opens with its
only PICTURE, and no port stalls. From the cycle in which the segment's
first command is taken, only the ``clk`` domain sets the cycle of each
transfer, so the counts are the same at 11.11 ns, 12.0 ns and 13.33 ns and
at every ``pclk`` phase. The bench stops when a segment of the case breaks this form.

``tests/cases/timing/cycles.hex`` holds, after a comment line, two lines for
each result and for the closing STATUS (the cycle in which it is taken,
counted from the segment's first command taken, then the value of a read of
counter 0, else 0) and one line for each row, 2,422 lines in all. The bench
compares all 1,703 results and rows and the 63 reads of counter 0, and stops
when the file is missing or holds another number of lines.

``make cycle-table`` records the table from the RTL. It runs ``+test=timing
+record``, in which the bench prints each line as ``CYCLE_TABLE`` once every
other check of the run has passed, since a sign-off bench may not write
files. The target writes the lines behind the comment line and runs the
timing run again against the new table. An RTL change that moves a count
records the table again and states the change.

The sequences and the rules of *Back end: prediction, inverse scan and
coefficient output* that fix their cycles:

- A block alone, then two adjacent blocks (segment 0). The first read has no
  turnaround in its window and gives 0 (Empty), the second gives 3.
- Bank races (segments 1 to 5). Y0 has five to seven row words, Y1 to Y3 one
  or two, and Cb and Cr are DC-only, none with neighbours. Y0, Y1 and Y2
  take banks 0, 1 and 2. Y2 is placed while Y0 still has three words left,
  writes its first word at once and has one left in the next cycle, against
  Y0's three. There the rule "the placed bank with the fewest words left
  writes first" (section "Coefficient FIFO") sends Y2's last word, and Cb,
  which waits for a free bank in that cycle, takes bank 2 in the next one.
  Y0's rows leave only once its last word has marked its descriptor
  complete. In the first race Y0 is placed 2 cycles after its last beat and
  Y2 3 cycles after Y0. Y0's last word follows 5 cycles after the race, with
  the words of Y3 and Cb between.
- Scaled neighbours (segments 6 to 25). For each neighbour, left (Y1 from
  Y0), top (Y2 from Y0), corner (Y3 from Y0, with Y1 and Y2 at its own
  quantizer), stored top (Y0 from the Y2 above, in a picture one macroblock
  wide) and chroma left (Cb from the Cb to the left), a DC-only block and an
  AC-predicted block with three ACs are each sent with the neighbour at the
  block's quantizer (7) and at 3. The neighbours are DC-only, without
  neighbours of their own. 24 GETs between them and the block under test let
  the output drain, so the block's first row leaves as soon as its
  prediction allows (section "Block timing"). A quantizer
  that differs takes a pass through the lanes (section "Lanes"), and the
  differential is added only in the cycle after setup (section "Setup"). The
  first row then leaves 2 cycles later for the DC-only block and 1 cycle
  later for the AC-predicted one.
- DC-only macroblock (segments 26 and 27). A Y0 with ten AC symbols lets the
  queue fill, and DC-only Y1 to Cr follow back to back. Y3 predicts from Y2
  alone, at Y2's quantizer or another. Y3's DC pass puts its edge handoff
  two cycles later, so Y3 is not placed between Y0's last words, and every
  row of the segment leaves one cycle earlier.
- Blocks without symbols (segment 28). Inter blocks with ``coded`` 0 stand
  ahead of adjacent blocks with symbols, between read-and-clears. Such a
  block is not counted (*Puffin-VLD interface*, Commands and results) and
  leaves the turnarounds behind it counted. The reads give 0 ahead of the
  blocks, then 1, 3 and 3, and 0 after the last read-and-clear.

On the release 3.0 RTL the table held at 12.0 ns and 13.33 ns with seeds 1,
2 and 5, and with the IHP wrappers and memory models. It also held, in
four-state simulation from unknown flop values, on the synthesized and
routed sky130 netlists and the IHP netlist of release 3.0 at both periods,
and in the sign-off's gate simulations of both sky130 netlists from three
random starts and from all ones, at both periods. The shortblk run failed, as it must, on copies of the
RTL in which

- bit 1 of the words left of bank 2 reads as 1 where the writing bank is
  chosen: ``row 11592 (block 1449, row 0): taken in cycle 21 of segment 4,
  the cycle table gives 23``;
- every block takes a DC pass (``need_b`` stuck at 1): ``row 11592 (block
  1449, row 0): taken in cycle 22 of segment 4, the cycle table gives 23``;
- a block without symbols counts as begun (``blk_first`` of
  ``rtl/puffin_vlc.v`` without ``~empty_block``): ``result 2418 (command
  9000000000000004): STATUS counter 0 reads 0 after unstalled blocks``
  (Counted) and ``... reads 0, the cycle table gives 1``;
- the first block after a core reset is counted from the reset: ``result
  1717 (command 9000000000000000): STATUS counter 0 reads 1 with no
  turnaround since the core reset or read-and-clear`` (Empty) and ``...
  reads 1, the cycle table gives 0``.

These are the same at both periods. The bench also stopped on a missing table,
a table one line short, a segment with a second PICTURE, and ``+record`` on
another run.

On the RTL of 1080292 the table also held at 11.11 ns, in sign-off's bench
check and on both synthesized netlists in the IHP comparison. The first
three copies above, which ``make mutant-checks`` keeps as standing entries,
failed there at the same checks.

The table does not tell apart:

- changes that move no result or row. The cycles of command and beat
  transfers are not in the table, and a different order of FIFO writes or a
  different bank goes unseen where no block waits for the bank and the output
  is busy with older rows anyway.
- bank races other than one word left against two or three. A race of four
  words left against five or six needs bank 2 to hold five words when a
  younger block of five or six words is placed, which the sequences above
  do not build.
- whether a count is the right one. The table is recorded from the RTL, so
  it holds later changes and the netlists to the RTL of the recording. It
  also fixes choices that the back-end notes leave open, such as the lowest
  free bank for a new block and the lower bank on a tie of words left.
- anything outside the timing case. The other runs are held to cycles only
  through the ``CYCLES`` line that the IHP comparison reads.

Running it
----------

From the repository root::

    SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
    CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
        --top-module puffin_vld_tb -Mdir build/tb/obj -o bench tb/puffin_vld_tb.sv \
        $(cat rtl/common.f rtl/sky130/kit.f) \
        $SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v \
        $SRAM/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
        $SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v
    build/tb/obj/bench +test=resets +seed=1 +period_ns=13.33

``+period_ns=12.0`` runs it at the 83 MHz grade and ``+period_ns=11.11`` at
the 90 MHz grade. The build takes under a
minute. With the timing case in the shortblk run, the twelve runs took
4.3 s together at 12.0 ns and 4.6 s at 13.33 ns in the sign-off's bench
check. ``make cycle-table`` records the cycle table (section "Cycle
table").

Release 1.3
-----------

The FLAG and ID checks came with release 1.3. At that release (commit
9817414) they were a patch, applied with the other changes of the release
to a copy of the bench and the cases, while the released bench stayed as it
was. ``make flag-moved`` ran the patched bench on the release 1.2 RTL and
passed because every run failed at exactly the expectations that the change
moved, 30 in all (15 in bitplane, 12 in resets and 3 in apb), each listed
with its reason. It failed as it must on the release 1.3 RTL and on a list
with one line left out. The patch, the list and the check are in that
commit. The bench of release 2.0 equalled the patched one except for the
case folder.

Release 2.1
-----------

Release 2.1 added the read-and-clear of STATUS counter 0 and set ID to
0x50560102. As in release 1.3, the bench changes were a patch
(``eco/clear_tb.patch``) that ``make patched-clear`` applied with the RTL,
model and case patches to the copy ``build/clear_eco``. The patched bench
read its cases from ``build/clear_eco/tests/cases/``, and ``tb/`` stayed the
release 2.0 bench. The patch changed ``ID_VALUE`` here and in the
four-state testbench, and otherwise only added the checks of section "Reads
of counter 0".

``make bench-moved-clear`` ran the patched bench on the release 2.0 RTL.
Every run had to fail at exactly the expectations that
``eco/clear_moved.txt`` listed with their reasons: 20 in all, the three ID
reads of apb and 17 reads of counter 0 that follow a read-and-clear with no
block between (12 in resets, 3 in shortblk, 1 in apb and 1 in workload).
Release 2.0 does not clear, so these read the largest turnaround of the run
instead of 0. The check failed as it must on the release 2.1 RTL and on a
list with one line left out. The patch, the list and the check are in
commit 0027dd0.

Release 3.0
-----------

Release 3.0 rolled the release 2.1 bench into ``tb/`` (cee9cf3). It reads
``tests/cases/`` again and equals the testbench lock, which holds both
``tb/puffin_vld_tb.sv`` and ``tb/puffin_vld_xcheck_tb.sv``. The speed
changes of release 3.0 left the bench and the cases as they were, and the
locked bench passed unchanged on each of them, with 49.3 cycles a
macroblock and a block turnaround of 1 in the workload run (*12.0 ns trial
and the speed changes of release 3.0*). Sign-off runs it at 12.0 ns and at
13.33 ns, and ``make bench`` also at 11.11 ns.

After release 3.0
-----------------

The bench then gained the timing case inside the shortblk run, the cycle
table, the Empty rule for reads of counter 0 and the Counted rule for the
timing case, to catch three mutants that the release 3.0 draws left (section
"Cycle table"). It no longer equals the testbench lock of release 3.0. Every
expectation of the twelve runs stayed as it was, and the shortblk case's own
results and rows are taken in the same cycles as before.

Release 6.1
-----------

Release 6.1 took ``ID_VALUE`` 0x50560103 into both testbenches from the
testbench lock. On the RTL of release 6.0 the bench at 12.0 ns failed the
apb run alone, at its three ID reads (after reset, after a write to ID and
after an APB reset alone: 0x50560102 read, 0x50560103 expected), and
passed its other 15 items. On the RTL of release 6.1 it passes 16 of 16.

Not checked
-----------

- The scan ports. ``scan_out`` carries the chains in a netlist, so it is not
  read.
- APB addresses that are not word aligned.
- A COMMIT write cut off by an APB reset. The bench never resets during the
  write itself.
- Whether a core reset alone in the last cycles of a handshake is served. The
  bench commits again there, so only the open part is checked.
- The wait states of the first access after an APB reset. The interface
  specification says only that it completes once the logic is out of reset.
  The RTL takes two when the access is set up in the cycle of the release and
  one otherwise. A bypassed APB reset synchronizer takes one in both cases, so
  the bench does not tell it from a working one.
- The results and rows in flight at a mid-traffic reset.
- Unknown values. Verilator runs in two states, and the checks compare with
  ``!==`` so that a four-state simulator reports them.
- Whether the stalls run fills every queue of the design. The gaps are random
  and only their counts are printed.
- The cycle in which the FLAG behind a BITPLANE starts. The ports show only
  that it was taken before the BITPLANE's result, not that it started in the
  cycle after ``bpl_done``. A decoded marker set one cycle late goes unseen.
- A BITPLANE of plane 0, 1 or 2 that ends in an error, which the interface
  does not give. A FLAG after a BITPLANE error is tested only after a BITPLANE
  of plane 3.
- Whether the core reset of the bitplane run meets the decode itself. The
  plane takes about 6,000 cycles and the reset comes 40 cycles after the result
  ahead of it, but the ports show only that its result has not come.
- A FLAG first after a core reset alone that ends a segment, or after both
  resets. Only the mid-traffic core resets alone of the resets run and the
  core reset of the bitplane run are followed by one.
- An APB reset alone while a picture's commit is open, followed by a FLAG.
  The apb run makes its APB reset after the last commit.
- At 12.0 ns, the ``pclk`` edges at other ``clk`` phases than the three of
  each run (section "Structure").
