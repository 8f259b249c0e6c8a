12.0 ns trial and the speed changes of release 3.0
==================================================

We took the rolled-in RTL (cee9cf3, the function of release 2.1) through
synthesis, placement, repair, the clock tree and its repair at 12.0 ns, with
the repair margins of release 1.3 (0.3 ns at placement and on the tree), scan
flops, clock gates, 5% OCV and the setup uncertainty of the specification.
``make speed-paths`` read the tree stage (``4_3_cts_repair``) at ss in the
functional mode on placement estimates: the worst endpoint of each unit, every
clock gate enable and every SRAM input group. The speed decisions below were
made on these reports.

First trial
-----------

The first trial ended the tree repair at -0.761 ns, and the repair log named
the worst path ``scan_en`` to ``u_bpl.slot_valid[2]/SCE`` at -0.772 ns. The
layout's SDC gave ``scan_en`` 40% of the core period outside, as in the
functional mode, and at 12.0 ns the enable tree of 8,000 scan inputs and the
spare flops could not meet that. The repair works by the worst end and gave
up short of the rest, so the unit figures of this run say more about the
constraint than about the RTL::

    [INFO LPN-0116] The worst path runs from scan_en to u_bpl.slot_valid\[2\]$_DFF_PN0_/SCE, with slack -0.772.
    [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed at higher prices or in the clock tree.

``scan_en`` is held low in the functional mode and changes only in scan shift,
whose 40 ns period sign-off times in the shift mode. The layout's SDC now
bounds it by the 24 ns that the shift mode leaves it (e0bbef4). Sign-off's
modes are unchanged.

Second trial
------------

With that fixed, the same RTL ended the tree repair at -0.005 ns (flow), and
the routed layout signed off in a partial run at +0.104 ns setup. That left
nothing for the routed layout to lose, the FIFO data inputs short of their
+0.3 ns, and hold at +0.049 ns.

========================================== ============ ============ ================
Endpoint (ss, after the tree)              First trial  Second trial Speed RTL (fd681b2)
========================================== ============ ============ ================
``u_scan`` worst                           -0.724       +0.007       +0.459
FIFO SRAM data inputs (worst group)        -0.724       +0.007       +0.559
``u_pred`` worst                           -0.694       +0.105       +0.598
``u_win`` worst (bit-pointer loop)         -0.596       +0.081       +0.799
``u_vlc`` worst                            -0.276       +0.029       +0.533
``u_bpl`` worst                            -0.366       +0.085       +0.894
``u_ctl`` worst                            +0.484       +0.752       +0.948
worst clock gate enable                    +0.147       +0.666       +0.459
endpoints below +0.3 ns                    853          227          0
========================================== ============ ============ ================

Changes
-------

Each change was made in its unit and judged in its own 12.0 ns trial, with the
other units as in cee9cf3. Every bench run passed unchanged with the same
cycle counts (49.3 cycles a macroblock, block turnaround 1), and no cycle count
of the specification changed.

- FIFO write path (4abfdb0). The worst path ran from a bank's non-zero flags
  through the column-form test, the word mask and count, the FIFO room test
  and the fewest-words race into the word select, some 45 levels. The word
  counts of both forms are now formed side by side, the select takes one-hot
  selects and picks the winner last, and the bank's zero test of row and
  column 0 moved to where the flags are read. ``u_scan`` went from +0.007 to
  +0.544 ns and the data inputs to +0.588 ns. A register in front of the SRAM
  inputs, which the plan named, would write a one-word block a cycle after its
  first read and add a cycle, so it was not used.
- Prediction scaler and pointers (14dc4fb). The factor path
  (``setup_ptr`` to ``factor_q``, through two ``maj3`` and adders) and the
  multiply (``value_q`` to ``v_result``, three full adders in series, then a
  mux). The factors are now formed once for all lanes from registered copies
  of the setup and fin slots, lane values are stored as radix-4 digits, results
  load on clock gates per chunk, pointers are one-hot, and the store-port and
  slot-word gate enables come from registered per-word flags. ``u_pred`` went
  from +0.105 to +0.433 ns, ``fin_ptr`` into the banks from +0.044 to +0.430
  ns, the port 0 gate from +0.960 to +2.90 ns and the slot-word gates from
  about +1.0 to at least +1.44 ns. The unit has 1,165 fewer cells. A
  carry-save tree was tried and dropped, since synthesis built a slower one
  than its own sum.
- Window, VLC and bitplane (d07a425, d54fa6c, 9ebb635). The bit-pointer loop
  ran window, codeword match, length and the six-level shifter back into the
  window. The window now decodes each owner's length into a byte and a bit
  select and shifts in two AND-OR levels, with bounds that do not wait for the
  length, so its register maps to plain flops without an enable. The VLC
  tables give each output bit as a flat OR of the fewest code prefixes and give
  levels and DC indices less one, so no adder follows them; the length now
  reaches the window about 5 ns after the clock, from 7.7. The bitplane unit
  keeps width, height and their limits in its own registers. ``u_win`` went
  from +0.081 to +0.622 ns, ``u_vlc`` from +0.029 to +0.776 ns and ``u_bpl``
  from +0.085 to +0.595 ns. The planned one-hot length select over 0 to 32
  would need a wider port from the decoder, and was not needed at this margin.

The last column of the table is the trial of all three together (fd681b2).
Any netlist change moves a unit's worst endpoint by up to about 0.2 ns, since
the repair stops near its margin, so the separate and joint figures differ.

Mutants on each unit's branch: 29 of 30 and 20 of 20 (scan), 30 of 30 and 19
of 20 (prediction, survivor ``need_b`` stuck at 1, which by reasoning only
adds a lane pass), 30 of 30 and 19 of 20 (window, survivor an unchanged line
``blk_first`` of ``puffin_vlc.v``). Each change was also compared with the old RTL
cycle by cycle in simulations made for it, which are not kept in the
project; the sign-off's bench, gate-level and equivalence checks
judge the result.

Clock tree aim and hold
-----------------------

The second trial's routed layout read the ``clk`` means at 3.862 ns (ss) and
1.502 ns (ff), 0.341 and 0.055 ns above the tree's estimate and outside the
windows (3.662 to 3.862, 1.352 to 1.452). The aim moved down by as much
(fcc4855), and hold is now padded to 0.10 ns on extracted wires. The same RTL
then read 3.676 and 1.437 ns, setup +0.211 ns and hold +0.112 ns.

The offset between the tree's estimate and sign-off moved between builds
(ss +0.341, +0.302 and +0.262 ns; ff +0.055, +0.042 and -0.005 ns), so the
aim only lands the means inside the windows with a few tens of ps to spare,
and each layout is judged by sign-off's goals.

What was not checked
--------------------

- The trial reports are placement estimates after the tree, not sign-off.
- The plan's one-hot length select and a register ahead of the FIFO inputs
  were not built.
- A 13.33 ns synthesis of the new RTL was not run, so the cell table's
  synthesis column mixes the RTL change with the shorter period.
