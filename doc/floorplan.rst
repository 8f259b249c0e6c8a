Puffin-VLD floorplan and clocking
=================================

The block is laid out flat on sky130hd, with the nine SRAMs in two rows and
all standard cells in a south band and the channels between the rows. The
layout follows the data flow of the Puffin-VLD architecture ("Floorplan").
The numbers below are those of ``flow/config.tcl``, and
``scripts/check_floorplan.tcl`` holds the placed design to them.

Outline
-------

We size the core for 46% starting utilization, counting standard cells,
tap cells and macros of the scan netlist over the core area.

=================================== ========================= ============
Item                                Count                     Area (um2)
=================================== ========================= ============
sky130_sram_2kbyte_1rw1r_32x512_8   3 of 683.10 x 416.54 um   853,620
sky130_sram_1kbyte_1rw1r_32x256_8   3 of 479.78 x 397.50 um   572,140
sky130_sram_1kbyte_1rw1r_8x1024_8   3 of 455.30 x 446.46 um   609,820
Standard cells from synthesis       37,061                    395,449
Scan flops, added area              7,759                     48,561
Tap cells, 14 um apart              45,418                    56,827
Total                                                         2,536,417
=================================== ========================= ============

At 46% the core needs 5.51 mm2, and at 2:1 that is 3320 x 1660 um. We
set the outline on the first synthesis of the full RTL, which had 412,275
um2 of cells after scan and gave 3300 x 1650 um, and we keep it until the
RTL is frozen. Rounded to whole sites and rows it is 7174 sites of 0.46 um
by 607 rows of 2.72 um, 3300.04 x 1651.04 um. The present netlist fills
46.6% of it, inside the band of 44 to 48% that the floorplan check allows.

The die adds 10.12 um (22 sites) on the west and east and 10.88 um (4 rows)
on the south and north, so it is 3320.28 x 1672.80 um. The margin carries
the routes to the unused port-1 pins on the north side of the top
predictors, which stand flush with the core edge.

The plan assumed 0.45 mm2 of cells after scan. The scan netlist has
0.444 mm2 plus 0.057 mm2 of taps, so the outline of the plan holds.

Macros
------

All coordinates are in um from the lower-left corner of the core.

=============== ================================ ====== ========================= =======
Store           Instances, west to east          Orient x                         y
=============== ================================ ====== ========================= =======
Top predictors  ``u_pred.u_mem_top.u_sram0-2``   R0     60.26, 803.62, 1546.98    1234.50
Flag planes     ``u_bpl.u_mem.u_sram0-2``        R0     60.26, 575.92, 1091.58    519.52
FIFO            ``u_scan.u_mem_fifo.u_sram0-2``  MX     1679.92, 2219.96, 2760.00 519.52
=============== ================================ ====== ========================= =======

The flow finds each store by its master and takes its instances in name
order, so no instance list is kept. The top predictors are flush with the
north edge with port 0 facing down. The flag planes stand west with port 0
facing the band, and the FIFO is mirrored so that its read port (port 1)
faces the band and the coefficient pins, while its write port faces the
channel above.

Vertically, the 519.52 um band (191 rows) holds the datapath. The lower
macro row sits on it, and the channel between the rows is 268.52 um tall
over the flag planes and 317.48 um over the FIFO. The top row takes the last
416.54 um.

Channels
--------

Every macro side with used pins faces at least 60 um. Each SRAM has its
port-0 controls (``csb0``, ``web0``, ``clk0`` and part of ``addr0``) on the
west side and its port-1 controls on the east side.

============================== ========== ===================================
Channel                        Width (um) Pins that face it
============================== ========== ===================================
Core edge to flag plane 0      60.26      flag plane 0 port 0
Between flag planes            60.36      port 0 west, unused port 1 east
Flag plane 2 to FIFO 0         133.04     FIFO write controls; the vertical
                                          channel from the top predictors
Between FIFO macros            60.26      read controls east, write west
FIFO 2 to core edge            60.26      FIFO 2 read controls
Core edge to top predictor 0   60.26      top predictor 0 port 0
Between top predictors         60.26      port 0 west, tied port 1 east
East of top predictor 2        1069.96    APB, synchronizers, north pins
============================== ========== ===================================

Every channel of up to 200 um between two macros of a row, or between a row
end and the core edge, carries a soft placement blockage over its full
height, so its mouth stays free of logic while repair can still put buffers
there. Rows are cut 2 um around each macro, and every macro is 60 um or more
from the core edge or flush with it, so every row beside a macro gets taps.

Pins
----

Signal pins are on met2, 0.28 x 1.0 um, 4.6 um (ten tracks) apart. Each
interface keeps its bus in bit order, bit 0 westmost, after its valid and
ready.

===== ====================================================== ===== ==================
Edge  Group, west to east                                    Pins  x (die, um)
===== ====================================================== ===== ==================
South ``bs_valid``, ``bs_ready``, ``bs_data``                130   450.11 - 1043.51
South ``cmd_valid``, ``cmd_ready``, ``cmd_data``             66    1150.23 - 1449.23
South ``res_valid``, ``res_ready``, ``res_data``             34    1499.83 - 1651.63
South ``coef_valid``, ``coef_ready``, ``coef_last``,         139   2250.09 - 2884.89
      ``coef_tag``, ``coef_data``
North ``scan_in``, ``scan_en``, ``test_mode``, ``clk``,      18    2300.23 - 2360.03
      ``rst_n``, ``pclk``, ``presetn``
North APB, ``paddr`` to ``pslverr``                          81    2364.63 - 2732.63
North ``scan_out``                                           8     2737.23 - 2769.43
===== ====================================================== ===== ==================

The south groups stand over the units that they serve: the bit window
(``bs_*``), control (``cmd_*``, ``res_*``) and the FIFO output (``coef_*``).
The north pins are east of the top-predictor row, over the APB unit.

Power grid
----------

=========== ============ ============ ===================================
Layer       Width (um)   Pitch (um)   Use
=========== ============ ============ ===================================
met1        0.48         row          rails under every row
met4        1.6          54.28        vertical straps, cut at the macros
met5        3.2          54.4         horizontal straps over the whole
                                      width, macros included
=========== ============ ============ ===================================

The met5 straps drop onto the met4 rings of the SRAMs (``vccd1``,
``vssd1``) where they cross them. They run to the west and east die edges,
where each strap end is a pin of ``VDD`` or ``VSS``. Those ends are the feed
points of the SoC. A met5 strap of 3.2 um over 3320 um has about 30 ohm end
to end. At 70 mW for the block (36 mW of it in the SRAMs, 4 mW each) the 30
straps of a net carry about 1.3 mA each, which drops about 5 mV (0.3%) in the
middle of a strap when it is fed from both ends. The 3% limit leaves room
for the met4 straps, the rails and the vias.

Signals route on met1 to met5.

Scan
----

After the floorplan every flip-flop becomes its scan twin, with SCE on
``scan_en``. The clock gates that synthesis inferred get ``scan_en`` on
their test enable too. After a first global placement, the flops are
stitched by location into eight chains.

===== ================ ========= ==============================================
Chain Clock            Flops     Route
===== ================ ========= ==============================================
0     ``pclk``         85        the APB unit and its synchronizers
1-7   ``clk``          1112-1113 seven strips by x with equal counts, each run
                                 down its west half and up its east half in
                                 bands of 21.76 um of alternating direction
===== ================ ========= ==============================================

Chains 5 and 6 hold 1,113 flops and the other five ``clk`` chains 1,112,
7,871 flops in all. These are the lengths that ``scripts/check_scan.py``
traces in the routed netlist of 37dc932 (RTL d7ec242), and ``make
scan-sim`` shifted 256 bits through every chain of it with no mismatch.

No chain crosses a domain, so none needs a lockup latch. A synchronizer's
first stage is always followed in its chain by its own second stage, which it
already feeds, so it gains no reader and never ends a chain. ``scan_en``
reaches the flops through the buffer tree that repair builds from its port
buffer.

Stitching drives each ``scan_out`` port from the last flop of its chain
through a ``buf_2`` of its own (``scan_out_buffer_<chain>``). The repair
after global placement then puts a ``buf_1`` port buffer on every output
port and reworks the wire from the last flop. In the routed netlist every
``scan_out`` port is driven by its port buffer, and only chain 5 still has
its stitching buffer in the path, sized up to ``buf_4``. The stitching
buffer of chain 3 is still in the netlist but drives four gates of
``u_pred`` and is off the scan path. No chain inverts its data between its
ports.

===== ================================================= =====================================
Chain Last flop                                         Cells from the last flop to the port
===== ================================================= =====================================
0     ``u_apb.prdata[31]``                              ``buf_1``
1     ``u_pred.capture[54]``                            ``inv_2``, ``inv_1``, ``buf_4``,
                                                        ``inv_12``, ``inv_6``, ``buf_6``
                                                        (antenna repeater), ``buf_1``
2     ``u_pred.slot_word[3][44]``                       ``buf_4``, ``inv_8``, ``inv_6``,
                                                        ``buf_1``
3     ``u_pred.capture[84]``                            ``inv_8``, ``inv_8``, ``buf_1``
4     ``u_scan.g_bank[0].u_bank.value[56][0]``          ``inv_4``, ``inv_4``, ``buf_1``
5     ``u_rst_core.u_sync.stage2``                      ``buf_4`` (stitching), ``buf_1``
6     ``u_apb.pending_set[10]``                         ``inv_2``, ``inv_2``, ``buf_1``
7     ``u_scan.g_bank[1].u_bank.value[61][4]``          ``buf_2``, ``buf_1``
===== ================================================= =====================================

Clocking
--------

``clk`` (13.33 ns) and ``pclk`` (20 ns) enter on the north edge at x = 2346
and 2355 um, beside the APB unit and both reset synchronizers. The clock
gates are the RTL's ``puffin_clock_gate`` instances (``sdlclkp_2``) by unit,
plus the few enables that synthesis gated. Every gate's test enable is on
``scan_en``. Placement times the clocks as ideal, with 0.4 ns (``clk``) and
0.6 ns (``pclk``) of setup uncertainty and 5% OCV. The trees, routing and the
hand-off views are described in *Puffin-VLD clock tree, routing and
hand-off*.

The crossings between the clocks are the commit handshake of the APB unit:
the request and acknowledge through two-stage synchronizers, and the holding
registers copied into ``pending_set`` when the synchronized request is seen.
Each such path is bounded by one period of the capturing clock, with clock
latency left out.

Placement
---------

Placement targets a density of 0.45. At that density the placer keeps the
front end (window, bitplane decoder, VLC decoder, control) in the band in
data-flow order, but it puts most of the prediction unit (about 12,000
cells) in the channel under the top predictors, next to their port 0, rather
than in the band. The scan banks spread from the band into the FIFO write
channel. Timing meets this way after routing too, so we keep it.
