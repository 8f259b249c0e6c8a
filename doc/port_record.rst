Port record
===========

The memory, clock-gate and revision wrappers are the only modules that differ
between the kits. Each kit has its own copy in ``rtl/sky130/`` or ``rtl/ihp/``, listed
in that folder's ``kit.f``, with the ports of *Units and their connections*. This note
records, for each kit, which macros a wrapper holds, how the logical word is
spread over them and how the macro pins are tied.

Every wrapper reads with a latency of one cycle. The address and controls are
registered by the macro at the rising edge, and the user captures the read
data at the end of the next cycle. The data is valid only in that cycle.

Macro instances
---------------

The units place the wrappers under these names, so a macro is found in the
netlist as the unit path followed by the wrapper instance.

================ ======================== ========================== ==========================
Store            Wrapper instance         sky130 macros              IHP macros
================ ======================== ========================== ==========================
top predictors   ``u_pred.u_mem_top``     ``u_sram0`` to ``u_sram2`` ``u_sram0``, ``u_sram1``
coefficient FIFO ``u_scan.u_mem_fifo``    ``u_sram0`` to ``u_sram2`` ``u_sram0`` to ``u_sram2``
flag planes      ``u_bpl.u_mem``          ``u_sram0`` to ``u_sram2`` ``u_sram0``, ``u_sram1``
================ ======================== ========================== ==========================

That makes nine macros on sky130 and seven on IHP.

sky130
------

Every wrapper uses the dual-port OpenRAM macros of ``sky130_sram_macros``.
Port 0 is read-write and port 1 is read-only. Chip select and write enable
are active low.

================= ==================================== ======== ================
Wrapper           Macro                                Instance Logical bits
================= ==================================== ======== ================
puffin_mem_top    sky130_sram_2kbyte_1rw1r_32x512_8    u_sram0  ``[31:0]``
\                                                      u_sram1  ``[63:32]``
\                                                      u_sram2  ``[95:64]``
puffin_mem_fifo   sky130_sram_1kbyte_1rw1r_32x256_8    u_sram0  ``[31:0]``
\                                                      u_sram1  ``[63:32]``
\                                                      u_sram2  ``[95:64]``
puffin_mem_flag   sky130_sram_1kbyte_1rw1r_8x1024_8    u_sram0  plane 0, ``[7:0]``
\                                                      u_sram1  plane 1, ``[15:8]``
\                                                      u_sram2  plane 2, ``[23:16]``
================= ==================================== ======== ================

The logical address goes to every macro of a wrapper unchanged, so all
macros of a store are accessed at one address in the same cycle.

=============== ============================================ ============================================
Wrapper         Port 0                                       Port 1
=============== ============================================ ============================================
puffin_mem_top  ``clk0`` from ``u_port0_gate`` (enable       ``clk1`` and ``addr1`` tied low,
                ``en``), ``csb0 = ~en``, ``web0 = ~we``,     ``csb1`` tied high, ``dout1`` open
                ``wmask0`` all ones, ``din0`` and
                ``dout0`` carry the slice
puffin_mem_fifo ``clk0`` from ``u_write_gate`` (enable       ``clk1`` from ``u_read_gate`` (enable
                ``wr_en``), ``csb0 = ~wr_en``, ``web0``      ``rd_en``), ``csb1 = ~rd_en``,
                tied low, ``addr0 = wr_addr``, ``wmask0``    ``addr1 = rd_addr``, ``dout1`` carries
                all ones,
                ``dout0`` open                               the slice of ``rd_data``
puffin_mem_flag ``csb0 = ~en`` on every plane,               ``clk1`` and ``addr1`` tied low,
                ``web0 = ~we[p]``, ``wmask0`` high           ``csb1`` tied high, ``dout1`` open
=============== ============================================ ============================================

Every flag plane is selected on each access, so a write to one plane also
reads the other two. The read data of a plane that was written is unknown in
the next cycle.

The kit's model drives the read data after the falling edge and makes it
unknown one time unit after the next rising edge. A simulation must therefore
set a time unit for these models (``1ns/1ps``, as ``--timescale`` in
Verilator), and the data must be captured by a register clocked at that
rising edge with no logic in between.

The model prints every access unless its ``VERBOSE`` parameter is 0. The
wrappers leave it at its default, because synthesis and Yosys read the macros
from Liberty, where an instance parameter that the cell does not have is an
error. A simulation that needs a quiet log can compile a copy of the three
models, made in its build folder, with the default changed to 0. The
read-write collision warning of the model stays, but the FIFO never reads the
word that it writes.

IHP reference
-------------

The IHP wrappers use the ``sg13g2_sram`` macros. All controls are active
high. ``A_DLY`` and ``B_DLY`` are tied to 1, as the datasheets require. The
BIST inputs are tied low, with ``*_BIST_EN`` at 0, so the functional pins are
always selected.

================= ================================= ======== ======================== =================
Wrapper           Macro                             Instance Macro bits               Logical bits
================= ================================= ======== ======================== =================
puffin_mem_top    RM_IHPSG13_1P_512x64_c2_bm_bist   u_sram0  ``[63:0]``               ``[63:0]``
\                                                   u_sram1  ``[31:0]``               ``[95:64]``
puffin_mem_fifo   RM_IHPSG13_2P_256x32_c2_bm_bist   u_sram0  ``[31:0]``               ``[31:0]``
\                                                   u_sram1  ``[31:0]``               ``[63:32]``
\                                                   u_sram2  ``[31:0]``               ``[95:64]``
puffin_mem_flag   RM_IHPSG13_1P_1024x16_c2_bm_bist  u_sram0  ``[7:0]``, ``[15:8]``    planes 0 and 1
\                                                   u_sram1  ``[7:0]``                plane 2
================= ================================= ======== ======================== =================

Bits 63 to 32 of the second top-predictor macro and bits 15 to 8 of the
second flag macro are unused. Their write mask is held at 0 and their data
inputs are tied low.

=============== ===================================================================
Wrapper         Pins
=============== ===================================================================
puffin_mem_top  ``A_MEN = en``, ``A_WEN = we``, ``A_REN = ~we``, ``A_BM`` all ones
                on the used bits
puffin_mem_fifo port A writes: ``A_MEN = wr_en``, ``A_WEN`` high, ``A_REN`` low,
                ``A_BM`` all ones. Port B reads: ``B_MEN = rd_en``, ``B_WEN`` low,
                ``B_REN`` high, ``B_BM`` and ``B_DIN`` low
puffin_mem_flag ``A_MEN = en``. On ``u_sram0``, ``A_WEN = we[0] | we[1]`` and the
                bit mask is ``we[0]`` on bits 7 to 0 and ``we[1]`` on bits 15 to 8.
                On ``u_sram1``, ``A_WEN = we[2]`` with ``we[2]`` on bits 7 to 0.
                ``A_REN`` is the inverse of ``A_WEN``
=============== ===================================================================

The IHP model keeps its read data until the next read, so it also holds the
one-cycle contract. Its behavioural view is selected with ``FUNCTIONAL``
defined.

Clock gate
----------

``puffin_clock_gate`` holds one latch-based gating cell named ``u_cell``, so a
gate is found as the instance of the wrapper followed by ``u_cell``.

====== ============================ ======= ========== =============== ========
Kit    Cell                         ``clk`` ``enable`` ``test_enable`` ``gclk``
====== ============================ ======= ========== =============== ========
sky130 sky130_fd_sc_hd__sdlclkp_2   CLK     GATE       SCE             GCLK
IHP    sg13g2_slgcp_1               CLK     GATE       SCE             GCLK
====== ============================ ======= ========== =============== ========

Every unit ties ``test_enable`` to ``scan_en``. Synthesis places the sky130
cell at the middle drive strength, and the repair steps of the layout resize
some of them to ``sky130_fd_sc_hd__sdlclkp_4``. IHP has a single size.

Synthesis also turns some register enables into gates of the same cell, named
``clockgate$_N`` under the unit. Their test enable is tied low in both
synthesized netlists. On sky130 the scan swap after the floorplan connects it
to ``scan_en``, while the IHP netlist has no scan and keeps it low. In the
APB unit several of these gates are fed from the gated clock of
``u_apb.u_cg.u_cell``, so those registers see two gates in series.

The flag-plane macros are clocked from the bitplane decoder's gate
(``u_bpl.u_gate.u_cell``). On sky130 the top-predictor and FIFO wrappers gate
each used port's clock with the port's own request (``u_port0_gate``,
``u_write_gate``, ``u_read_gate``), so a port is clocked only in the cycles
with an access, and their ``test_enable`` input, driven by ``scan_en``,
holds the gates open in shift. A cycle without a pulse leaves the read data
as it was, and a gated cycle passes the whole pulse, so the read after the
falling edge is unchanged. The IHP wrappers take ``test_enable`` too and
leave it unused, so ``clk`` reaches their macros ungated.

Revision byte
-------------

The low byte of the ID register comes from ``puffin_revision`` in the APB
unit. On sky130 the wrapper holds one ``sky130_fd_sc_hd__conb_1`` tie cell for
each bit, ``u_apb.u_revision.u_bit0`` to ``u_bit7``. A bit takes the HI output
of its cell for a 1 and the LO output for a 0.

====== =========================================== =========== ============= ===========
Bit    Instance                                    Release 2.0 Releases 2.1  Release 6.1
                                                               to 6.0
====== =========================================== =========== ============= ===========
0      ``u_apb.u_revision.u_bit0``                 HI, 1       LO, 0         HI, 1
1      ``u_apb.u_revision.u_bit1``                 LO, 0       HI, 1         HI, 1
2 to 7 ``u_apb.u_revision.u_bit2`` to ``u_bit7``   LO, 0       LO, 0         LO, 0
====== =========================================== =========== ============= ===========

Release 2.0 reads 0x01 (ID ``0x50560101``). Release 2.1 moved bits 0 and 1
in the metal layers of the 2.0 layout, so its byte is 0x02 and ID reads
``0x50560102``, as in releases 3.0 to 6.0, whose RTL holds that byte.
Release 6.1 moved bit 0 from LO to HI in the metal layers of the 6.0
layout, so its byte is 0x03 and ID reads ``0x50560103``. The cells and
their nets are dont_touch, and in the synthesized netlists both outputs of
every cell have a net, so a change of the metal layers alone can move a
bit's net to the other output of its cell. In the routed netlist of release
6.1 the output that bit 0 left (LO of ``u_bit0``) has no net, and a later
change must route a new one to the pin. The cells are placed beside the
read data registers of their bits. On IHP the wrapper assigns the constant
(``8'h03`` from release 6.1), and the synthesized netlist has no revision
cell.

The generated tables under *Revision cells* give, for each bit, the output
that it takes in the routed and in the synthesized netlist and the loads of
its net. The script stops when a cell is missing or when its bit is on
neither or on both of its outputs, since the byte can then not be set by a
metal change. A bit that moves to the other output changes the record, so
``make check-port-record`` fails until the record is written again.

A record written with a used spare list (below) also evaluates the ID read
in each of the three netlists from the Liberty functions of their cells. The
read is an APB read of address 0x000 in its access phase, with the resets
released, scan off, every register with a reset at its reset value and
every other input unknown. The script stops when a bit of the result is
unknown, or when the low byte of a sky130 netlist is not the byte of its tie
cells. Because the IHP netlist has no cell to read, this evaluation is the
only record of its byte. In release 6.1 all three netlists read
``0x50560103``.

Spare cells
-----------

The routed sky130 netlist holds spare clusters for later metal-only changes.
The synthesized netlists have none. An integrator sees them as extra cells:

* Every cluster has a tie cell ``spare_<cluster>_tie`` and cells named
  ``spare_<cluster>_<kind>_<n>``.
* The gates have every input on the LO net of their cluster's tie and no
  output net, so they are idle and load nothing.
* The spare flops hold D on LO and RESET_B on HI. Those on ``clk`` hang on a
  tree of their own below the clock gate ``clk_spare_gate``, which
  ``scan_en`` enables and whose test enable is tied low, so they are clocked
  in the shift mode only until a metal change moves the gate's enable to the
  HI output of the tie ``clk_spare_enable`` beside it. Those of the cluster
  beside the APB unit hang on its free-running ``pclk`` leaf.
* Every spare flop is stitched into a scan chain with SCE on ``scan_en``, so
  a chain is longer than its design registers by the spare flops in it.

The tables under *Spare clusters* give the clusters and cells by kind, the
spare flops by clock, and how many cells keep the rules above.

Release 2.1 took five gates of cluster 33, beside ``u_ctl``, for the
read-and-clear of STATUS counter 0: ``spare_33_nand3_0``,
``spare_33_o21ai_0``, ``spare_33_inv_0``, ``spare_33_buf_0`` and
``spare_33_mux2_0``. The mux keeps A0 on the tie LO net of the cluster.
Releases 3.0 to 6.0 were new bases with every spare idle, and the ECO of
release 6.1 takes none. An ECO stage lists the spares that it took in its
``spares_used.txt`` (``build/puffin_vld/7_1_revision_eco/spares_used.txt``
in release 6.1, empty), which the record takes as its used list
(``RECORD_SPARES_USED``, or ``--spares-used`` of the script). With the list, the table *Used spares*
gives each listed gate with the nets that it reads and drives, and the
script stops on any of these:

* a listed name that is not in the netlist, or is a design cell, a tie cell
  or a spare flop,
* a listed gate with an open input, an input on a net without a driver, an
  output that drives no load other than antenna diodes, or an output net
  with a second driver,
* a spare that is not listed but is in use: a gate whose output drives a
  load, or a flop whose D leaves the tie LO net or whose Q reaches more than
  the scan input of a flop.

Every spare that is not listed is held to the rules above, as in release
2.0. Without a list the record is written as for release 2.0, so the gates
that a metal change took show up only as cells off the idle rules.

The bad inputs of the record are kept in ``scripts/trials/port_record_bad/``, as
patches of the netlists and as used lists. Each line of its ``cases.txt``
gives the release, the patches and the list of a case, with the exit status
and a line of the record or message that the case must give. ``make
port-record-trials`` runs the 19 cases in about 3.5 minutes and fails on any
case that gives another result. The cases cover every stop named above, a
bit moved to its other output (the record then reads 0x03), a spare output
given a net on release 2.0, and release 2.1 without its list. In the case
``id_moved`` the read of bit 0 is moved onto a spare tie HI net while
``u_bit0`` keeps a load, so the tie cells still give 0x02, the ID read gives
``0x50560103`` and the script stops.

Instances in the netlists
-------------------------

The netlists are flat. An instance name is its hierarchical path below
``puffin_vld``, joined with dots, so ``u_scan.g_bank[0].u_bank.u_gate.u_cell``
is the cell ``u_cell`` of the gate ``u_gate`` in bank 0 of ``u_scan``. A gate
drives the registers and macros whose clock pin it reaches through buffers
and inverters. Those behind a further gate are counted with that gate. The
sky130 counts are given from the routed netlist, with its clock trees, and
from the synthesized one, and the IHP counts from its synthesized netlist,
since IHP is not laid out.

The netlists are those of release 6.1 in the build folder: the routed
netlist of the ECO (``7_final.v``), with the spare clusters, and the
synthesis of the RTL for both kits. The first table gives their sha256. The
list below is written with ``make port-record``, which takes the ECO's
used list (``RECORD_SPARES_USED`` in the Makefile), and ``make
check-port-record`` writes it again into ``build/port_record/`` and fails
when it differs from the committed one, so the list must be written again
and committed whenever a netlist changes. The record of a new base came from
its ``6_final.v`` and the synthesis of its RTL, without a list; that of
release 2.1 from its ECO's netlist and the synthesis of its patched RTL,
with the five spares it took.

.. include:: port_record_instances.rst
