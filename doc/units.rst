Units and their connections
===========================

The top module ``puffin_vld`` holds the reset synchronizers and the units
below, one module a file in ``rtl/``. The memory and clock-gate wrappers have
the same module names in ``rtl/sky130/`` and ``rtl/ihp/``, and the build picks
one folder.

======== ================== ===============================================
Instance Module             Content
======== ================== ===============================================
u_rst_*  puffin_reset_sync  reset synchronizers (u_rst_core, u_rst_apb)
u_apb    puffin_apb         APB slave, commit holding registers, crossing
u_win    puffin_win         stream buffer and bit window
u_ctl    puffin_ctl         command queue, header reads, results, active set
u_vlc    puffin_vlc         run-level-last and DC decode
u_bpl    puffin_bpl         bitplane decode, flag planes
u_pred   puffin_pred        DC/AC prediction, top predictors
u_scan   puffin_scan        inverse scan, banks, coefficient FIFO, output
======== ================== ===============================================

Common wrappers, in ``rtl/``: ``puffin_sync`` (two-stage synchronizer, ports
``clk``, ``rst_n``, ``d``, ``q``) and ``puffin_reset_sync`` (ports ``clk``,
``rst_n_in``, ``test_mode``, ``rst_n_out``; asserted asynchronously, released
after two ``clk`` edges, bypassed when ``test_mode`` is 1).

Kit wrappers, in ``rtl/sky130/`` and ``rtl/ihp/``:

=================== ==========================================================
Module              Ports
=================== ==========================================================
puffin_clock_gate   ``clk``, ``enable``, ``test_enable``, ``gclk``
puffin_mem_top      ``clk``, ``test_enable``, ``en``, ``we``, ``addr[8:0]``,
                    ``wdata[95:0]``, ``rdata[95:0]``; one access a cycle
puffin_mem_fifo     ``clk``, ``test_enable``, ``wr_en``, ``wr_addr[7:0]``,
                    ``wr_data[95:0]``, ``rd_en``, ``rd_addr[7:0]``,
                    ``rd_data[95:0]``
puffin_mem_flag     ``clk``, ``en``, ``we[2:0]`` (one a plane),
                    ``addr[9:0]``, ``wdata[23:0]``, ``rdata[23:0]``
                    (plane p in bits 8p+7 to 8p)
=================== ==========================================================

Every memory wrapper reads with a latency of one cycle. Read data is valid only
in the cycle after the read and must be captured at the end of that cycle. The
FIFO never reads the word that it writes in the same cycle. A write and a read
of the flag or top-predictor store never share a cycle.

The core-side logic runs on ``clk`` with the synchronized core reset
(``rst_core_n``), the APB side on ``pclk`` with ``rst_apb_n``. Every register
with a reset uses an asynchronous active-low reset. Datapath registers that the
control always writes before use have no reset.

Parameter set
-------------

``puffin_apb`` gives the core its pending set as a registered 25-bit word in
the ``clk`` domain, ``pending_set``:

======== =========================
Bits     Field
======== =========================
[6:0]    width in macroblocks
[14:8]   height in macroblocks
[17:16]  ac_luma
[19:18]  ac_chroma
[21:20]  ac_inter
[23]     level_code
[24]     dc_set
======== =========================

``puffin_ctl`` keeps the active set in the same format and copies
``pending_set`` into it when PICTURE executes. It gives the active set to
``puffin_vlc`` and ``puffin_bpl``.

Window
------

``puffin_win`` presents ``win_bits[63:0]`` (bit 63 is the next stream bit) and
``win_ok``, which is high when all 64 bits are stream bits and at least 32
more are buffered behind them, so any consumption of up to 32 bits leaves a
full window. In each cycle
exactly one unit owns the window, as ``puffin_ctl`` selects: the VLC decoder,
the bitplane decoder or the header reader. The owner's length (0 to 32) is
consumed at the next edge, and only when ``win_ok`` is high. A unit that sees
``win_ok`` low consumes nothing and does not advance.

Bitplane and flag requests
--------------------------

``puffin_ctl`` to ``puffin_bpl``: ``bpl_start`` (one cycle) with
``bpl_plane[1:0]``; ``puffin_bpl`` owns the window until it raises
``bpl_done`` (one cycle) with ``bpl_result[31:0]``. Its length output is
``bpl_len[5:0]``. FLAG uses ``flag_start`` with ``flag_plane[1:0]`` and
``flag_index[12:0]``, answered by ``flag_done`` with ``flag_result[31:0]``.
``puffin_bpl`` also takes the active width and height.

Block jobs and symbols
----------------------

When ``puffin_ctl`` accepts a BLOCK command from the port, it passes the command
word to the back end as a job (``job_valid``, ``job_ready``,
``job_cmd[63:0]``). ``job_ready`` low holds ``cmd_ready`` low. The back end
starts the top-predictor reads of the job at once. Jobs and symbol blocks come
in the same order.

The decoder then sends the block's symbols on a valid/ready stream:

================ ============================================================
Signal           Meaning
================ ============================================================
sym_valid        a beat
sym_ready        the back end takes it; low while no bank is free for a
                 block's first beat, until the block's job is held, and on an
                 intra block's AC beats until its scan order is known
sym_dc           the beat is the DC differential of an intra block
sym_pos[5:0]     scan position of an AC level
sym_value[11:0]  signed level or DC differential, saturated
sym_empty        the beat carries no value
sym_end          the block's last beat
sym_error        with ``sym_end``: the block ended with an error
================ ============================================================

Every block sends at least one beat, and its last beat has ``sym_end``. An
intra block without AC sends its DC beat with ``sym_end``. An inter block
without symbols, and a block that ends with an error, end on an empty beat.

``puffin_ctl`` measures the block turnaround (STATUS counter 0) where the
decoder consumes the symbols' bits. It takes ``coef_valid & ~coef_ready`` from
the top as the coefficient stall. A 33-beat symbol queue in ``puffin_vlc``
lets the decoder run ahead of the back end, so a wait of the back end for FIFO
room shows at its own symbol port but not in the turnaround.

Ports that cross units
----------------------

These names are fixed. Each unit may add ports of its own where the top
connects it to a unit of the same group (``puffin_win``, ``puffin_vlc`` and
``puffin_ctl`` form the front end, ``puffin_pred`` and ``puffin_scan`` the back
end).

================ ===========================================================
Module           Ports
================ ===========================================================
puffin_apb       ``pclk``, ``rst_apb_n``, ``paddr`` to ``pslverr``, ``clk``,
                 ``rst_core_n``, ``scan_en``, ``pending_set[24:0]``
puffin_bpl       ``clk``, ``rst_n``, ``scan_en``, ``act_width[6:0]``,
                 ``act_height[6:0]``, ``win_bits[63:0]``, ``win_ok``,
                 ``bpl_len[5:0]``, ``bpl_start``, ``bpl_plane[1:0]``,
                 ``bpl_done``, ``bpl_result[31:0]``, ``flag_start``,
                 ``flag_plane[1:0]``, ``flag_index[12:0]``, ``flag_done``,
                 ``flag_result[31:0]``
puffin_win       ``clk``, ``rst_n``, ``scan_en``, ``bs_valid``, ``bs_ready``,
                 ``bs_data[127:0]``, ``win_bits[63:0]``, ``win_ok``,
                 ``bpl_len[5:0]``, and front-end ports
puffin_ctl       ``clk``, ``rst_n``, ``scan_en``, ``cmd_valid``,
                 ``cmd_ready``, ``cmd_data[63:0]``, ``res_valid``, ``res_ready``,
                 ``res_data[31:0]``, ``pending_set[24:0]``,
                 ``act_width[6:0]``, ``act_height[6:0]``, ``bpl_start``,
                 ``bpl_plane[1:0]``, ``bpl_done``, ``bpl_result[31:0]``,
                 ``flag_start``, ``flag_plane[1:0]``, ``flag_index[12:0]``,
                 ``flag_done``, ``flag_result[31:0]``, ``job_valid``,
                 ``job_ready``, ``job_cmd[63:0]``, ``coef_stall``, and
                 front-end ports
puffin_vlc       ``clk``, ``rst_n``, ``win_bits[63:0]``, ``win_ok``, the
                 symbol stream (``sym_valid`` to ``sym_error``), and
                 front-end ports
puffin_pred,     ``clk``, ``rst_n``, ``scan_en``, and between them the job
puffin_scan      (``job_valid``, ``job_ready``, ``job_cmd``), the symbol
                 stream and the coefficient port (``coef_valid``,
                 ``coef_ready``, ``coef_data[127:0]``, ``coef_last``,
                 ``coef_tag[7:0]``), and back-end ports
================ ===========================================================
