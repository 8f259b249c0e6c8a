Bitplane decoder
================

``puffin_bpl`` decodes one macroblock-flag plane per BITPLANE command into its
flag plane and answers FLAG commands from the three planes. It owns the bit
window from ``bpl_start`` to ``bpl_done`` and holds no flags of its own apart
from a raw marker and a decoded marker per plane. The stream syntax and the result formats are
those of *Puffin-VLD interface*.

Flag store
----------

The three planes share ``puffin_mem_flag``, one access a cycle at one address,
with plane p in byte p of the word. Flag i of a plane, with i = y * width + x,
is bit i mod 8 of word i / 8. A 120 x 68 plane takes words 0 to 1019. Bits past
the last flag of the last word are left as they come and are never read,
because a FLAG past the plane returns the error word.

A raw plane writes nothing. The unit sets the plane's raw marker instead, and
every other mode clears it.

Each plane also has a decoded marker, set in the cycle of ``bpl_done`` by a
BITPLANE of that plane in every mode, an error included. The core reset and
``pic_clear`` from the control unit, one cycle after a PICTURE is taken, clear
all three. ``pic_clear`` is part of the unit's clock gate enable, so the clear
is clocked. A FLAG of a plane whose marker is clear returns the error word,
because the store may hold flags of an earlier picture, of another size, or
none at all. The APB reset does not reach the markers. Release 1.2 had no
decoded markers.

We capture read data in the cycle after the read with only the plane select in
front of the register, since the sky130 macro delivers it after the falling
edge. A read-modify-write therefore takes three cycles (read, capture, write),
and a plain word write takes one.

Decode
------

Every mode first reads INVERT and the IMODE code in one cycle. The flags are
then stored as D xor INVERT in the plain modes and as D in the differential
modes, which finish with a raster pass.

============ ================================================================
Mode         Passes
============ ================================================================
raw          marker only
Norm-2       one pair a cycle into the plane
Norm-6       one tile a cycle, then residual columns, then the residual row
row skip     up to eight flags a cycle, a skip bit together with the first
             flags of its row
column skip  fill the plane with INVERT, then one flag a cycle, writing only
             the flags decoded as 1
Diff-2       as Norm-2, then the differential pass
Diff-6       as Norm-6, then the differential pass
============ ================================================================

Flags reach the store through per-row accumulators, one for each row of a
tile (three for 2 x 3 tiles) and one shared by the raster modes. An
accumulator keeps the partial word of its row with a mask of the bits that it
owns. A finished word goes to that row's write slot, and a small engine writes
the slots in order. A word that the accumulator owns whole is written plainly.
A word shared with another row, with the residual columns or with the residual
row is merged by read-modify-write, so the order of the three streams of a
Norm-6 plane does not matter.

The tiles cover the plane right of the residual columns and below the
residual row. The residual columns then take one read-modify-write per flag,
at most 2 x 68, and the residual row is written like one row of row skip.
Column skip is the only mode that pre-fills the plane, because consecutive
flags of a column lie in different words. A column whose skip bit is 0 then
costs one cycle.

The differential pass reads each word once and writes it back once, which
fills the single port at two cycles a word, so it works on four flags a cycle.
The previous 120 flags sit in a shift register that moves by four, and the
flags above are four taps from ``120 - width`` on. Below width 4 the flag above
can lie among the same four, and the chain takes it from there. In the first
cycle of a word the pass reads the next word, and in the second it writes the
word before.

Window use
----------

``bpl_len`` is 0 in every cycle that reads no stream bits, including the
cycle of ``bpl_start``, the fill, the tile-row ends, the differential pass and
the cycle of ``bpl_done``. When a symbol would finish a word whose slot is
still busy, the unit holds its length at 0 for that cycle. With ``win_ok`` low
it consumes nothing and keeps its state. The longest length is 13 bits (a
tile code). The longest stretch without a stream bit is the differential pass,
about 2,050 cycles for a full plane, and the column-skip fill takes 1,020.

The length path from ``win_bits`` is the tile code match, the pair, IMODE and
skip decodes, and the select between them. The tile lengths are generated as a
flat OR of code prefixes (``scripts/gen_tile_rtl.py``), an AND of up to 12
window bits and an OR of up to 10 prefixes, and the slot checks that gate a
length come from registers. In a scratch synthesis at ss that asked for the
length 2.8 ns after the window, the path was 9 to 11 cells of two or three
inputs, 2.7 to 2.8 ns.

For the 12.0 ns grade the unit keeps the width and height of the active set in
registers of its own, and the row tap, 4 - width, the plane size and the word
of the last flag follow them one cycle behind. The active set does not change
during a command, so they are ready in time. The fill and the differential
pass end on an equality test, and the column update is one add. Paths then no
longer start at the control unit's active set.

Cycle counts
------------

A count is the number of cycles from the cycle of ``bpl_start`` to that of
``bpl_done``, with ``win_ok`` held high, so a raw plane, whose ``bpl_done``
comes three cycles after ``bpl_start``, counts 3. A 120 x 68 plane has 3 x 2
tiles and no residual flags. A 119 x 66 plane has 2 x 3 tiles and one residual
column.

============ ============ ============ ======================================
Mode         120 x 68     119 x 66     Depends on
============ ============ ============ ======================================
raw          3            3
Norm-2       4,084        3,934        flags / 2
Diff-2       6,127        5,901        flags / 2 + flags / 4
Norm-6       1,401        1,755        tiles, slot stalls, residual flags x 3
Diff-6       3,444        3,722        as Norm-6, plus flags / 4
row skip     1,025        1,047        words plus rows
column skip  1,146        1,107        plane of zeros: words plus columns
column skip  14,280       13,848       half the flags set
column skip  25,506       24,550       every flag set: words + 3 x flags
============ ============ ============ ======================================

Only column skip depends on the content. Every flag decoded as 1 costs a
three-cycle read-modify-write, which the unit overlaps with the zero flags
that follow it.

A FLAG reads its word in the cycle of ``flag_start``, and ``flag_done`` comes
three cycles later. The index is compared with the plane size, the active
width times height, which the unit keeps in registers of its own.
A FLAG issued in the cycle after ``bpl_done`` sees the new plane, because
``bpl_done`` waits until the last write has been made.

Special cases
-------------

- The raw and decoded markers are cleared by the core reset, so a plane never
  decoded since reset returns the error word. In release 1.2, without decoded
  markers, such a FLAG read 0 in ``[1]`` and whatever the store held in
  ``[0]``.
- Sizes outside 1 to 120 by 1 to 68 give an undefined plane, but the decode
  always ends.
