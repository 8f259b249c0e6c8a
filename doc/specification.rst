Puffin-VLD specification
========================

Puffin-VLD decodes the coefficient and bitplane layers of VC-1 for the video
decoder of the SoC. The design shipped on IHP SG13G2, and we port it to sky130hd
as a second source. It closes at 75 MHz (13.33 ns) at ss, 1.60 V, 100 C,
from release 3.0 the same layout also at 83 MHz (12.0 ns), and from release
5.0 at 90 MHz (11.11 ns), with about 38,000 standard cells and nine SRAM macros. One RTL serves both kits, and
only the memory and clock-gate wrappers differ. The build selects them.

The behaviour at the ports is specified in *Puffin-VLD interface*. This note gives
the structure, the memories, the clocks and the budgets that the RTL and the
layout are built to. The connections between units are in *Units and their connections*, the
floorplan in *Puffin-VLD floorplan and clocking* and the test plan in *Verification plan*.

Configurations
--------------

============== ============================== ==========================
Name           Kit                            Use
============== ============================== ==========================
puffin_vld     sky130A, sky130_fd_sc_hd       implemented to GDS
puffin_vld_ihp ihp-sg13g2                     reference, synthesized only
============== ============================== ==========================

The block is implemented flat, as one level. At this size a flat layout takes
minutes and needs no budgets between partitions. Synthesis keeps the unit
hierarchy so that reports and scan chains can be read by unit. The IHP netlist
must run the top-level testbench with the same results, rows and cycle counts
as the sky130 netlist.

Units and pipeline
------------------

Stream beats enter the bit window, which one consumer reads each cycle: the VLC
decoder, the bitplane decoder or the header reader. The VLC decoder sends
symbols to the back end, where prediction and inverse scan fill a block
register. Finished blocks drain through the coefficient FIFO to the output.

- Bit window (``puffin_win``). Two beats of buffer feed a 64-bit window that is
  held aligned, so bit 63 is always the next stream bit. A cycle consumes 0 to
  32 bits. The shifter has six levels, the last of which only serves a shift of
  32. It shifts the 96-bit concatenation of the window and the next 32 buffered
  bits and keeps the top 64, so the refill stays outside the loop.
- VLC decode (``puffin_vlc``). Run-level-last decode against the picture's AC
  coding set (eight tables: intra and inter for high motion, low motion, mid
  rate and high rate) and DC table set (luma and chroma, low and high motion).
  A one-hot table select is loaded at block start, outside the loop. Each table
  entry carries its total length including the sign bit and, for DC, the extra
  bits that the quantizer asks for. Escape modes 1 and 2 take a second cycle
  for the second code and the delta tables. Mode 3 takes a second cycle for its
  fixed-length fields. A DC escape can reach 37 bits with its magnitude and
  sign, so it also takes two cycles.
- Bit-pointer loop. The window register feeds the code match, the match gives
  the length, and the length, through the select between the VLC, bitplane and
  header lengths, drives the shifter back into the window register. Nothing
  else sits in this loop. With ss figures for a scan flop (0.65 ns clock to
  output, 0.48 ns setup) and 0.44 to 0.66 ns a mux level, the loop takes 10.3
  to 11.8 ns of the 12.3 ns left after uncertainty and 5% OCV. If placed timing
  leaves less than about 1 ns, the encoded shift becomes a one-hot length
  select.
- DC/AC prediction (``puffin_pred``). DC prediction from the left, top-left and
  top neighbours, scaled to the block's DC step, with the direction chosen by
  the smaller gradient. AC prediction of the first row or column, scaled where
  the neighbour's quantizer differs. The scaler has ``AC_LANES`` lanes (4
  planned, 2 to 8 accepted), each a 12 x 24-bit multiply a cycle, so a block's
  eight values take 8 / ``AC_LANES`` cycles. The direction also selects the
  scan of an intra block.
- Top predictors. For each macroblock column the store keeps the DC and first
  row of Y2, Y3, Cb and Cr, 120 x 4 = 480 words of 96 bits. Reads are issued
  when a block's command is accepted, and the data is captured by registers at
  the macro pins with no logic in between. The sky130 read, which completes
  after the falling edge, therefore adds no cycle. Left and top-left
  predictors are kept in registers, which is why the sequencer's availability
  flags follow the rules in *Puffin-VLD interface*.
- Inverse scan and FIFO (``puffin_scan``). The run of each symbol advances the
  scan position, the scan table gives row and column, and the level is written
  into a block register of 8 x 8 x 12 bits. Three banks let the next blocks
  decode while a block is predicted and written out. The FIFO moves one 96-bit
  row a cycle, so a bank writes only its non-zero rows, and a left-predicted
  block writes its first column as one word where that saves writes. A
  descriptor for each block lets the output rebuild all eight rows. The bank
  count is derived in *Back end: prediction, inverse scan and coefficient output*.
- Bitplane decode (``puffin_bpl``). INVERT, the IMODE code, then raw, Norm-2,
  Norm-6 with its residual rows and columns, row skip, column skip and the
  differential variants. A plane is stored 8 flags a word, row-major, 8,160
  flags in 8,192. The differential modes keep the previous row in a 120-bit
  register.
- Control (``puffin_ctl``). A command queue two deep, header reads, block and
  bitplane decode, flag reads and status. Results return in command order. The
  active parameter set changes only at PICTURE, in queue order.
- APB and crossing (``puffin_apb``). The APB3 slave holds the picture
  parameters on ``pclk``. A commit loads holding registers and starts a
  four-phase request and acknowledge into ``clk``. The core copies the holding
  registers into its pending set when it sees the request high and its
  acknowledge low. See *APB slave and parameter crossing*.

Memories
--------

Every wrapper has a read latency of one cycle on both kits. Read data is valid
only in the cycle after the read, because the sky130 model drives its outputs
unknown after each clock edge. Unused sky130 ports are held inactive. The
sky130 macros have typical Liberty only, so figures that rest on them are
estimates and carry a 10% derate.

================= ================ ========================================= ==============================
Store             Logical          sky130                                    IHP reference
================= ================ ========================================= ==============================
top predictors    512 x 96         3 x sky130_sram_2kbyte_1rw1r_32x512_8,    2 x RM_IHPSG13_1P_512x64
                                   port 0
coefficient FIFO  256 x 96, 1W 1R  3 x sky130_sram_1kbyte_1rw1r_32x256_8,    3 x RM_IHPSG13_2P_256x32
                                   write port 0, read port 1
flag planes       3 x 1024 x 8     3 x sky130_sram_1kbyte_1rw1r_8x1024_8,    2 x RM_IHPSG13_1P_1024x16,
                                   port 0                                    planes 0 and 1 in one
================= ================ ========================================= ==============================

The instance names and the word mapping of each kit are in *Port record*.

Clocks, resets and test
-----------------------

================ ========= ================ ============ =========================
Clock            Source    func             shift        Relation
================ ========= ================ ============ =========================
clk              north     11.11 ns (90 MHz 40 ns        core
                           grade), 12.0 ns
                           (83 MHz) or
                           13.33 ns (75
                           MHz)
pclk             north     20 ns            40 ns        asynchronous to clk
================ ========= ================ ============ =========================

One layout serves every grade. From release 3.0 the SoC's faster bin runs it
at 12.0 ns, and from release 5.0 its fastest bin at 11.11 ns. Each grade has
its own power goal, given with the release targets in the README.

- Crossings between the clocks are bounded by ``set_max_delay
  -ignore_clock_latency`` of one destination period with ``set_false_path
  -hold``, never by clock groups.
- Each reset has a synchronizer, asserted asynchronously and released
  synchronously, which ``test_mode`` bypasses. What a reset of one domain alone
  does, and the minimum length, are in *Puffin-VLD interface*.
- Full scan with eight chains. Chain 0 holds the ``pclk`` flops and chains 1 to
  7 the ``clk`` flops, so no chain crosses a domain and none needs a lockup
  latch. Flops are swapped for scan flops after the floorplan and stitched by
  location after global placement. The scan ports stand in the RTL with
  ``scan_out`` tied low.

Clock gating
~~~~~~~~~~~~

Register groups that are written in few cycles are clocked through the
clock-gate wrapper ``puffin_clock_gate`` (sky130_fd_sc_hd__sdlclkp, IHP
sg13g2_slgcp_1), one gate a group. On sky130 the SRAM ports are gated as
well, so a macro sees a clock edge only in the cycles with an access. The
IHP wrappers clock their macros directly. The duty is the share of root
clock edges at which the enable is high on the workload run at 12.0 ns,
taken from the gate duty record (*Four-state, scan and IHP checks*, section
"Gate duty"). The root clock is ``pclk`` for the APB registers and ``clk``
for every other gate.

======================== ================================== ================================================ ================
Group                    Gate                               Enable                                           Duty
======================== ================================== ================================================ ================
window register          ``u_win.u_window_gate``            ``fill_step | win_ok``                           0.9995
window ring slots        ``u_win.u_slot0_gate``,            ``take & ~write_slot``, ``take & write_slot``    0.0129 each
                         ``u_win.u_slot1_gate``
VLC output ring, 32      ``u_vlc.g_ring[n].u_gate``         ``out_count != 0 & ring_write == n``             0.0232 to 0.0486
entries
bitplane decoder and     ``u_bpl.u_gate``                   ``active | bpl_start | flag_start | pic_clear``  0.0001
flag planes
control active set       ``u_ctl.u_act_gate``               ``(head_picture & res_space) | ~rst_n``          0.0004
prediction lanes         ``u_pred.u_lanes_gate``            ``issuing``                                      0.0305
AC lane results, 2       ``u_pred.g_v_chunk[c].u_gate``     ``stage_valid & stage_v & stage_chunk == c``     0.0046 each
chunks
DC lane results          ``u_pred.g_d_chunk[0].u_gate``     ``stage_valid & ~stage_v & stage_chunk == 0``    0.0212
top-store capture        ``u_pred.u_capture_gate``          ``capture_due``                                  0.0159
slot words, 4            ``u_pred.g_slot_word[w].u_gate``   ``load``, a copy from the capture or a row of    0.0040 each
                                                            the edge handoff for word w
column and row           ``u_pred.g_column[n].u_gate``      ``fin_ok & f_intra & f_kind == n``               0.0382 to 0.1115
registers, 6 kinds
top-store write buffer   ``u_pred.u_write_gate``            ``edge_fire``                                    0.1195
block register banks, 3  ``u_scan.g_bank[b].u_bank.u_gate`` ``sym_first | sym_write | edge_write``           0.1856 to 0.2573
scan descriptors, 32     ``u_scan.g_desc[d].u_gate``        ``place_fire & desc_wr_ptr == d``                0.0037 to 0.0039
column word              ``u_scan.u_column_gate``           ``token_col_read``                               0.0450
output skid entries      ``u_scan.u_skid0_gate``,           ``skid_load0``, ``skid_load1``                   0.0000, as the
                         ``u_scan.u_skid1_gate``                                                             workload never
                                                                                                             stalls the output
APB registers            ``u_apb.u_cg``                     ``size_we | coding_we | commit_go | ~rst_apb_n`` 0.0011
APB pending set          ``u_apb.u_pending_gate``           ``take | ~rst_core_n``                           0.0004
top store, port 0        ``u_pred.u_mem_top.u_port0_gate``  ``en``                                           0.0956
FIFO, write port         ``u_scan.u_mem_fifo.u_write_gate`` ``wr_en``                                        0.2624
FIFO, read port          ``u_scan.u_mem_fifo.u_read_gate``  ``rd_en``                                        0.2624
======================== ================================== ================================================ ================

The ring and column gates of release 4.0 take their enables from registered
state, and the late write condition (``to_ring``, ``edge_fire``) stays the
flops' own enable. Every gate's test enable is ``scan_en``, so every gate is
open in shift. Synthesis adds a few gates of its own in the APB unit
(*Port record*, section "Clock gate"). Their test enable is tied low in
synthesis and moved to ``scan_en`` when the flops are swapped for scan flops.

The other large groups were surveyed on the workload at 12.0 ns (``make
gate-candidates``) and stay on the free-running clock:

============================ ============================================ ======== =====================================
Group                        Candidate enable                             Duty     Reason
============================ ============================================ ======== =====================================
DC registers (``dc_reg``)    ``final_live & setup_done[x] &               0.8838   open in most cycles
                             slot_intra[x]``
scan output data             ``out_free``                                 1.0000   written whenever the output is free,
(``out_data``)                                                                     and it is the ``coef_data`` output
                                                                                   register
job command (``job_cmd``)    ``cmd_ready``                                0.2394   43 flops, little to gain
command queue (``entry1``)   ``queue_count != 0``                         0.7069   34 flops, open in most cycles
command queue (``entry2``)   ``queue_count[1]``                           0.2666   34 flops, little to gain
result queue                 ``res_count != 0 | pop``                     0.3030   32 flops a register, little to gain
============================ ============================================ ======== =====================================

Modes
-----

====== ========= ========== =====================================
Mode   scan_en   test_mode  Clocks
====== ========= ========== =====================================
func   0         0          clk 11.11, 12.0 or 13.33 ns, pclk 20 ns
shift  free      1          clk and pclk 40 ns
====== ========= ========== =====================================

The shift mode leaves ``scan_en`` free, so that its budget times the scan
enable tree at the last shift edge and at the capture edge.

Budgets
-------

Port delays count from the mean clock arrival at the registers. The inside
figure is what is left of the period after the outside delay and the setup
uncertainty. At 83 and 90 MHz the stream DMA and the sequencer keep their
share of the period, so each core budget is the 75 MHz figure times 12.0 /
13.33 or 11.11 / 13.33, rounded up to 10 ps. APB keeps its own clock and
budget.

===================================== ================== ================== ==================
Path                                  75 MHz: outside,   83 MHz: outside,   90 MHz: outside,
                                      inside             inside             inside
===================================== ================== ================== ==================
stream input to register              6.0, 6.9 ns        5.41, 6.19 ns      5.01, 5.70 ns
command input to register             6.7, 6.2 ns        6.04, 5.56 ns      5.59, 5.12 ns
register to result output             5.3, 7.6 ns        4.78, 6.82 ns      4.42, 6.29 ns
register to coefficient output        6.7, 6.2 ns        6.04, 5.56 ns      5.59, 5.12 ns
APB input or output                   9.0, 10.4 ns       9.0, 10.4 ns       9.0, 10.4 ns
top-predictor read to capture         falling edge,      falling edge,      falling edge,
                                      about 5.5 ns       about 4.8 ns       about 4.4 ns
===================================== ================== ================== ==================

Every output is driven from a register, and no ready depends on a valid in the
same cycle, so the inside figures hold a single register stage.

Throughput
----------

The 1080p workload at 40 Mbit/s and 30 frames per second has 8,160 macroblocks
a picture, so the stream averages 163 bits a macroblock. An intra macroblock
then carries about 6 DC and 25 AC symbols, 6 block changes of at most 6 cycles
and a few header reads of 3 cycles, about 90 cycles against the limit of 300.
The output sends 48 rows a macroblock and is not the limit. The block
turnaround, from the cycle that decodes a block's last symbol to the cycle that
decodes the next block's first symbol, is at most 6 cycles when nothing stalls.
The output sends one row a cycle, eight a block. Once 32 blocks wait for it in
the coefficient FIFO, later blocks decode at that rate, and the next BLOCK
waits with ``cmd_ready`` low, so such a turnaround is stalled.

Size
----

============================================== ===============
Unit                                           Planned cells
============================================== ===============
win                                            2,500
vlc                                            12,000
pred at 4 lanes (about 1,600 a lane)           9,000
scan, three banks and FIFO control             11,000
bpl                                            2,500
ctl                                            1,500
apb and crossing                               1,500
total                                          40,000
============================================== ===============

The total is above 38,000 by the third bank. The first synthesis sets
``AC_LANES`` to the count nearest 38,000. The synthesized counts by unit are in
``runs/``.

Open items
----------

- The VLC, DC, tile and scan tables are generated stand-ins
  (``tables/gen_tables.py``). The contents of the VC-1 tables (SMPTE 421M,
  VC-1 Compressed Video Bitstream Format and Decoding Process, the AC coding
  set, DC differential, IMODE, Norm-6 and scan tables of its annex) were not at
  hand, so the stand-ins are complete prefix codes of comparable entry counts
  and code lengths, with DC escape codes of 23 to 26 bits as in the real
  tables. The IMODE and Norm-2 codes are taken as the specification above
  gives them. The hardware reads the table files through the RTL generators,
  so the real tables drop in without changes to the decoder's structure, as
  long as every entry still fits in 32 bits with its sign and extra bits.
- Inter blocks use the 8x8 transform only. The 8x4, 4x8 and 4x4 sub-block
  transforms of VC-1 are not decoded by this block.
