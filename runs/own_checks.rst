Own checks on the frozen RTL
============================

We ran the project's three checks of its own on the RTL of d7ec242 after the
fourth sign-off, with ``make xcheck scan-sim compare-ihp``.

=========================== ======================================================= ======
Check                       Result                                                  Time
=========================== ======================================================= ======
Four-state (``xcheck``)     no control output unknown after reset, RTL and netlist  1 s
Scan shift (``scan-sim``)   8 chains, 7,871 flops, every chain shifts on the        4 s
                            routed netlist (``6_final.v``)
IHP against sky130          12 of 12 bench runs pass on both synthesized netlists   27 s
(``compare-ihp``)           with the same printed lines and cycle counts
=========================== ======================================================= ======

The first run of the IHP comparison failed. Six runs printed different cycle
counts, and the ``tables`` run hung on the IHP netlist after 35 results::

    +test=tables   FAIL  ... ihp BENCH FAIL; ... watchdog: no transfer for 5000 cycles
    +test=headers  FAIL  ... sky130 'CYCLES 806 clk cycles ...', ihp 'CYCLES 807 clk cycles ...'

The IHP netlist in the build folder had been synthesized before the last
back-end changes, since nothing had asked for ``synth-ihp`` since then, and
the check took whatever netlist it found. The hang is the one that those
changes fixed. The check now depends on both synthesis targets, which redo
themselves when their inputs change, and the run that followed resynthesized
the IHP netlist (55,782 cells) and passed. The scan chains have the lengths
85, 1112, 1112, 1112, 1112, 1113, 1113 and 1112, chain 0 on ``pclk``.

Not covered: the four-state check runs one block at zero delay, the scan check
covers shift only (no capture or fault coverage), and the comparison is at
zero delay on the synthesized netlists.
