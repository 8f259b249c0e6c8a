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
length. The shifter has five levels for shifts of 1 to 16 and a sixth that
only serves a shift of 32, where the result is ``{window[31:0], look-ahead}``.
Refill therefore never enters the loop. A slot is freed when the read pointer
leaves it, and ``bs_ready`` is registered from the slot count.

After reset the window fills in two steps of 32 bits. ``win_ok`` is high when
the window is full and the ring holds at least 32 more bits, so any length up
to 32 can be consumed without reading past the stream. The window is never
partly filled again after the first fill.

The window register and each ring slot have their own ``puffin_clock_gate``.
The window clock runs only while it fills or ``win_ok`` is high, and a slot
clock only in the cycle that writes a beat into it.

Bit-pointer loop
----------------

The loop runs from the window register through the code match, the length of
the matched entry, the owner select and the shifter back into the window
register. Everything that only depends on registers is set up beside it:
the one-hot table select, the position of the escape mode bits, the length
of a second escape cycle, the owner select and the look-ahead.

We kept the encoded six-level shifter, because the loop has far more than the
1 ns that would call for a one-hot length select. Figures at
ss_100C_1v60 with 0.4 ns uncertainty and 5% derate, on the front end alone:

=============================================== ==============
Run                                             Loop slack
=============================================== ==============
synthesis, area recovery on, ideal clock        -0.15 to 0.33 ns
synthesis for speed, ideal clock                4.34 ns
placed, clock tree built, after timing repair   1.8 to 2.5 ns
=============================================== ==============

In the placed path the window flop's clock to output takes 0.70 ns, the match
and length 5.5 ns, the owner select and shifter 3.9 ns and setup 0.30 ns. The
synthesis figure moves with how much slack the area recovery spends, so it is
the placed figure that counts. Scan flops were not swapped in for these runs.

Table match
-----------

``scripts/gen_vlc_rtl.py`` reads the eight AC and four DC table files and
writes one match module per table plus ``puffin_vlc_tables``, which combines
them under the one-hot select. Run it again whenever a table file changes,
and use ``--check`` to see that the committed RTL matches the tables.

The generator stops on a table that is not a complete prefix code, on more or
less than one escape code, and on any entry that does not fit in 32 bits:

- an AC code and its sign,
- an AC escape code with two mode bits and the five mode-3 size bits,
- a DC code with the extra bits of quantizer class 1 and its sign,
- a DC escape code alone, and 10 magnitude bits with the sign.

Every AC entry carries its length with the sign, run, level and last, the
level for escape mode 1 (level plus the largest level of the same run and
last) and the run for escape mode 2 (run plus the largest run of the same
level and last, plus 1). The sign bit is taken at the entry's own position.
Every DC entry carries its index, its length for each of the three quantizer
classes and the three bits after the code. The escape entries have length 0,
and the decoder adds the escape length.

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
                                            the mode-1 column
AC mode 2    code and ``01``                table code with sign, run from the
                                            mode-2 column
AC mode 3    code and ``00``, plus L and R  last, R + 3 run bits, sign,
             when no sizes are held         L + 4 level bits
DC           code                           10, 9 or 8 magnitude bits and sign
============ ============================== =================================

The mode-3 sizes are latched at the first mode-3 escape after reset and held
until ``pic_clear``. The length of each fixed second cycle is registered in the
first. An escape code in the second cycle of mode 1 or 2 ends the block with
an error after consuming that escape code alone, and a symbol whose position
passes 63 ends it after consuming its code and sign. Both end on an empty beat
with ``sym_error`` and are not counted in ``blk_count``.

Levels never need saturation in the decoder, because the widest mode-3 level
has 11 bits.

Symbol stream
-------------

Beats wait in a queue of 33 entries, the head in the output registers and 32
in a ring. The back end holds ``sym_ready`` low on a block's first beat until
a bank is free and until the block's scan order is known. With a shallow queue
the decoder then stopped between short blocks, and the workload run measured
turnarounds of up to 11 cycles. With 33 entries it runs ahead of the banks and
the same run measures 1.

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
