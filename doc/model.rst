Reference model and test cases
==============================

The reference model in ``model/`` decodes a stream and a command list as the
ports of Puffin-VLD would, and gives every result and every coefficient row. It
is plain Python 3.11 with the standard library only, and it reads the same
table files as the RTL generator (``tables/*.tbl``). An encoder beside it turns
a symbol-level description of a picture into a stream and a command list.
``tests/gen_cases.py`` uses both to write the testbench cases into
``tests/cases/``.

Model
-----

======================= ========================================================
Module                  Content
======================= ========================================================
``puffin_model.py``     command execution, results and masks, counters, DC and
                        AC prediction by picture position, availability checks
``blocks.py``           DC differential and AC symbol syntax, escape modes 1 to
                        3, errors
``prediction.py``       DC step, quantizer scaling, direction rule, saturation
``bitplane.py``         BITPLANE decode in every IMODE
``tables.py``           table file reader, largest level and run for the escapes
``bits.py``             bit reader and writer
``commands.py``         command words, parameter sets, the ID value
``encoder.py``          stream and command encoder, sequencer availability flags
``casefile.py``         stream padding, encoder cross-check, case file writer
======================= ========================================================

The model covers every command of the specification. Blocks decode with all
three escape modes, DC escapes, both errors and 12-bit saturation. The mode-3
sizes are read at the first mode-3 escape after reset or PICTURE, with the
level size code that ``level_code`` (CODING bit 16) of the active set selects,
and the reset set gives the unary code. Prediction keeps the
final DC, first row and first column of each intra block in a map keyed by block
position in the picture, so it does not copy the design's registers. STATUS
counters 1 to 3 are modelled. Counter 0 is a measured figure, so its result has a
zero mask. The model knows counter 0 only where it must be 0, after a core
reset or a read-and-clear and before the next BLOCK with symbols, and gives it
with a full mask there. A STATUS with bit 2 set is a read-and-clear for
counter 0 and a plain STATUS for counters 1 to 3.

A FLAG reads a plane only in the picture that decoded it. The model forgets
the three planes at every PICTURE and at the core reset, with which each
segment starts, and a FLAG of a plane that it does not hold returns
``0x80000000`` with a full mask, as an index past the plane does. The APB
reset alone does not reach the core, so the model has nothing for it. In
release 1.2 the model kept the planes across pictures, gave a plane never
decoded since reset the mask ``0xFFFFFFFC``, and stopped the generator on a
FLAG after a PICTURE that changed the size.

This FLAG behaviour came with release 1.3. At that release (commit 9817414)
the changes of the model, the generator, its tests and the cases were
patches applied to a copy, and ``model/`` and ``tests/`` stayed as released.
The patches are in that commit.

Every BLOCK is checked against the sequencer rules for the availability flags
before it is decoded. A flag may be set only where the rule of the
specification holds and the neighbour is an intra block of the same picture
that ended without an error, and the neighbour quantizer field must equal the
quantizer that the neighbour was decoded with. A case that breaks a rule stops
the generator, because the design may then decode it differently.

The encoder is written separately from the decoder. It picks codes from the
table files in the forward direction, chooses escape modes as a VC-1 encoder
would (plain, then mode 1, mode 2 and mode 3) unless a mode is forced, and
derives the availability flags from picture position as a sequencer would.
Each picture gets its mode-3 level and run sizes from the case, by default the
largest that its level size code has (11 and 6 for the three-bit code, 8 and 6
for the unary code). A level too large for them stops the generator, so the
pictures with levels above 255 use the three-bit code.
The generator decodes every case again with the model and compares each GET,
ALIGN, BITPLANE and BLOCK result with what the encoder wrote, so a round trip
checks both sides.

Cases
-----

Each case folder follows the test plan. Some details that the plan leaves to
the writer:

- ``coefs.hex`` has two lines a row, the 128-bit data and then the 16-bit
  ``{tag, 7'b0, last}`` word.
- ``segments.hex`` has five lines a segment. The first result row is the index
  of the first result, which equals the first command.
- STATUS counter 0 has mask 0, except where the model knows it is 0, and
  every other mask is ``0xFFFFFFFF``. Up to release 1.2 a FLAG of a plane
  never decoded since reset had mask ``0xFFFFFFFC``.
- Each segment stream is padded with random bits to at least 256 bits past the
  last bit that a command reads, rounded up to a whole beat.
- Every segment ends with STATUS 0. Every case has a PICTURE and at least one
  block.
- ``notes.txt`` names the generator and holds the summary line of the case.

Four cases end with parts that the plan does not name:

- tables: two pictures that sweep the DC tables of both DC sets. Every code
  is sent at quant 1 and at quant 2, once with its extra bits and sign all 0
  and once all 1, in blocks without neighbours so that the DC leaves as coded.
- edges: pictures one and two macroblocks wide whose macroblocks send only
  some of their blocks. A block's top neighbour is then at most three blocks
  back, and the design still holds it when the block arrives.
- edges: two segments for the prediction direction, each from a core reset.
  The first commits SIZE 4 x 4 and CODING 0, and Y3 of macroblock (0, 0) sees
  A = 3, C = -3 and no corner (command ``0x6037c00009884200``). Its DC must be
  4, with its ACs in the vertical scan and Y2's first column added. Ties with a
  corner, with equal DCs, made by scaling and between Cb blocks follow. The
  second opens with the AC-predicted Y0 ``0x6001c00006000000``, whose levels
  must land at column 0, rows 1 to 3. AC-predicted blocks beside inter blocks
  and at the edges of a 3 x 2 picture follow.
- escapes: a picture for every level size of both codes (1 to 11 three-bit,
  2 to 8 unary), with the four run sizes in turn. Each picture's first mode-3
  escape, which reads the sizes, is in its second block, and the blocks after
  it use the same sizes. Two segments from a core reset follow. The first commits
  CODING ``0x00010000`` and sends the inter block ``0x607080000a000000``, whose
  escape must give +19 at inter scan position 2 (result ``0x00070001``) and
  take 18 bits after the escape code. The second reads new sizes with the
  unary code of the reset set before its first PICTURE.
- stalls: a picture of 24 macroblocks with 8 to 40 AC symbols in every block,
  for the stretch in which the bench stalls ``coef_ready`` alone.

The reads of counter 0 that release 2.1 added to the workload, shortblk,
stalls, apb and resets cases are listed in the verification plan, section
"Reads of counter 0".

Two cases read planes that the active picture has not decoded, which
release 1.3 added. The other cases read a plane only in its own picture.

- bitplane: a FLAG right behind the raw BITPLANE of each size, and a picture
  of 9 x 4 that first reads the three planes of the pictures before it and
  reads them again after a BITPLANE of plane 3. A STATUS right behind its
  PICTURE leaves the bitplane unit idle while the PICTURE clears the planes.
  A plane of 60 x 34, which fills words 0 to 254, is then read after a
  PICTURE of 120 x 68 inside and past its old end, before and after a new
  BITPLANE. The first segment ends with a Diff-2 plane of 120 x 68 that the
  testbench cuts with a core reset, and the second segment opens with FLAGs
  of that plane and of plane 0.
- resets: segments 3, 7, 11 and every fourth after them open with a FLAG of
  the plane that the segment before decoded, since the testbench resets the
  core alone in mid-traffic ahead of them.

The generator is deterministic. Each run has its own seed, so one case can be
written alone (``python3 tests/gen_cases.py NAME``) without changing the
others. ``tests/test_model.py`` regenerates all cases into a scratch folder and
fails if a committed file differs, replays every committed case from its files,
and checks the coverage that each run claims. It also holds the model's ID
value to the RTL and to both testbenches. The upper three bytes come from
``ID_PART`` in ``rtl/puffin_apb.v`` and the low byte from the tie outputs of
the sky130 revision wrapper, where a bit is 1 when its cell drives it from
``HI``, and from the constant of the IHP wrapper. The test was seen to fail
with bit 1 of the sky130 wrapper moved to ``HI``. The tests of counter 0
were seen to fail at release 2.1 with a model in which any block left
counter 0 known, and with a read-and-clear of any counter.

Sizes
-----

The testbench runs every case in Verilator on the 38,000-cell design in under
40 s together. We size each case to about 25,000 cycles of decode at most. The
generator prints an estimate for each case into its ``notes.txt``, made with
these assumptions:

- one AC symbol or bitplane code a cycle, one more cycle for an escape,
- up to 6 cycles a block change and at least 8 cycles a block, for its rows,
- 3 cycles a header read or FLAG, and one cycle a bit for skip-coded lines.

The workload is fixed by the throughput target. At 40 Mbit/s and 30 frames a
second, a 1920 x 1088 picture of 8,160 macroblocks gets 163.4 bits a
macroblock. The generator scales the mean symbol count of the coded blocks and
bisects until the 150 macroblocks average within half a bit of 163.

The table gives the committed cases. The timing case runs inside the
shortblk run, and its seed follows those of the other cases, so adding it
changed none of them.

======== ====== ======== ====== ==== ======== ==========================
Run      Beats  Commands Rows   Sets Segments Estimated cycles
======== ====== ======== ====== ==== ======== ==========================
workload 194    1359     7200   1    1        10,900 (163.4 bits a MB)
headers  70     686      48     1    1        2,100
tables   462    3060     22976  6    1        24,500
escapes  291    602      3872   24   3        6,400
bitplane 376    833      96     17   2        23,100
shortblk 273    1715     11568  3    3        15,900
inter    69     735      3648   4    1        5,200
edges    224    654      4328   9    3        7,300
apb      146    360      2016   6    1        8,600
resets   343    1800     6144   64   48       14,000
stalls   246    949      4992   3    1        10,800
timing   108    718      984    29   29       2,900
======== ====== ======== ====== ==== ======== ==========================

The bitplane case holds the two largest planes (120 x 68 and 119 x 67) in tile
and skip modes only, with few coded lines, because pair modes on a full plane
would take about 4,000 cycles each. The Diff-2 plane of 120 x 68 that ends its
first segment is the exception. The estimate counts its 4,100 cycles, but the
core reset cuts it after about 40.

The resets case has 48 short segments of one or two pictures. The testbench
alternates core and combined resets at the segment boundaries and starts each
one in a later cycle of a commit handshake, which closes about 11 ``clk``
cycles after the COMMIT write. Each reset kind then gets 24 boundaries, about
twice what the sweep needs, and the 64 parameter sets give the APB resets as
many commits.

Release 2.1
-----------

At release 2.1 the changes of the model, the generator, its tests and the
cases were patches (``eco/clear_model.patch`` and ``eco/clear_tests.patch``)
applied to the copy ``build/clear_eco``, and ``model/`` and ``tests/`` stayed
those of release 2.0. ``make test-model-clear`` ran the model tests on that
copy. The patches and the target are in commit 0027dd0.

Release 3.0
-----------

Release 3.0 rolled the release 2.1 model, generator, tests and cases into
``model/`` and ``tests/`` (cee9cf3), and ``make test-model`` runs the tests
in CI. The speed changes of release 3.0 changed no cycle count and left the
model, the table files and the cases as they were. The VLC tables of the RTL
were generated again from the same table files.

Readings of the specification
-----------------------------

Where the specification is silent we took the reading that a VC-1 decoder
user would expect. These must be settled in the specification. The cases
depend on readings 1 to 4 and 8. Release 1.3 settled reading 7.

#. A Norm-6 residual row with no flags (width 1 or 2, odd height, tiles 3 wide)
   still has its row-skip bit. The bitplane case has such planes (1 x 1 and
   2 x 1).
#. After an error, the AC symbol count in the result counts the symbols written
   to the block. The dropped symbol is not counted.
#. An escape code after an escape mode 1 or 2 consumes the first escape, the
   mode bits and the second escape code, and nothing more.
#. STATUS counter 1 counts every BLOCK when its result is produced, including
   blocks that end with an error and inter blocks without symbols.
#. A block that ends with an error is still predicted, and it leaves its
   predictors. The cases give such blocks no availability and no AC
   prediction, and no later block uses them.
#. FLAG checks its index against the width and height of the active set.
   Since release 1.3 a plane is read only in the picture that decoded it, so
   this is also the size of the plane. The cases of release 1.2 never read a
   plane after a PICTURE that changed the size.
#. Settled in release 1.3: a FLAG of a plane not decoded since the last
   PICTURE or core reset returns ``0x80000000``. Release 1.2 read it as out of
   range as for a decoded plane, and otherwise as 0 in bits 31 to 2.
#. BITPLANE of plane 3 returns ``0x80000000``.
#. Neighbour quantizer fields of 0 are taken as 1, as for ``quant``. The cases
   never send 0 with its flag set.
#. The top rule asks only that the matching block above was intra. The
   sequencer in the encoder is stricter and takes the top only from a
   macroblock whose blocks were all intra.
#. Availability flags of an inter block must be 0. The model rejects others.

Not covered
-----------

- Register reads, unmapped addresses, commit while busy and the reset timing
  are driven by the testbench. The cases only supply the parameter sets.
- BLOCK commands with non-zero reserved bits, ``mb_x`` above 119 or blocks
  outside the picture size. The other commands are sent with non-zero ignored
  fields in the headers case.
- Counter wrap at 2^32, and bit positions past 2^32.
- Width and height outside their ranges, which give an undefined bitplane.
- A mode-3 escape with a level of 0.
