Front end
=========

The front end turns the stream and the sequencer's commands into results and
into the symbol stream of the back end. ``puffin_win`` holds the stream and the
aligned bit window, ``puffin_vlc`` decodes DC differentials and run-level-last
symbols, and ``puffin_ctl`` runs the command queue, the header reads and the
results. The behaviour at the block's ports is that of *Puffin-VLD interface*, and
the ports shared with other units are listed in *Units and their connections*.

Ports inside the front end
--------------------------

============== ========== ===== ==================================================
Signal         From       Bits  Meaning
============== ========== ===== ==================================================
win_owner      ctl        3     one-hot owner of the window: 0 VLC, 1 bitplane,
                                2 header reader
vlc_len        vlc        6     bits the decoder consumes at the next edge
hdr_len        ctl        6     bits a GET, SKIP or ALIGN consumes at the next edge
win_pos        win        32    bits consumed since reset
act_set        ctl        25    active parameter set, ``pending_set`` format
blk_valid      ctl        1     a BLOCK is offered to the decoder
blk_ready      vlc        1     the decoder's pending slot is free
blk_intra      ctl        1     from the BLOCK command
blk_coded      ctl        1     from the BLOCK command
blk_chroma     ctl        1     block field 4 or more
blk_quant      ctl        5     from the BLOCK command
vlc_own        ctl        1     ``win_owner[0]``
pic_clear      ctl        1     PICTURE executed, forget the mode-3 sizes
res_room       ctl        1     a block result will fit when the block ends
blk_first      vlc        1     a block consumed its first bits in the last cycle
blk_done       vlc        1     a block ended in the last cycle
blk_error      vlc        1     with ``blk_done``: it ended on an error
blk_count      vlc        7     with ``blk_done``: AC symbols decoded
============== ========== ===== ==================================================

Bit window
----------

Beats are written into a ring of two 128-bit slots, and a read pointer marks
the ring bit that follows the window. The 32 bits from the read pointer on
(the look-ahead) come from registers alone: the pointer's top three bits pick
two 32-bit words of the ring and its low five bits shift them. The window is
a 64-bit register with the next stream bit in bit 63.

Each cycle the window takes the top 64 bits of ``{window, look-ahead}``
shifted left by the consumed length, and the read pointer moves by the same
length. Refill therefore never enters the loop. A slot is freed when the read
pointer leaves it, and ``bs_ready`` is registered from the slot count.

After reset the window fills in two steps of 32 bits. ``win_ok`` is high when
the window is full and the ring holds at least 32 more bits, so any length up
to 32 can be consumed without reading past the stream. The window is never
partly filled again after the first fill.

The window register and each ring slot have their own ``puffin_clock_gate``.
The window clock runs only while it fills or ``win_ok`` is high, and a slot
clock only in the cycle that writes a beat into it. The window register maps
to plain flops behind its gate, so no enable multiplexer sits in the loop.

Bit-pointer loop
----------------

The loop runs from the window register through the code match, the length of
the matched code, the shift selects and the shifter back into the window
register. It must close in one cycle, because the decoder takes one symbol a
cycle. Everything that only depends on registers is set up beside it: the
one-hot table select, the position of the escape mode bits, the length of a
second escape cycle, the owner, ``win_ok``, the fill step and the look-ahead.

Release 3.0 reshaped the match and the shifter for the 12.0 ns grade, because
the loop's path through per-entry code hits, an owner select and an encoded
six-level shifter left too little slack at that period.

The window decodes each owner's length on its own, without waiting for an
owner select, into a one-hot byte select and a one-hot bit select. The owner,
``win_ok`` and the fill step come from registers and only gate these decodes,
and the gated selects of the three owners are ORed.

=============================== ======================== ==================
Cycle                           Byte select              Bit select
=============================== ======================== ==================
owner consumes n bits           ``n[5:3]`` (0 to 4)      ``n[2:0]``
fill step                       4 (32 bits)              0
no fill step, ``win_ok`` low    0                        0
=============================== ======================== ==================

The shifter is then two AND-OR levels. The byte select picks one of five
shifts of ``{window, look-ahead}`` by 0 to 32 bits in steps of 8, and the bit
select picks one of eight shifts of that by 0 to 7 bits.

``win_owner`` must be one-hot in every cycle. With no owner bit set and
``win_ok`` high, both selects are empty and the window loads zeros. ctl gives
the window to the header reader whenever the head is neither a BLOCK nor a
BITPLANE, so an owner always exists. Every length must also stay within 32,
the largest shift that the selects are built for.

The ring pointer logic sees the length as late as the shifter does, so each
of its tests compares the shift with a bound that does not wait for it. A slot
is freed when the shift reaches 128 less the pointer's offset in its slot,
and ``win_ok`` stays high when the shift is at most the unread ring bits
(including a beat taken in the cycle) less 32. ``win_pos`` adds the length
to its low six bits only, and the carry picks the upper 26 bits or their
increment, which is formed ahead.

The match side of the loop is described under `Table match`_. The bitplane
decoder's length path is described in section *Window use* of *Bitplane
decoder*.

In the 12.0 ns trial layout after the clock tree, the window unit's worst
endpoint was +0.081 ns before the release 3.0 changes to the window, the VLC
match and the bitplane decoder, and +0.622 ns after them. In the same trial
the length reaches the window about 5 ns after the window clock, down from
7.7 ns. These are placement estimates, not sign-off figures.

Release 5.0 changed nothing here. Built and repaired at 11.11 ns, the same
RTL kept +0.827 ns at the VLC and +0.982 ns at the window in sign-off, so the
one-hot length select over 0 to 32 was not needed (*Worklist and 11.11 ns
trial of release 5.0*).

Table match
-----------

``scripts/gen_vlc_rtl.py`` reads the eight AC and four DC table files and
writes one match module per table plus ``puffin_vlc_tables``, which combines
them under the one-hot select. Run it again whenever a table file or the
generator changes, and use ``--check`` to see that the committed RTL matches
the tables.

The generator stops on a table that is not a complete prefix code, on more or
less than one escape code, on a field value too wide for its output, and on
any entry that does not fit in 32 bits:

- an AC code and its sign,
- an AC escape code with two mode bits and the mode-3 header at its
  longest (last, the six-bit unary level size code and the run size),
- a DC code with the extra bits of quantizer class 1 and its sign,
- a DC code and the three bits after it,
- a DC escape code alone, and 10 magnitude bits with the sign.

Every output bit of a match module is a flat OR of code prefixes, each prefix
being an AND of leading window bits. The generator picks the fewest prefixes
that together cover exactly the codes that set the bit. Because the code is
complete and prefix-free, it can check each cover against every code of the
table, and it stops when a prefix runs past a code or a cover takes a wrong
code. The same covers give one wire per code length, and the AC sign and the
DC tail are the window bits after the code, selected by those wires.

AC match outputs:

============== ===== =========================================================
Output         Bits  Value
============== ===== =========================================================
len            6     code length plus the sign bit, 0 for the escape
esc            1     the escape code
run            6     run
level          6     level
level_minus    6     level less one
last           1     last
run2           7     run for escape mode 2: run plus the largest run of the
                     same level and last, plus 1
level1         7     level for escape mode 1: level plus the largest level of
                     the same run and last
level1_minus   7     ``level1`` less one
sign           1     the bit after the code
============== ===== =========================================================

DC match outputs:

============== ===== =========================================================
Output         Bits  Value
============== ===== =========================================================
len1           6     length with quantizer class 1: code, two extra bits, sign
len2           6     length with quantizer class 2: code, one extra bit, sign
len3           6     length with any other quantizer: code and sign
esc            1     the escape code
index          7     index, 0 to 118
index_minus    7     index less one, 0 at index 0
tail           3     the three bits after the code
============== ===== =========================================================

The AC escape gives 0 in every other field, and the decoder adds the escape
code length and the mode bits. The DC escape and index 0 give the code length
alone in all three DC lengths. ``puffin_vlc_tables`` also gives the escape code
length of the selected AC table, which is a constant per table.

The select has 8 AC bits (coding set and intra or inter) and 12 DC bits (DC
set, luma or chroma, quantizer class 1, 2 or other). It is loaded when a block
starts and switches from the DC table to the block's AC table after the DC.

Escapes
-------

An escape takes two cycles. The first consumes the escape code and, for AC,
the mode bits. Because the escape code length of the selected table is a
constant, the mode bits are read at a position known before the match.

============ ============================== =================================
Escape       First cycle                    Second cycle
============ ============================== =================================
AC mode 1    code and ``1``                 table code with sign, level from
                                            ``level1``
AC mode 2    code and ``01``                table code with sign, run from
                                            ``run2``
AC mode 3    code, ``00`` and last, plus    run, sign and level bits of the
             the level size code and R      held sizes
             when no sizes are held
DC           code                           10, 9 or 8 magnitude bits and sign
============ ============================== =================================

The mode-3 sizes are latched at the first mode-3 escape after reset and held
until ``pic_clear``. The level size code is three-bit or unary by bit 23 of the
active set (``level_code``), and its length, 1 to 6 bits, is decoded from the
window bits after last, which sit at a position known before the match. Last
is registered in the first cycle, and so is the length of each fixed second
cycle. An escape code in the second cycle of mode 1 or 2 ends the block with
an error after consuming that escape code alone, and a symbol whose position
passes 63 ends it after consuming its code and sign. Both end on an empty beat
with ``sym_error`` and are not counted in ``blk_count``. The position and value
of that beat are taken from the symbol without waiting for the end check, so
they can hold what the failed symbol decoded. The back end reads neither on
an empty beat.

Levels and DC differentials
---------------------------

The match gives each level and DC index less one as well. Because -m equals
``~(m - 1)``, a negative table level is an inversion and no carry follows the
match. With quantizer class 1 the DC magnitude less one is the index less one
with the two extra bits appended, and with class 2 the index less one with
the one extra bit appended, so a negative DC differential is an inversion too.
The positive magnitude comes from the same fields with at most a two-bit
increment of the extra bits, so the DC path needs no adder. Index 0 gives 0
with no sign.

Mode-3 levels and DC escape magnitudes come straight from the window and are
negated in the usual way. Levels never need saturation in the decoder,
because the widest mode-3 level has 11 bits.

Symbol stream
-------------

Beats wait in a queue of 33 entries, the head in the output registers and 32
in a ring. The back end holds ``sym_ready`` low on a block's first beat until
a bank is free and until the block's scan order is known. With a shallow queue
the decoder then stopped between short blocks, and the workload run measured
turnarounds of up to 11 cycles. With 33 entries it runs ahead of the banks and
the same run measures 1.

Each ring entry (21 flops after synthesis) has a clock gate of its own,
``g_ring[n].u_gate``, which is open while the head holds a beat
(``out_count`` not zero) and the write pointer rests on the entry. A beat can
enter the ring only then, and the gate loses no write. The enable is taken
from these registers alone, because ``to_ring`` follows ``push`` out of the
code match and ``sym_ready`` from the back end and settles late in the cycle.
A gate's clock arrives ahead of the clock at its flops, which leaves the
gate's enable less of the cycle than the flops' own enable. ``to_ring``
therefore stays the entry's own enable.

On the workload at 12.0 ns the ring is written in 46% of the cycles and the
head holds a beat in 93%. One gate on ``out_count`` alone would save little,
while the gate of a single entry is open in 2 to 5% of the cycles.

Command flow
------------

Commands enter a queue of three entries, the head being the command that
executes. ``cmd_ready`` is registered and is low when the queue could be full
in the next cycle, or while a job waits in the job register. A BLOCK loads the
job register as it is accepted, and ``job_valid`` stays high until
``job_ready``.

============ ======================================================= =============
Head         Action                                                  Cycles
============ ======================================================= =============
GET, SKIP    consume 1 to 32 bits, result is the bits or 0           1
SHOW         result is the bits, nothing consumed                    1
ALIGN        consume ``-win_pos mod 8`` bits, result is that count   1
PICTURE      ``act_set`` takes ``pending_set``, ``pic_clear``         1
STATUS       result is the counter                                   1
unknown      result is ``0xFFFFFFFF``                                1
BLOCK        wait for ``blk_done``, result from the decoder           decode
BITPLANE     ``bpl_start``, wait for ``bpl_done``                     bitplane
FLAG         ``flag_start``, wait for ``flag_done``                   bitplane
============ ======================================================= =============

The one-cycle commands wait for ``win_ok`` where they read bits and for a
free result entry. The owner is the decoder while the head is a BLOCK, the
bitplane decoder while it is a BITPLANE, and the header reader otherwise.

BLOCK commands are handed to the decoder ahead of time. The decoder holds a
running block and a pending one. ctl offers the head if it is an unsent BLOCK,
otherwise the second entry if it is a BLOCK, otherwise the third if the second
was already handed over. A block is never offered past a PICTURE, which
changes the tables, and never past a command other than the head, so it can
only start once it owns the window. The decoder starts a block in the cycle
after its predecessor's last symbol, or in the cycle after it is offered when
idle.

Results leave through a queue of three, with ``res_valid`` and ``res_data``
from its head register. A block's result is pushed in the cycle after its last
symbol, so the decoder may decode only while that push will find room:
``res_room`` is high with at most one result queued, or two with no
``blk_done`` in the cycle.

Block turnaround
----------------

STATUS counter 0 holds the largest unstalled turnaround, saturating at 255.
ctl sees the decoder's events one cycle late (``blk_done`` for the last
symbol, ``blk_first`` for the first bits of the next block) and delays the
stall conditions by one cycle to cover the same cycles. A turnaround counts
when, in every cycle from the last symbol to the next block's first symbol:

- the queue holds a BLOCK that has neither begun nor ended,
- ``win_ok`` is high,
- ``coef_stall`` is low,
- the result port is not stalled (``res_valid`` high with ``res_ready`` low).

The last condition is ours. Without it a sequencer that stops taking results
fills the result queue, the decoder waits, and that wait would be counted. A
block without symbols neither starts nor ends a turnaround and cancels one that
is running.

Blocks that follow each other in the queue turn around in 1 cycle, because the
next block waits in the decoder's pending slot. A header read between two
blocks makes it 3: the result of the first block, the read, then the next
block's first symbol.

Reset
-----

Every control register has the asynchronous reset ``rst_n``, already
synchronized by the top. The active set resets to SIZE 120 x 68 and CODING 0,
the mode-3 sizes are forgotten, and ``bs_ready`` and ``cmd_ready`` rise at the
first edge after the reset ends. The window, the ring slots, the queue entries
and the symbol and result data registers have no reset, because they are
written before they are read.
