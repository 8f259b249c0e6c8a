Puffin-VLD interface
====================

Puffin-VLD takes the VC-1 elementary stream from the stream DMA, decodes the
fields that the macroblock-layer sequencer asks for, and sends the quantized
coefficients of each block to the inverse transform as rows of eight 16-bit
values. Everything below is seen at the block's ports. Internal timing is free
unless a rule here fixes it.

Ports
-----

All ports except the APB port and ``pclk``/``presetn`` are synchronous to
``clk``. Every output is driven from a register.

============== ===== ===== ======================================================
Port           Dir   Bits  Meaning
============== ===== ===== ======================================================
clk            in    1     core clock, 90, 83 or 75 MHz by grade
rst_n          in    1     core reset, active low, asynchronous assertion
pclk           in    1     APB clock, 50 MHz, asynchronous to ``clk``
presetn        in    1     APB reset, active low, asynchronous assertion
bs_valid       in    1     stream beat valid
bs_ready       out   1     stream beat accepted when both are high
bs_data        in    128   stream beat, bit 127 first in stream order
cmd_valid      in    1     command valid
cmd_ready      out   1     command accepted when both are high
cmd_data       in    64    command word
res_valid      out   1     result valid
res_ready      in    1     result taken when both are high
res_data       out   32    result word
coef_valid     out   1     coefficient row valid
coef_ready     in    1     row taken when both are high
coef_data      out   128   eight coefficients, column c in bits 16c+15 to 16c
coef_last      out   1     the row is row 7 of its block
coef_tag       out   8     tag of the block that the row belongs to
paddr          in    12    APB byte address
psel           in    1     APB select
penable        in    1     APB enable
pwrite         in    1     APB write
pwdata         in    32    APB write data
prdata         out   32    APB read data
pready         out   1     APB ready
pslverr        out   1     APB error
scan_en        in    1     scan shift enable, 0 in functional mode
test_mode      in    1     test mode, 0 in functional mode
scan_in        in    8     scan chain inputs
scan_out       out   8     scan chain outputs
============== ===== ===== ======================================================

The valid/ready ports follow the usual rules. A transfer takes place on a
rising ``clk`` edge where valid and ready are both high. Once valid is raised,
it and the data stay unchanged until the transfer. A ready never depends on the
valid of the same cycle. ``coef_ready`` and ``res_ready`` may stay low for any
time; the block then stalls and keeps its outputs.

``scan_en`` and ``test_mode`` are held low in functional operation. The scan
ports are tied off in the RTL (``scan_out`` is 0) and get their chains at
layout.

Stream input
------------

The stream is one continuous bit sequence, with bit 127 of the first beat as
its first bit. The block reads ahead of the sequencer's commands and holds up
to three beats. The stream DMA must therefore keep supplying beats for at least
256 bits after the last bit that any command reads. The content of those bits
does not matter. The block counts the bits that it consumes from reset on
(the bit position, read by ``STATUS``).

Commands and results
--------------------

Every command produces exactly one result, and results leave in command order.
Commands are executed one at a time in the order of acceptance. The command
queue holds at least two commands, so the sequencer can send the next block's
command while a block decodes. A command that needs stream bits waits until the
block holds them.

The opcode is ``cmd_data[63:60]``. Fields not listed are ignored and should be
0. No command uses bits ``[45:44]`` or ``[6:5]``.

====== ========= ================================================== =============================
Opcode Name      Fields                                             Result
====== ========= ================================================== =============================
0x1    GET       ``[4:0]`` count minus 1 (1 to 32 bits)             the bits, first bit highest,
                                                                    right-aligned
0x2    SHOW      ``[4:0]`` count minus 1                            as GET, nothing is consumed
0x3    SKIP      ``[4:0]`` count minus 1                            0
0x4    ALIGN     none                                               bits skipped to the next byte
                                                                    boundary of the bit position
                                                                    (0 to 7)
0x5    PICTURE   none                                               0
0x6    BLOCK     see below                                          see below
0x7    BITPLANE  ``[1:0]`` plane                                    see below
0x8    FLAG      ``[1:0]`` plane, ``[28:16]`` macroblock index      see below
0x9    STATUS    ``[1:0]`` counter, ``[2]`` clear (counter 0)         the counter
others none      none                                               ``0xFFFFFFFF``
====== ========= ================================================== =============================

PICTURE makes the pending parameter set active (see the APB section) and
forgets the mode-3 escape field sizes, so that the next mode-3 escape reads
them again. Every command after PICTURE uses the new set, and every command
before it the old one, including blocks that are still being predicted or sent.

STATUS returns one of four counters. The core reset clears all four. A STATUS
of counter 0 with bit 2 set (a read-and-clear) returns the counter as any other
STATUS does and clears it to 0 as the STATUS leaves the command queue, so that
the sequencer can read the largest turnaround of each picture. Bit 2 is ignored
for counters 1 to 3.

======= =============================================================
Counter Meaning
======= =============================================================
0       largest unstalled block turnaround seen, in cycles (at most 6
        between adjacent blocks while fewer than 32 blocks wait for
        the output)
1       BLOCK commands whose result is formed (errors and blocks
        without symbols included), so a STATUS counts every BLOCK
        ahead of it, modulo 2^32
2       blocks that ended with an error, modulo 2^32
3       bit position, the low 32 bits
======= =============================================================

The block turnaround is the number of cycles from the cycle in which a block's
last symbol is decoded to the cycle in which the next block's first symbol is
decoded (1 when they are back to back). A turnaround counts as unstalled when,
throughout it, the next block's command was already queued, the window held the
bits that the decoder needed, and neither the coefficient path nor the result
port was stalled (``coef_valid`` high with ``coef_ready`` low, or ``res_valid``
high with ``res_ready`` low). A symbol counts as decoded in the cycle that
consumes its bits, so an escape counts its second cycle at the end of a block
and its first at the start. A BLOCK with no symbols in the stream (an inter block with
``ac_coded`` 0) is not counted.

A turnaround is counted at the next block's first symbol. A turnaround that
spans a read-and-clear (the block before the STATUS ends, the block after it
begins) is therefore counted after the clear and lands in the new maximum. It
is two cycles longer than the same turnaround between two adjacent blocks,
because the block behind a STATUS is handed to the decoder only once the
STATUS is at the head of the queue. A count and a clear never
fall in the same cycle, because a count needs the first symbol of a block and a
STATUS leaves the queue at least one cycle apart from it.

BLOCK command
~~~~~~~~~~~~~

========= ======= ============================================================
Bits      Field   Meaning
========= ======= ============================================================
[59:52]   tag     returned in the result and on ``coef_tag``
[51:49]   block   0 to 3 luma Y0 to Y3, 4 Cb, 5 Cr (6 and 7 are taken as 5)
[48]      intra   1 intra, 0 inter
[47]      coded   intra: AC symbols follow the DC; inter: the block has symbols
[46]      acpred  intra: AC prediction on
[45:44]   none    0
[43:37]   mb_x    macroblock column, 0 to 119
[36:30]   mb_y    macroblock row, 0 to 67, not used by the block
[29:25]   quant   quantizer, 1 to 31 (0 is taken as 1)
[24]      left    left predictor available
[23]      top     top predictor available
[22]      corner  top-left predictor available
[21:17]   qleft   quantizer of the left neighbour
[16:12]   qtop    quantizer of the top neighbour
[11:7]    qcorner quantizer of the top-left neighbour
========= ======= ============================================================

The result of a BLOCK is sent when its last symbol has been decoded, before the
block's rows leave. ``[31]`` is the error flag, ``[23:16]`` the tag and
``[6:0]`` the number of AC symbols decoded, not counting a symbol dropped by an
error. Other bits are 0. Inter blocks set none of the availability flags, and
a neighbour quantizer of 0 is taken as 1. ``qleft``, ``qtop`` and ``qcorner``
are ignored where their flag is 0.

The block always sends exactly eight rows for every BLOCK command, in command
order, rows 0 to 7, with ``coef_last`` on row 7.

Block syntax
~~~~~~~~~~~~

The active parameter set selects the tables. An intra luma block uses the
intra AC coding set ``ac_luma``, an intra chroma block ``ac_chroma``, and every
inter block ``ac_inter``. The DC table is the DC set ``dc_set`` for luma or
chroma. The table contents are in the table files (see the specification).

An intra block reads:

#. The DC differential. The DC code gives an index from 0 to 118, or the
   escape.

   - Index 0: the differential is 0 and no sign bit follows.
   - Index 1 to 118: with quant 1, two more bits e follow and the magnitude is
     ``4*index + e - 3``. With quant 2, one more bit e and ``2*index + e - 1``.
     Otherwise the magnitude is the index. A sign bit follows (1 is negative).
   - Escape: 10 bits of magnitude with quant 1, 9 with quant 2, 8 otherwise,
     then a sign bit.

#. If ``coded`` is 1, AC symbols from scan position 1 on, until a symbol with
   last set.

An inter block reads AC symbols from scan position 0 on, if ``coded`` is 1.
Otherwise it reads nothing and all of its coefficients are 0.

An AC symbol is a code from the AC table, which gives (run, level, last) or the
escape.

- A plain code is followed by a sign bit.
- The escape is followed by the escape mode: ``1`` mode 1, ``01`` mode 2,
  ``00`` mode 3.
- Mode 1: a plain code with its sign follows. Its level is increased by the
  largest level that the table has for the same run and last.
- Mode 2: a plain code with its sign follows. Its run is increased by the
  largest run that the table has for the same level and last, plus 1.
- Mode 3: last (1 bit) comes first. At the first mode-3 escape after reset or
  PICTURE the level size code and a 2-bit run size field R follow, and the
  level size and the run size ``R + 3`` hold until the next PICTURE. Then run
  (run size bits), sign (1 bit) and level (level size bits) follow.
- The level size code is chosen by ``level_code`` of the active set. With
  ``level_code`` 1 (the picture's PQUANT is 1 to 7, or DQUANTFRM is 1), three
  bits give a size of 1 to 7, and ``000`` followed by two bits v gives
  ``8 + v``. With ``level_code`` 0 it is unary: ``1`` gives 2, ``01`` gives 3,
  and so on to ``000001`` for 7, and ``000000`` gives 8.
- The escape code after an escape mode 1 or 2 is an error. It consumes the
  first escape, its mode bits and the second escape code, and nothing more.

The symbol's position is the current scan position plus its run. The level,
with its sign, is written at that position of the block's scan, and the scan
position moves to the next one. A position past 63 is an error, and the symbol
is dropped. An error ends the block at that symbol. The bits of the symbol are
consumed, the error flag is set in the result and the error counter counts
it, and the rows are sent with what was decoded before. The block is still
predicted and leaves its predictors. The stream position
after an error is as the syntax above reads it, so the sequencer must realign.

Levels are saturated to the 12-bit range, -2048 to 2047, when written.

Scans and prediction
~~~~~~~~~~~~~~~~~~~~

Inter blocks use the inter 8x8 scan. An intra block uses the intra zigzag scan
when ``acpred`` is 0, the vertical scan when ``acpred`` is 1 and it predicts
from the left, and the horizontal scan when ``acpred`` is 1 and it predicts
from the top. The scan tables are in the specification.

Every intra block predicts its DC. Its neighbours are the blocks to the left
(A), top left (B) and top (C) in the picture, counting blocks inside the same
macroblock. A chroma block's neighbours are the chroma blocks of the same kind
in the neighbouring macroblocks.

- The DC step of quantizer q is 2q for q of 1 or 2, 8 for q of 3 or 4, and
  q/2 + 6 (integer division) otherwise.
- A neighbour's DC is scaled to the block's quantizer where they differ:
  ``(v * step(qn) * S(step(q)) + 0x20000) >> 18``, with an arithmetic shift and
  ``S(i) = (2^18 + i/2) / i`` in integer division.
- With A and C available, B is its scaled DC if available, else 0. The block
  predicts from the top when ``|B - A| < |B - C|``, else from the left, so a
  tie predicts from the left.
- With only A available it predicts from the left, with only C from the top.
  With neither, the predicted DC is 0 and the direction counts as left, with
  nothing to add.
- The DC is the predicted DC plus the differential, saturated to 12 bits.

With ``acpred`` 1 and the predicting neighbour available, the neighbour's first
row (from the top) or first column (from the left), positions 1 to 7, is added
to the block's, each saturated to 12 bits. Where the quantizers differ, each
value is scaled first: ``(v * d(qn) * S(d(q)) + 0x20000) >> 18`` with
``d(q) = 2q - 1``.

The predictors that a block leaves are its final DC, first row and first
column, after prediction and saturation. Inter blocks leave none.

The availability flags are the sequencer's. It may set them only where the
neighbour is an intra block of the same picture that the block has decoded,
and, because the block keeps some neighbours in registers, only under these
rules:

- ``left`` of Y0 and Y2, Cb and Cr: the previous macroblock decoded was the
  left neighbour in the same row, and it sent the matching intra block (Y1,
  Y3, Cb, Cr).
- ``left`` of Y1 and Y3: Y0 and Y2 of the same macroblock were sent as intra.
- ``top`` of Y2 and Y3: Y0 and Y1 of the same macroblock were sent as intra.
- ``top`` of Y0, Y1, Cb and Cr: the macroblock above was intra and sent the
  matching block (Y2, Y3, Cb, Cr), and no other macroblock of the same column
  was sent since.
- ``corner`` of Y0, Cb and Cr: the ``top`` of the previous macroblock's Y1
  (for Y0), Cb or Cr was set, and that macroblock was the left neighbour.
- ``corner`` of Y1: ``top`` of Y0 of the same macroblock was set.
- ``corner`` of Y2: ``left`` of Y0 of the same macroblock was set.
- ``corner`` of Y3: Y0 of the same macroblock was sent as intra.

The neighbour quantizers are the quantizers that those blocks were decoded
with.

BITPLANE and FLAG commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

BITPLANE decodes one macroblock-flag plane of ``width`` x ``height`` flags from
the stream into flag plane 0, 1 or 2. Plane 3 reads nothing and returns
``0x80000000``. It
reads INVERT (1 bit) and the IMODE code, then the plane in that mode.

========= ====== =======================================================
IMODE     Code   Coding
========= ====== =======================================================
0 raw     0000   none: the plane is marked raw
1 norm2   10     pairs
2 diff2   001    pairs, then the differential
3 norm6   11     tiles of six, then residual columns and rows
4 diff6   0001   tiles of six, then the differential
5 rowskip 010    row skip
6 colskip 011    column skip
========= ====== =======================================================

- Flags are numbered in raster order, index ``y * width + x``.
- Pairs: with an odd flag count, flag 0 is sent first as one bit. Then each
  pair of flags in index order has a code: ``0`` is 00, ``100`` is 10, ``101``
  is 01 and ``11`` is 11, the first flag of the pair first.
- Tiles of six: with ``height`` a multiple of 3 and ``width`` not, the tiles
  are 2 wide and 3 high, else 3 wide and 2 high. The tiles cover the
  rightmost columns and the bottom rows. The ``width mod`` (tile width)
  leftmost columns are residual columns, and the ``height mod`` (tile height)
  top rows of the other columns are residual rows. The tiles come in raster
  order, each as a code from the tile table, whose value holds the tile's
  flags row by row, bit 0 first. Column skip of the residual columns follows,
  then row skip of the residual rows. A residual row with no flags (a plane
  one or two flags wide) still has its skip bit.
- Row skip: for each row, a bit 0 means the row is all 0. A bit 1 is followed
  by one bit per flag, left to right. Column skip is the same by columns, top
  to bottom.
- The decoded plane D gives the flags as ``D xor INVERT``, except in the
  differential modes, where each flag F is ``D xor P``. P is INVERT for the
  first flag, the flag to the left in row 0, the flag above in column 0, and
  elsewhere the flag to the left where it equals the flag above, else INVERT.

The result is ``[31]`` error (plane 3 only), ``[6:4]`` IMODE, ``[1]`` raw
and ``[0]`` INVERT. In raw mode the sequencer reads the flags from the stream itself.

FLAG returns flag ``index`` of a plane as ``[0]``, and ``[1]`` set where the
plane was last decoded as raw (``[0]`` is then 0). An index past the plane, or
plane 3, returns ``0x80000000``. The range is that of the active set. A FLAG
after a BITPLANE of the same plane in the same picture returns the new flag,
whether or not that BITPLANE ended in an error.

A plane's flags belong to the picture that decoded them. A FLAG of a plane
that was not decoded since the last PICTURE or core reset returns
``0x80000000``, as an index past the plane does. The APB reset alone does not
change this. Release 1.2 returned an unknown value in ``[1:0]`` for a plane
never decoded since reset, and the old flag for a plane decoded in an earlier
picture.

APB registers
-------------

The APB port is an APB3 slave on ``pclk``. Every access takes one wait state
(``pready`` is high in the second cycle of the access phase), and ``prdata`` and
``pready`` come from registers. An access to an address that is not listed
completes with ``pslverr`` high, writes nothing and reads 0.

======= ========== ==== ========================================== ===========
Address Name       Type Fields                                     Reset
======= ========== ==== ========================================== ===========
0x000   ID         RO   ``0x50560103``                             
0x004   SIZE       RW   ``[6:0]`` width in macroblocks (1 to 120),  ``0x00440078``
                        ``[22:16]`` height (1 to 68)
0x008   CODING     RW   ``[1:0]`` ac_luma, ``[5:4]`` ac_chroma,     0
                        ``[9:8]`` ac_inter, ``[12]`` dc_set,
                        ``[16]`` level_code
0x010   COMMIT     RW   write: ``[0]`` 1 commits; read: ``[0]``     0
                        busy
======= ========== ==== ========================================== ===========

A write to ID completes without ``pslverr`` and changes nothing.

The low byte of ID counts the block's functional revisions.

======== ======= ==========================================================
ID       Release Change
======== ======= ==========================================================
50560100 1.0     first release
50560101 1.3     FLAG of a plane not decoded since the last PICTURE or core
                 reset returns 0x80000000
50560102 2.1     read-and-clear of STATUS counter 0
50560103 6.1     the changes of release 6.0, whose ID still read 50560102:
                 the VC-1 DC prediction direction (a tie of the gradients
                 and an intra block with neither neighbour predict from the
                 left) and escape mode 3 syntax, with CODING bit 16 for its
                 level size code
======== ======= ==========================================================

AC coding sets are 0 high motion, 1 low motion, 2 mid rate, 3 high rate. DC set
0 is low motion and 1 high motion. Width and height outside their ranges give
an undefined bitplane decode. Unused bits are ignored on write and read 0.

A write of COMMIT with bit 0 set copies SIZE and CODING into the commit holding
registers and opens a handshake to the core, which copies the set into its
pending set. COMMIT reads busy until the core has taken the set and the
handshake has closed. A COMMIT write while busy is held with ``pready`` low
until the handshake has closed. SIZE and CODING can be written at any time.

The sequencer issues PICTURE to make the pending set active. To give each
picture its own set, it commits a picture's set only after the previous
PICTURE has returned its result, and issues the picture's PICTURE only after
COMMIT reads idle.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. Each must be held low for at least 80 ns, which is 4 cycles of ``pclk``
and 6 of ``clk``.

- Core reset alone: decode stops, the command queue, window, banks and
  coefficient FIFO empty, and the counters clear. The active and pending sets
  return to the reset values of SIZE and CODING, and the escape sizes are
  forgotten. ``bs_ready``, ``cmd_ready``, ``res_valid`` and ``coef_valid`` are
  low from the reset's start until 2 cycles after its end. ``bs_ready`` and
  ``cmd_ready`` rise at the third rising edge of ``clk`` after ``rst_n``
  rises. The stream restarts with the next beat accepted. A core reset ends
  the picture. No availability flag after it may refer to a block decoded
  before it. The APB registers keep their values. A commit
  whose handshake was open is served after the reset, and the core then holds
  that set as pending.
- APB reset alone: SIZE and CODING return to their reset values, and an access
  in progress is dropped. ``pready`` stays low during the reset and for the
  first cycle after it. The APB port leaves reset on the second rising edge of
  ``pclk`` after ``presetn`` rises, so an access whose setup phase ends at the
  first rising edge after the release completes with two wait states, and
  later accesses with one. The core goes on decoding with its sets. A commit whose
  handshake was open is still taken by the core, with the values that were
  committed, and COMMIT reads busy until it has been taken, as without the
  reset. The sequencer can therefore poll COMMIT after an APB reset before it
  issues the next PICTURE.
- Both together: everything above, except that a commit whose handshake was
  open is dropped and the core keeps the reset values. A COMMIT write that an
  APB reset cuts off before it completes opens no handshake.

At power-up both resets must be asserted together, because the commit handshake
is cleared only while both are low.

The first access after a reset may start in the first cycle after the reset
ends, and is completed once the logic is out of reset, because the port
accepts no transfer before that.
