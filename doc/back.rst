Back end: prediction, inverse scan and coefficient output
=========================================================

The back end turns the decoder's symbol beats into coefficient rows. It is
built from two units. ``puffin_pred`` takes the BLOCK jobs, keeps the
predictors and computes the DC and AC prediction. ``puffin_scan`` takes the
symbol stream, places the levels into block registers (banks), writes finished
blocks into the coefficient FIFO and sends the rows on the coefficient port.
The arithmetic follows *Puffin-VLD interface* and the reference model in
``model/``.

A block goes through these steps, all in block order:

#. The job is accepted by ``puffin_pred``, which reads the top neighbour's word
   from the top-predictor store at once.
#. Setup: the DC neighbours are scaled where the quantizers differ, and the
   direction, the predicted DC and the scan order are fixed.
#. The symbols are written into a free bank. The DC is made final as soon as
   its beat arrives.
#. Edge handoff: the bank's first row and column go to ``puffin_pred``, which
   adds the AC prediction and returns the final values into the bank. The
   predictors that the block leaves are stored at the same edge.
#. Placement: the block gets its FIFO words and a descriptor slot. Its words are
   written, and the bank is free again.
#. The output rebuilds eight rows from the descriptor and the words.

Ports between the units
-----------------------

=============== ===== ===== ===================================================
Signal          From  Bits  Meaning
=============== ===== ===== ===================================================
head_valid      pred  1     the next beat of the head block can be taken
head_order      pred  2     scan of the head block: 0 zigzag, 1 vertical,
                            2 horizontal, 3 inter 8x8
head_tag        pred  8     tag of the head block
head_dc         scan  1     the head block's DC beat is taken
head_dc_value   scan  12    its differential
head_end        scan  1     the head block's last beat is taken
edge_valid      scan  1     the oldest decoded block waits for prediction
edge_ready      pred  1     its prediction is ready
edge_row        scan  96    row 0, column c in bits 12c+11 to 12c
edge_col        scan  84    column 0, row r in bits 12r-1 to 12r-12
final_row       pred  96    row 0 after prediction, in the same cycle
final_col       pred  84    column 0 after prediction, in the same cycle
=============== ===== ===== ===================================================

The head block is the block whose symbols come next. An intra block's first
beat is its DC, which needs no scan order, so ``head_valid`` is high for that
beat as soon as the job is held. Its later beats wait until setup has chosen
the order. ``sym_ready`` is ``head_valid``, and for a block's first beat also a
free bank. It depends on registers only.

Prediction
----------

Job slots
~~~~~~~~~

``puffin_pred`` holds four jobs from acceptance until their edge handoff.
``job_ready`` is low while all four are in use, and in the cycle in which the
top-predictor store is written.

A slot keeps the job's fields (quantizers taken as 1 where they are 0), the top
word, the predicted DC, the differential, the final DC and the direction.
Counters of jobs set up, jobs with a final DC and jobs whose symbols have all
been taken keep the order of the work.

Top-predictor store
~~~~~~~~~~~~~~~~~~~

The store holds one 96-bit word for each macroblock column and kind, at address
``4 * mb_x + word``. A word holds the final DC in bits 11 to 0 and the final
first row, column c in bits 12c+11 to 12c.

========== ====== ================== ==================
Word       Kind   Written by         Read by
========== ====== ================== ==================
0          Y2     Y2 at its edge     Y0 below
1          Y3     Y3 at its edge     Y1 below
2          Cb     Cb at its edge     Cb below
3          Cr     Cr at its edge     Cr below
========== ====== ================== ==================

An intra job with ``top`` set reads its word when it is accepted. The read
data is captured by a register on its own gated clock, which runs only in the
cycle after a read, so no logic stands between the macro and the register and
the unknown data that the model drives outside that cycle never reaches a
register. The word moves into the slot one cycle later.

When an older job in the slots will write the same word, the new job does not
read the store. It waits for that job's edge handoff and takes the final row
from there, in the same cycle. If that handoff happens in the acceptance cycle,
the word is taken at once. This serves pictures one macroblock wide in which
blocks are left out. When all six blocks are sent, the writer is four jobs
back and has always left the slots by then.

The edge handoff loads a write buffer, which is written in the next cycle. That
cycle holds ``job_ready`` low, so a read and a write never meet.

Registers
~~~~~~~~~

Left and top-left predictors, and the first rows inside a macroblock, are kept
in registers, as the availability rules of *Puffin-VLD interface* allow.

===================== ====================================== ===================
Register              Content                                Written at
===================== ====================================== ===================
dc_reg[k]             final DC of the latest intra block of  its DC beat
                      kind k
col_reg[k]            its column 0, rows 1 to 7              its edge handoff
row_y0, row_y1        row 0 of the latest Y0 and Y1,         their edge handoff
                      columns 1 to 7
corner_y0             DC of the top word read by Y1          Y1 setup
corner_y1             DC of the top word read by Y0          Y0 setup
corner_y2             left DC used by Y0                     Y0 setup
corner_cb, corner_cr  DC of the top word read by Cb, Cr      their setup
===================== ====================================== ===================

========= ============ ============ ==================
Kind      A (left)     B (corner)   C (top)
========= ============ ============ ==================
Y0        dc_reg[Y1]   corner_y0    top word
Y1        dc_reg[Y0]   corner_y1    top word
Y2        dc_reg[Y3]   corner_y2    dc_reg[Y0]
Y3        dc_reg[Y2]   dc_reg[Y0]   dc_reg[Y1]
Cb        dc_reg[Cb]   corner_cb    top word
Cr        dc_reg[Cr]   corner_cr    top word
========= ============ ============ ==================

The AC source is ``col_reg`` of the left block for a left prediction, and for a
top prediction ``row_y0`` (Y2), ``row_y1`` (Y3) or the top word.

Each kind's column register (84 flops) has a clock gate,
``g_column[n].u_gate``, which clocks ``row_y0`` (kind 0, Y0) and ``row_y1``
(kind 1, Y1) as well. The gate is open while ``fin_ok`` is high and the fin
slot holds an intra block of its kind (``f_intra``, ``f_kind``), all from
registered state. The write also needs ``edge_valid``, which comes from the
scan unit late in the cycle. It is kept out of the six gate enables, because
a gate's clock arrives ahead of the clock at its flops, and ``edge_fire``
stays the registers' own enable.

On the workload at 12.0 ns the columns are written in 12% of the cycles, and
a gate is open in 4 to 11%. With ``fin_live`` in place of ``fin_ok`` a gate
would be open in 10 to 23%, and its enable would be unknown at the first edge
after reset, because ``f_intra`` has no reset. ``fin_ok`` is low out of reset
and keeps the enable known.

Setup
~~~~~

Setup takes the jobs in order. It starts when the job's top word is in and when
no older block that is still without its final DC is the latest block of a kind
that this job takes a DC from. A neighbour with another quantizer is scaled in
the lanes, one with the same quantizer is used as it stands. The direction
compare runs on the scaled values at full width, and the predicted DC is kept
at full width until the differential is added. The compare is strict, so a tie
of the gradients predicts from the left, as does a block with neither
neighbour.

The differential is added in the cycle of the DC beat when setup is done, and
otherwise in the cycle after setup. A block that ends without a DC beat (an
error) uses a differential of 0.

Lanes
~~~~~

Each of the ``AC_LANES`` lanes multiplies a 12-bit value by a 24-bit factor
in a cycle. The factor is the neighbour's step times the rounded inverse of the
block's own step. It is formed once for all lanes in the issue cycle, from
copies of the setup and fin slots' steps and inverses that are registered a
cycle earlier, already looked up. The lane takes its value as six radix-4
digits, formed ahead of the lane register. The product, plus 2^17 and shifted
right by 18, is the scaled value, at most 18 bits. Results are registered at
the end of the second stage, in chunks that each have a clock gate, so the
result registers carry no enable multiplexer. Release 3.0 moved the factor
and the digits out of the lane's cycle for the 12.0 ns grade. At 11.11 ns
the lane results kept +0.807 ns and the FIFO data inputs +0.850 ns in the
sign-off of release 5.0 with the RTL of release 4.0, so none of the back
end's units changed for that grade.

A setup pass issues the three DC values (A, B, C), and an AC pass issues the
seven values of the predicting neighbour. A pass issues ``AC_LANES`` values a
cycle and is issued only where a quantizer differs.

======== ================== ================== ===============================
Lanes    DC pass, cycles    AC pass, cycles    Edge handoff after the older one
======== ================== ================== ===============================
2        2                  4                  6
4        1                  2                  4
8        1                  1                  3
======== ================== ================== ===============================

The AC pass of a block runs once every older block has had its edge handoff,
so it always reads final neighbours. It has priority over a setup pass. The
last column gives the earliest edge handoff of a block with an AC pass, counted
from the edge handoff of the block before it.

Edge handoff
~~~~~~~~~~~~

``edge_ready`` is high once the block's DC is final and its AC pass, if it
needs one, is done. ``final_row`` and ``final_col`` are formed in the same
cycle from the bank's values and the scaled (or unscaled) neighbour, each sum
saturated to 12 bits. The bank takes them at the end of that cycle. Inter
blocks pass through unchanged.

Inverse scan and banks
----------------------

A bank holds 64 levels of 12 bits and a non-zero flag for each. A block's first
beat clears the flags, so a bank needs no clearing cycle, and values are only
used where their flag is set. Each bank has its own clock gate, enabled in the
cycles in which it is written. At the edge handoff the flags of row 0 and
column 0 mark a valid level, not a non-zero one, and the zero test of those
levels is made where the word list is formed. The bank gives flags per row
(any level, any level past the first) to the word count.

A block takes any free bank. The banks of the blocks in flight are kept in a
list in block order, which the edge handoff and the placement follow. A bank is
free again as soon as all its own words are written, even before older blocks
are done.

The scan order (``puffin_scan_tables``, generated by ``scripts/gen_scan_rtl.py``
from ``tables/scans.tbl``) gives the raster index of each scan position.

Coefficient FIFO
----------------

Each FIFO word is 96 bits, eight 12-bit values. A block is written in one of two
forms:

- Rows: every row with a non-zero value, as a row word.
- Column: column 0 as one word (row r in bits 12r+11 to 12r), then every row
  with a non-zero value in columns 1 to 7. Its column 0 is taken from the
  column word.

The column form is used when at least two rows hold values in column 0 only,
because it then takes fewer words. A block without any non-zero value takes no
word. A DC-only block takes one word in either case, and a sparse
left-predicted block (DC, one AC at row 1 column 1) takes two.

Placement goes in block order. It reserves the block's words at the FIFO write
pointer and a descriptor slot, and it needs room for all of the block's words.
The descriptor (row mask, column flag, tag) is written at placement. Words are
then written one a cycle, the column word first and the rows from the top, and
the placed bank with the fewest words left writes first. A full block therefore
drains while short blocks behind it write their one or two words and free their
banks. A descriptor is marked complete with its block's last word, and the
output takes descriptors in order once they are complete.

The word counts of both forms are formed side by side, so the room test and
the race against the placed banks do not wait for the choice of form, and the
word select takes one-hot selects from the placing block and the placed banks
and chooses between them last. This keeps the FIFO data inputs within the
12.0 ns grade without a register in front of them, which would write a block's
first word a cycle later than its first read can take it.

======================= ======= =========================================
Store                   Depth   Note
======================= ======= =========================================
FIFO words              256     reserved at placement, freed when read
descriptors             32      registers, ``DESC_DEPTH``
======================= ======= =========================================

Output
------

The output sends exactly eight rows for each descriptor, one a cycle. For row r
it reads the row word if the mask has row r, and uses 0 otherwise. With the
column flag, column 0 comes from the column word, which is read with row 0 when
row 0 has no row word of its own and in a cycle of its own otherwise. Values are
sign-extended to 16 bits. Read data is used only in the cycle after its read.

``coef_valid``, ``coef_data``, ``coef_last`` and ``coef_tag`` come from the
output register. Two skid registers sit behind it, and a row is fetched only
while the output register, the skid registers and the row in flight leave room,
so the read never waits on ``coef_ready``.

Each descriptor, each skid register and the column word are clocked by a gate
of their own (``g_desc[i].u_gate``, ``u_skid0_gate``, ``u_skid1_gate``,
``u_column_gate``), enabled only in the cycles that write them, and so are the
four slot words of the prediction (``g_slot_word[i].u_gate``). On sky130 the
FIFO's write and read ports and the top store's port are clocked only in the
cycles with an access (*Port record*).

Block timing
------------

Counted from a block's last beat at cycle 0, with its prediction ready:

============================================ =========
Event                                        Cycle
============================================ =========
edge handoff                                 1
placement and first word                     2
bank free for a new block (one word)         3
first row on the port (one word, empty FIFO) 5
============================================ =========

A DC-only block therefore holds a bank for three cycles, and a sparse block for
five. A full block holds its bank for at least ten cycles after its last beat,
longer when short blocks write first.

Bank count
----------

The block turnaround is counted from a block's last beat to the next block's
first beat, and must not exceed 6 cycles without stalls. Only a free bank can
hold the next block back, so the turnaround is set by how long banks are held.
The worst sequences are:

- a full block (63 AC levels, eight row words), then five DC-only blocks, with
  left AC prediction (each DC-only block takes column 0 from the left) and
  without AC prediction;
- sparse left-predicted blocks: each intra block a DC and one AC at row 1
  column 1, with 3-cycle block changes.

The front end changes blocks in one cycle where it can, so the first sequence
is also run with back-to-back blocks. The worst case for the lanes is a
quantizer change at every left neighbour, where each block waits for an AC
pass. VC-1 sets the quantizer for a macroblock, so inside a macroblock the left
neighbour normally has the same quantizer (per-macroblock quantizers below),
but the interface allows a change at every block (per-block quantizers).

The tables come from a scratch testbench of the two units with the kit's memory
models. Macroblocks are 40 cycles apart at their start, as the header reads
would make them, so the output keeps up (see below). Cycles count from the
first beat of Y0.

Full block, then DC-only blocks with left prediction, per-macroblock
quantizers, back-to-back blocks, 4 lanes, three banks:

===== ==== ===== ==== ==== ====== ===== ====== ==========
Block Bank First Last Edge Placed Words Freed  Turnaround
===== ==== ===== ==== ==== ====== ===== ====== ==========
Y0    0    0     63   64   65     8     75
Y1    1    64    64   65   66     1     66     1
Y2    2    65    65   69   70     1     70     1
Y3    1    67    67   70   71     1     71     2
Cb    2    71    71   74   75     1     76     4
Cr    1    72    72   79   80     1     80     1
===== ==== ===== ==== ==== ====== ===== ====== ==========

Y2, Cb and Cr take column 0 from the previous macroblock, whose quantizer
differs, so they wait for an AC pass (Y2's edge at 69). Y1 and Y3 take it
unscaled from the block before. Y0 still drains at cycle 75, while Y1 to Cr
have cycled through the two other banks. Cb waits for Y2's bank, which is the
4-cycle turnaround.

The same sequence at per-block quantizers and 2 lanes shows the limit of the
AC pass:

===== ==== ===== ==== ==== ====== ===== ====== ==========
Block Bank First Last Edge Placed Words Freed  Turnaround
===== ==== ===== ==== ==== ====== ===== ====== ==========
Y0    0    0     63   64   65     8     73
Y1    1    64    64   70   71     1     71     1
Y2    2    65    65   76   77     1     77     1
Y3    1    72    72   82   83     1     83     7
Cb    0    74    74   88   89     1     89     2
Cr    2    78    78   94   95     1     95     4
===== ==== ===== ==== ==== ====== ===== ====== ==========

Every block now waits for the AC pass of the block before it, which at 2 lanes
makes edges 6 cycles apart, so Y3 waits for Y1's bank.

Sparse left-predicted blocks, per-macroblock quantizers, 3-cycle changes, 4
lanes:

===== ==== ===== ==== ==== ====== ===== ====== ==========
Block Bank First Last Edge Placed Words Freed  Turnaround
===== ==== ===== ==== ==== ====== ===== ====== ==========
Y0    0    0     1    2    3      2     4
Y1    1    4     5    6    7      2     8      3
Y2    0    8     9    10   11     2     12     3
Y3    1    12    13   14   15     2     16     3
Cb    0    16    17   18   19     2     20     3
Cr    1    20    21   22   23     2     24     3
===== ==== ===== ==== ==== ====== ===== ====== ==========

Two banks suffice here, and the turnaround is the front end's own 3 cycles.

Largest turnaround over 60 macroblocks of each sequence, by bank count:

=============================== ======= ===== ======= ======= =======
Sequence                        Changes Banks 2 lanes 4 lanes 8 lanes
=============================== ======= ===== ======= ======= =======
full, left, per-MB quantizers   1       2     6       4       3
full, left, per-MB quantizers   1       3     6       4       3
full, no AC prediction          1       2     3       3       3
full, no AC prediction          1       3     2       2       2
full, left, per-block           1       2     9       6       5
full, left, per-block           1       3     7       5       4
full, left, per-block           1       4     6       4       3
full, left, per-block           3       2     8       4       3
full, left, per-block           3       3     4       3       3
sparse, left, per-MB            1       2     6       3       2
sparse, left, per-MB            1       3     1       1       1
sparse, left, per-block         3       2     4       3       3
sparse, left, per-block         3       3     3       3       3
=============================== ======= ===== ======= ======= =======

We use three banks. With two, the turnaround reaches 6 at 4 lanes and 8 or 9
at 2 lanes. With three, every sequence stays within 6 at 4 and 8 lanes, and at
2 lanes wherever the quantizer is set per macroblock. Two lanes with a
quantizer change at every block and back-to-back blocks reach 7, and that
setting would need a fourth bank. The planned 4 lanes reach at most 5.

Output rate
-----------

The output sends eight rows a block, one a cycle, so it takes 48 cycles a
macroblock. When the decoder delivers blocks faster than that for a long
stretch, the FIFO and the descriptors fill, banks stay busy and ``sym_ready``
falls at block starts. No amount of buffering keeps the turnaround at the back
end's port within 6 cycles then, because the backlog grows for as long as the
stretch lasts. The
top-level runs ``workload``, ``shortblk``, ``tables`` and ``inter`` decode at
about that rate and spend most of their time in this state (the workload takes
49.3 cycles a macroblock). The decoder then follows the output, at eight
cycles a block, and the next BLOCK waits with ``cmd_ready`` low, so
*Puffin-VLD interface* does not count these turnarounds.

Size
----

Synthesis of the whole block at 4 lanes, three banks and 32 descriptors:

=========== ======= ========= ==========================================
Unit        Cells   Registers Main content
=========== ======= ========= ==========================================
puffin_pred 12,386  2,126     slots and top words (about 760 registers),
                              predictor registers (about 800), four lanes
puffin_scan 11,076  3,677     three banks (2,496 registers), descriptors,
                              output and skid registers
=========== ======= ========= ==========================================

The prediction unit is above the planned 9,000 because of its registers and
their multiplexers, while a lane takes fewer cells than the planned 1,600. The
whole block comes to 37,763 cells against the planned 38,000.

The synthesis estimate meets the 13.33 ns clock. Synthesis spends the spare
time on area, and by its own guess a build for speed would keep about 3 ns.
The latest path of the back end runs from the fin slot pointer through the
edge handoff's sums into a bank's non-zero flags. Placed banks keep their
remaining words in registers, so that only the block being placed is counted
from its flags on the way to the FIFO's data pins.

Verification
------------

The units were checked with a scratch testbench against the reference model's
prediction functions, at 2, 4 and 8 lanes and 2 to 4 banks: random intra and
inter pictures with skipped macroblocks and dropped blocks, pictures one and
two macroblocks wide (top words taken from older jobs, also in the cycle of
their handoff), random ``coef_ready`` and job gaps, and the directed sequences
above. With the IHP wrappers and memory models the same cases give the same
rows in the same cycles. The top-level testbench passes all eleven runs with
these units, and the four-state check passes on the RTL and on a synthesized
netlist.

Not covered by these checks:

- the sky130 read timing itself (the models give data after the falling edge,
  but no timing was run on the placed capture registers);
- reset in the middle of traffic, except through the top-level ``resets`` run;
- the equivalence of the back end's netlist, which was not run separately.
