Worklist and 11.11 ns trial of release 5.0
==========================================

Release 5.0 must keep +0.56 ns of setup at 11.11 ns on a layout that also
signs off at 12.0 and 13.33 ns. Release 4.0 signed off +0.843 ns at 12.0 ns on
a layout that was built and repaired at 12.0 ns. We wrote the worklist from
that sign-off, then took the 4.0 RTL (03ce6c4) through the whole flow at
11.11 ns before any RTL change, as the plan asks.

Worklist
--------

``make worklist`` (``scripts/worklist.py``) reads the setup table of the 4.0
release run at 12.0 ns and lists every endpoint under its pass line, by unit.
The lines keep +0.56 ns at 11.11 ns: +1.45 ns for a full-cycle path, +1.005 ns
for a path from an SRAM output (it lands after the falling edge and loses half
the period change) and, for a port path, +0.56 ns plus what the scaled budget
leaves inside (+1.00 to +1.09 ns). The plan gives +1.19 ns for a gate enable or
SRAM input group, which keeps their own +0.3 ns. The setup goal of +0.56 ns
covers those endpoints too, so the worklist holds them to the full-cycle line.
The generated list is ``worklist_5_0.txt``:

==================== ========= ======= ===================================================
Unit                 Endpoints Worst   Worst endpoint group (start)
==================== ========= ======= ===================================================
FIFO                 96        +0.843  ``u_sram1/din0`` (scan bank values)
prediction and lanes 72        +1.047  lane ``factor_q`` (``setup_dc_step_top``)
scan banks           144       +1.106  bank ``value`` (``order``)
control              1         +1.167  active-set gate enable (reset synchronizer)
VLC                  36        +1.264  ``sym_pos``, ``ring`` (window register)
bitplane             2         +1.289  ``idx2`` (``width``)
window               2         +1.371  ``slot_count`` (window register)
==================== ========= ======= ===================================================

By these lines 353 endpoints fall short, the FIFO data inputs by 0.61 ns. The
named changes of the plan were priced against this list: the one-hot length
select and the VLC outputs (VLC and window, about 0.19 ns short), the FIFO
word select (0.61 ns), the prediction scaler (0.40 ns), the bank write side
(0.34 ns), the bitplane size arithmetic (0.16 ns) and the active-set gate
enable (0.28 ns).

Trial A: the 4.0 RTL at 11.11 ns
--------------------------------

The flow now builds the layout at the 90 MHz grade (flow SDC at 11.11 ns, port
budgets scaled), with the release 4.0 settings: repair to 0.3 ns at placement,
on the tree, at global route and in the ECO, slew aim 0.15 ns, 5% OCV and the
specification's uncertainty, scan flops and every clock gate. ``make
speed-paths SPEED_GRADE=90`` on the tree stage (``4_3_cts_repair``, placement
estimates) gave::

    unit        worst  below_0.3
    u_bpl        0.723      0
    u_ctl        1.055      0
    u_pred       0.513      0
    u_scan       0.565      0
    u_vlc        0.620      0
    u_win        0.616      0

with the worst clock gate enable at +1.012 ns (a scan descriptor gate) and the
worst SRAM input group at +0.565 ns (FIFO ``u_sram2/din0``). Sign-off's power,
slack and clocks checks on the routed layout
(``signoff run signoff/puffin_vld_90.toml --only power,slack,clocks``, run
t90a) gave setup +0.801 ns and hold +0.112 ns at 11.11 ns, 61.38 mW and
7.24 mW of clock power, clk 3.747 / 1.425 ns and pclk 1.390 / 0.481 ns. Worst
endpoint of each group at sign-off:

========================= ======= ==================================================
Group                     Setup   Endpoint (start)
========================= ======= ==================================================
control                   +0.801  ``cmd_ready`` (``cmd_valid`` port)
prediction and lanes      +0.807  lane result (lane ``negative``)
control gate enable       +0.818  active-set gate (reset synchronizer)
VLC                       +0.827  ``sym_value`` (window register)
FIFO SRAM inputs          +0.850  ``u_sram0/din0`` (scan bank values)
scan banks                +0.869  bank ``value`` (``edge_pos``)
bitplane                  +0.917  ``size`` (``width``)
window                    +0.982  ``slot_count`` (window register)
other gate enables        +1.243  scan skid gate (``coef_ready`` port)
========================= ======= ==================================================

Every unit keeps the goal with 0.24 ns or more to spare. The worklist came
from a layout repaired for 12.0 ns, where repair stopped at its 0.3 ns margin.
Repair at 11.11 ns works the same paths harder and takes back what the period
change costs, for 2,521 more components than 4.0 (fill included) and 0.3 mW
(4.0 scaled to 11.11 ns is 61.55 mW by the plan's rule, trial A 61.38 mW).

Decision
--------

No unit falls short of +0.56 ns at 11.11 ns, so no RTL speed change was made.
A restructured path would add cells and power to paths that already meet, and
change RTL that the release equivalence, mutant draw and gate duty record hold
as they are. The RTL freeze therefore stays at 03ce6c4, the freeze of release
4.0, and ``make equiv-releases`` proves the RTL equal to release 4.0 (8811f63).
The plan's candidates (one-hot length select, FIFO word select, prediction
scaler and pointers, bank write side, bitplane arithmetic, active-set enable
formed a cycle early) stay unbuilt and are the first changes for a faster
grade.

Trial B: tree slew aim 0.17 ns
------------------------------

Any mean inside the clock windows serves the SoC, and release 4.0 paid 476
cells and 0.73 mW at 12.0 ns for the slew aim of 0.15 ns that centres the
means. Trial B built the same layout with the aim at 0.17 ns (run t90b):

======================== ========= ========= ===============
Figure at 11.11 ns       A (0.15)  B (0.17)  Window or goal
======================== ========= ========= ===============
setup (ns)               +0.801    +0.695    +0.56
hold at ff (ns)          +0.112    +0.088    +0.05
power (mW)               61.38     61.48     63.8
clock power (mW)         7.24      7.29      8.34
clk ss / ff (ns)         3.747     3.829     3.662-3.862
                         1.425     1.456     1.352-1.452
pclk ss / ff (ns)        1.390     1.370     1.336-1.536
                         0.481     0.474     0.455-0.555
======================== ========= ========= ===============

At 0.17 ns the clk mean at ff leaves its window by 4 ps, setup loses 0.11 ns
and the clock power is no lower on this placement (we did not take the tree
apart by branch to see why). The saving was not there when measured, so the
aim stays at 0.15 ns.

What was not checked
--------------------

Both trials ran three sign-off checks, not a whole sign-off. The figures at
12.0 and 13.33 ns come from the release runs of the final layout (*Release
5.0*). The worklist reads the 4.0 release run's table, kept in the build
folder of that run; ``make worklist`` needs that table or a slack run of the
4.0 copy that ``make release-4.0`` builds.
