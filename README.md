Puffin-VLD
==========

Puffin-VLD is the VC-1 coefficient and bitplane decoder block of a video SoC.
It takes the elementary stream from the stream DMA, decodes the fields that
the macroblock-layer sequencer asks for, and sends the quantized coefficients
of each block to the inverse transform. The design shipped on IHP SG13G2 and
is ported here to sky130hd at 75 MHz, with about 38,000 standard cells and
nine SRAM macros. From release 3.0 the same layout also runs at 83 MHz, and
from release 5.0 at 90 MHz. From release 6.0 its DC prediction direction
and AC escape mode 3 follow VC-1, and from release 6.1 its ID register
(`0x50560103`) tells that function from the one before.
The IHP configuration is kept as a reference and is synthesized only.

![Routed layout of release 6.1, drawn by `make eco` (flow/image.tcl) from the release sign-off's 7_final.def](runs/layout.png)

Targets
-------

The sky130 block is signed off at release 6.1, a metal-only ECO on the
routed layout of release 6.0 that sets the revision byte to 0x03, so ID
reads `0x50560103`. The same layout signs off at 11.11 ns (90 MHz,
`signoff/puffin_vld_90.toml` on the grade's limits), at 12.0 ns (83 MHz,
`signoff/puffin_vld_83.toml`) and at 13.33 ns (75 MHz,
`signoff/puffin_vld.toml` on the original limits), and it is a drop-in for
release 6.0 (*Puffin-VLD integration notes*, section "Release 6.1"): every
cell, fill cell and tap and every layer below the metal stay those of 6.0,
and only the net of bit 0 was routed again. Its function is that of release
6.0, which decodes the DC prediction direction and AC escape mode 3 as VC-1
does (SMPTE 421M), with the level size code of mode 3 chosen by CODING bit
16, and sign-off's shift mode leaves `scan_en` free, so the scan enable
tree is timed at every corner (`runs/scan_en_timing.rst`). The release 6.1
sign-off ran from a clean checkout of commit d1c4e60: `make signoff
SIGNOFF_FLAGS=--record` built the synthesis of both kits, the release 6.0
layout from its commit (its DEF's sha256 as released), the ECO, the views
and the release 5.0 DEF for the cell table, gave SIGNOFF PASS at 11.11 ns
(30 checks, 15 of 15 goals), 12.0 ns (30 checks, 15 of 15) and 13.33 ns
(30 checks, 14 of 14), and ran every own check of its recipe to the end
(3 hours 16 minutes in all, the spare report ending OPEN on its row of
`signoff/pending` as in release 6.0; `runs/release_6_1.rst`). The figures below are from those
runs unless the last column names another; where a figure depends on the
period, the three grades are given (11.11 ns first). Every figure of the
layout equals that of release 6.0.

| Target | Specification | Measured, 11.11 / 12.0 / 13.33 ns | Run |
| --- | --- | --- | --- |
| Core clock, setup at ss (func) | 11.11 / 12.0 / 13.33 ns; at least +0.56 ns at 11.11 ns and +0.6 ns at 12.0 ns | +0.573 / +1.463 / +2.246 ns slack | release 6.1 sign-off |
| APB clock, setup at ss (func) | 20 ns | met at every grade, no path of any clock has negative slack | release 6.1 sign-off |
| Scan shift, setup at ss | 40 ns | +11.563 ns slack | release 6.1 sign-off |
| `scan_en` at the scan flops and gate test enables, shift mode | 40% of the 40 ns period outside against `clk` and `pclk`, setup at ss, hold at ff | timed at sign-off from release 6.0 (before, held at 1 in shift): setup +12.147 ns at ss, hold +0.250 ns at ff (worst scan flop SE pin), the same at every grade | release 6.1 sign-off, shift mode |
| Hold, every mode, at ff_n40C_1v95 | 0 ns with 50 ps uncertainty; +0.05 ns goal | +0.112 ns slack at every grade | release 6.1 sign-off |
| APB port hold at ff | at least +0.05 ns | +0.122 ns (inputs), +0.247 ns (outputs) | release 6.1 sign-off, `timing/func/ff_n40C_1v95` |
| Recovery and removal, both modes | not negative | removal +0.201 ns at ff, in func (in shift the reset ports reach the reset pins, and the reset exceptions cut their hold, so that mode has no removal ends); recovery +2.353 / +3.243 / +4.573 ns at ss in func, +12.302 ns in shift | release 6.1 sign-off |
| Port budgets, 90 MHz (stream, command, result, coefficient, APB) | 5.01 / 5.59 / 4.42 / 5.59 / 9.0 ns | met | release 6.1 sign-off, 11.11 ns |
| Port budgets, 83 MHz | 5.41 / 6.04 / 4.78 / 6.04 / 9.0 ns | met | release 6.1 sign-off, 12.0 ns |
| Port budgets, 75 MHz | 6.0 / 6.7 / 5.3 / 6.7 / 9.0 ns | met | release 6.1 sign-off, 13.33 ns |
| Mean `clk` arrival (insertion delay) | within 0.10 ns of 3.762 at ss and 0.05 ns of 1.402 at ff (release 1.0) | 3.700 ns at ss, 2.075 at tt, 1.394 at ff | release 6.1 sign-off (goals of the three configurations) |
| Mean `pclk` arrival (insertion delay) | within 0.10 ns of 1.436 at ss and 0.05 ns of 0.505 at ff (release 1.0) | 1.403 ns at ss, 0.744 at tt, 0.486 at ff | release 6.1 sign-off |
| Power on the workload at ss, 4 mW a macro | at most 63.8 / 61.7 / 59.5 mW (release 5.0; the specification's ceiling is 70.0 mW) | 61.48 / 59.64 / 57.34 mW | release 6.1 sign-off |
| Clock power at ss | at most 8.34 / 7.72 / 7.0 mW (release 5.0) | 7.32 / 6.78 / 6.11 mW | release 6.1 sign-off |
| Placed standard cells | at most 54,000 with the spares | 49,247 | release 6.1 sign-off |
| Drop-in for release 6.0 | every cell, fill cell and tap and every layer below the metal; ports, pin shapes, pin order, outline; macro places and orientations | frozen check with base layers against the 6.0 DEF (built by `make release-6.0` from 90afccb, sha256 as released): 0 changes in each of the five items, 0 cells added, removed, resized or moved and 1 net rerouted, at every grade; 9 macros as in release 6.0 (6.0 is itself a drop-in for 5.0) | release 6.1 sign-off; `make check-floorplan-6.0` |
| Function | the interface, with the VC-1 rules for the prediction direction and mode-3 escapes | the bench on cases of the mended model passes at every grade, with directed cases of a gradient tie, an AC-predicted block with no neighbour and mode-3 escapes of every level size under both codes, each seen failing on the release 5.0 RTL; the function differs from release 5.0 in these rules, so no proof against it is made; release 6.1 changes the ID read alone, and sign-off's equiv and rtl checks prove the layout and the synthesis against the 6.1 RTL | release 6.1 sign-off, bench |
| Cycles of every transfer | one symbol a cycle, two for an escape; the cycles of release 5.0 | the timing case's cycle table holds unchanged (1,703 results and rows) at the three grades | release 6.1 sign-off, bench; `make cycle-table` |
| ID register | `0x50560103` from release 6.1, counting the change of function of release 6.0 | `0x50560103` on RTL (the locked bench's three ID reads, each seen failing on the 6.0 RTL), and by the port record's evaluation on the synthesized and routed sky130 netlists and the IHP netlist | release 6.1 sign-off, bench run `apb`; `make check-port-record` |
| Setup at every SRAM input pin group and clock gate enable, ss | at least +0.3 ns at every grade | SRAM inputs +0.418 / +1.308 / +2.638 ns (FIFO data input), gate enables +0.760 / +1.458 / +2.128 ns, on the flow's extraction | `make sram-report-90`, `make sram-report`, `make sram-report-75` |
| SRAM input slew, ss | at most 0.5 ns (the project's limit) | 0.277 ns at ss, 0.164 at tt, 0.118 at ff | `make sram-report` |
| Die area at RTL freeze | at most 5,554,200 um2 | 5,554,164 um2 (3320.28 x 1672.80 um) | release 6.1 sign-off |
| Static IR drop per rail at ss, 4 mW a macro | 3% | 0.35% / 0.34% / 0.33% | release 6.1 sign-off |
| Cycles per macroblock, 1080p workload at 40 Mbit/s | at most 300 | 49.3 at every grade | release 6.1 sign-off, bench workload run |
| Block turnaround, unstalled | at most 6 cycles between adjacent blocks, 8 across a read-and-clear, while the output keeps up | 1 in the workload run; 3 at most over all bench runs | release 6.1 sign-off, bench |
| Standard cells | about 38,000 (ceiling 76,000) | 35,462 from the synthesis of the 6.1 RTL, 49,247 placed (the layout keeps the cells of the 6.0 synthesis, 35,712, and its repair) | release 6.1 sign-off |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna violations, 0 router violations | release 6.1 sign-off |
| Coverage (lines, branches) | 90% | 99.8%, 99.2% | release 6.1 sign-off |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 95.0% at every grade | release 6.1 sign-off |
| Survivors of the sign-off draws | a test that fails on each, or a proof; a gate enable mutant by the gate duty check | the draw left 27 and 96 at every grade, as in release 5.0, both proved in the functional mode: 96 (`issuing` stuck at 1 in `issue_active`) equivalent with `scan_en` and `test_mode` at 0, and 27 (`rd_en` stuck at 1 in the FIFO read select) by the port proof, which compares each SRAM port's clock enable in every cycle and its inputs only while that clock is open, and refuses a changed read in an open cycle and a port clock opened where the RTL keeps it closed; the standing entries fail their named checks, 12 of 12 at every grade | `make mutant-checks`, `make mutant-proofs-port-bad-read`, `make mutant-proofs-port-bad-clock` |
| Gate duty | no gate above its recorded duty on the workload and inter runs | every gate within 0.0005 of its record at the three grades (the record taken again on the mended cases); a ring entry gate open whenever the head is full is refused | `make gate-duty-all`, `make gate-duty-bad` |
| Scan shift through every chain | 8 chains | 8 of 8, 8,220 flops (8,072 design and 148 spare flops), longest 1,196 | `make scan-sim` |
| Outputs known after reset | none unknown on the synthesized and routed netlists | four-state check passes on both, at every grade | `make xcheck`, `xcheck-routed` and their `-83` and `-90` targets |
| Spares | the clusters of the 2.0 plan, tie rules, every logic cell within 200 um of a complete cluster; every spare flop within 200 um of a free-running leaf of its clock (release 5.0) | 122 complete clusters (109 standard, 12 large, 1 on pclk), 1,903 cells; the worst logic cell 188.9 um from a complete cluster; 75 of the 145 `clk` spare flops farther than 200 um from a free-running leaf, worst 1,201.2 um (open, `signoff/pending`) | `make spare-report` |
| Spare flop taken in metal alone (trial, not released) | clock pin moved to the nearest free-running `clk` leaf, a gated leaf refused; frozen with base layers, DRC, LVS, equivalence, clocks, electrical, scan shift, clock power at every grade | passed on the release 5.0 layout at 1ced96e (`spare_33_flop_1` onto `clknet_leaf_136_clk`, 87.7 minutes); not run on the release 6.0 or 6.1 layout | `make trial-checks` (`runs/spare_flop_trial.rst`) |
| Cells by unit and cause | tabled against release 5.0 | the release 6.0 stages, whose cells release 6.1 keeps: 49,247 placed cells against 49,850 (-603: synthesis +713, setup repair -1,360, clock tree +52, spares +74); buffers and inverters 13,458 against 13,602 (-144) | `make cell-table` |
| IHP reference, function and logic checks | pass on its own limits (13.33 ns) | 11 of 11 passed on the 6.1 RTL; constraints 4 of 4 on the early run | `make signoff-ihp` |
| IHP netlist against sky130 netlist | identical outputs and cycle counts | 12 of 12 bench runs identical at 13.33, 12.0 and 11.11 ns | `make compare-ihp`, `compare-ihp-83`, `compare-ihp-90` |

The SRAMs have typical Liberty only, so every figure that rests on their
timing or power is an estimate with a 10% derate, setup checks included
(section *SRAM pins and the typical view* of the layout note). The ECO and
the sign-off of release 6.1 are recorded in `runs/release_6_1.rst`, the
RTL mends, the tree and the release runs of release 6.0 in
`runs/release_6_0.rst`, and the scan enable timing in
`runs/scan_en_timing.rst`. The integration notes give what the SoC sees at
the three grades. Every run is in the table of `runs/README.rst`.

Releases
--------

| Release | Commit | RTL | What changed | Power at ss | Placed cells | Mean `clk` arrival, ss / ff | Mean `pclk` arrival, ss / ff |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 6.1 | f2b2b9f | 9a0cf05 | ID 0x50560103 by a metal-only ECO on the 6.0 layout (bit 0 of the revision byte moved from LO to HI, one net rerouted, no spare taken) | 61.48 mW at 11.11 ns, 59.64 mW at 12.0 ns, 57.34 mW at 13.33 ns | 49,247 | 3.700 / 1.394 ns | 1.403 / 0.486 ns |
| 6.0 | 90afccb | 54872c7 | new base for the three grades with the VC-1 rules: the DC prediction direction on a tie and with no neighbour, the mode-3 escape syntax with CODING bit 16 for its level size code; `scan_en` timed in the shift mode; the clock tree of single-stage cells | 61.48 mW at 11.11 ns, 59.64 mW at 12.0 ns, 57.34 mW at 13.33 ns | 49,247 | 3.700 / 1.394 ns | 1.403 / 0.486 ns |
| 5.0 | 1ced96e | 03ce6c4 | new base for the 90 MHz grade (11.11 ns) that also signs off at 83 and 75 MHz: the RTL of 4.0 built and repaired at 11.11 ns, constraints and views of the grade, the SRAM port proof | 61.38 mW at 11.11 ns, 59.55 mW at 12.0 ns, 57.26 mW at 13.33 ns | 49,850 | 3.747 / 1.425 ns | 1.390 / 0.481 ns |
| 4.0 | 8811f63 | 03ce6c4 | new base in the power of the 75 MHz part at both grades: clock gates on the 32 VLC ring entries and the 6 prediction column kinds, enables from registered state, repair to 0.3 ns on the routed wires, the tree's slew aim at 0.15 ns for centred `clk` means | 59.69 mW at 12.0 ns, 57.38 mW at 13.33 ns | 48,276 | 3.750 / 1.400 ns | 1.424 / 0.493 ns |
| 3.0 | 7eaa9fc | fd681b2 | new base for the 83 MHz grade (12.0 ns) that also signs off at 75 MHz: release 2.1 rolled in, speed changes in five units, repair margins of 1.3, `clk` target met on the extracted tree; verification completed at 88d6a4f (bench, own checks, trial bad input; layout unchanged) | 63.99 mW at 12.0 ns, 61.25 mW at 13.33 ns | 48,817 | 3.689 / 1.398 ns | 1.420 / 0.493 ns |
| 2.1 | 0027dd0 | 4eb85d9 with `eco/clear_rtl.patch` | read-and-clear of STATUS counter 0 and ID 0x50560102, by a metal-only ECO on the 2.0 layout (5 spare gates) | 61.7 mW | 47,677 | 3.822 / 1.442 ns | 1.405 / 0.487 ns |
| 2.0 | ae25f15 | 4eb85d9 | new base: release 1.3 rolled in, 122 spare clusters, revision byte of eight tie cells, `pclk` tree built by the flow, chains ending on flops with a reset | 61.7 mW | 47,677 | 3.822 / 1.442 ns | 1.405 / 0.486 ns |
| 1.3 | 9817414 | ed0f75f with `eco/flag_rtl.patch` | FLAG of an undecoded plane defined, ID 0x50560101, by a functional ECO on the 1.2 layout | 61.3 mW | 45,453 | 3.782 / 1.424 ns | 1.433 / 0.494 ns |
| 1.2 | 9e8c519 | ed0f75f | `pclk` tree rebuilt by an ECO on the 1.1 layout to the arrival of 1.0 | 61.3 mW | 45,378 | 3.782 / 1.424 ns | 1.425 / 0.491 ns |
| 1.1 | 54ddd0d | ed0f75f | clock gates on the SRAM ports and the enable-loaded register groups, tree built to an insertion target, derived slew limit | 61.3 mW | 45,395 | 3.782 / 1.424 ns | 1.684 / 0.587 ns |
| 1.0 | dc39ffd | d7ec242 | first release | 78.5 mW | 52,932 | 3.762 / 1.402 ns | 1.436 / 0.505 ns |

Release 6.1 is a metal-only ECO on the routed layout of release 6.0 and a
drop-in for it. Its RTL (9a0cf05) differs from that of release 6.0 in the
revision wrappers alone, and ID reads `0x50560103`. `make release-6.0`
builds the 6.0 layout from its commit and checks its DEF's sha256, the ECO
stage of `eco/layout.mk` checks the sum again, moves the net of bit 0 to the
HI output of its tie cell in a router session that holds every other net,
and splices that net into `7_final.def`, the release layout. Sign-off
judges it frozen with base layers against the 6.0 DEF. `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of d1c4e60 ran to its end
with SIGNOFF PASS at the three grades, and the sign-off records are at
f2b2b9f, which changes no build input of d1c4e60. The release runs (`--release`) were not made for release 6.1. To rebuild
release 6.1, check out its commit in a clean clone and run `make signoff`.

Release 6.0 is a new base and a drop-in for release 5.0: the same ports,
pin shapes and order, outline, macro places and orientations, power grid,
clock arrival windows, scan protocol and spare plan, with every standard
cell placed and routed again. Its function differs from that of release 5.0
in the two VC-1 rules and the CODING bit. The decoder keeps one symbol a
cycle and two for an escape, and the timing case's cycle table of release
5.0 holds unchanged. The sign-off records are at 90afccb, and the port
record of release 6.0 at d1451e9; neither changes a build input of bbff4d4.
The release runs (`signoff run ... --release`) at 90afccb, in the
clone of the sign-off on its build, gave SIGNOFF PASS at 11.11, 12.0 and
13.33 ns (31 checks each, the record check 17 of 17). To rebuild release 6.0, check out its
commit in a clean clone and run `make signoff`; `make release-6.0` on main
builds its layout that way as the base of the ECO of release 6.1. `make release-5.0` on main
builds the release 5.0 DEF from its commit for the frozen checks of release
6.0 and checks its sha256. The release equivalence against release 4.0
(`make equiv-releases`, `make equiv-releases-bad`) holds for the release
5.0 RTL and is left out of `make signoff` from release 6.0, since the
function changed; it runs at 1ced96e.

Release 5.0 is a new base and a drop-in for release 4.0: the same RTL,
function and ID, ports, pin shapes and order, outline, macro places and
orientations, power grid, clock arrival windows, scan protocol, spare plan
and every cycle of every transfer, with every standard cell placed and
routed again at 11.11 ns. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of 8d2e9f8 gave SIGNOFF PASS at 12.0 ns, and the 11.11 and
13.33 ns sign-offs and the own checks, run by hand on that build after an
out-of-memory stop, passed too; their records are in `runs/signoff.csv` at
the release commit (`runs/release_5_0.rst`). The `--release` runs were not
made. To rebuild release 5.0, check out its
commit in a clean clone and run `make signoff`. `make release-4.0` on main
builds the release 4.0 DEF from its commit, which the frozen checks of
release 5.0 took, and checks its sha256.

Release 4.0 is a new base and a drop-in for release 3.0: the same function
and ID, ports, pin shapes and order, outline, macro places and
orientations, power grid, clock arrival windows, scan protocol, spare plan
and every cycle of every transfer, with 38 clock gates more and every
standard cell placed and routed again. `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of 67da664 gave SIGNOFF PASS on both configurations,
and `signoff run ... --release` on that build at 8811f63, the commit of its
sign-off records, gave SIGNOFF PASS with 31 checks passed on each, the
record check among them (17 of 17), in 42.1 minutes at 12.0 ns and 44.8
minutes at 13.33 ns (`runs/release_4_0.rst`). To rebuild
release 4.0, check out its commit in a clean clone and run `make signoff`.
`make release-3.0` on main builds the release 3.0 DEF from its commit for
the frozen checks of release 4.0 and checks its sha256.

Release 3.0 is a new base and a drop-in for release 2.1: the same function
and ID, ports, pin shapes and order, outline, macro places and
orientations, power grid, clock arrival windows, scan protocol and spare
plan, with every standard cell placed and routed again. The same layout
signs off at 12.0 ns and at 13.33 ns. `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of 1c9e221 gave SIGNOFF PASS on both configurations,
and `signoff run ... --release` on that build at 7eaa9fc, the commit of its
sign-off records, gave SIGNOFF PASS with 31 checks passed on each, the
record check among them (17 of 17), in 42.8 minutes at 12.0 ns and 41.0
minutes at 13.33 ns (`runs/release_3_0.rst`). To rebuild release 3.0, check
out its commit in a clean clone and run `make signoff`. Its verification
was completed at 88d6a4f, which changed the bench, the own checks and
the trial's bad input but not the RTL, the flow or the layout
(`6_final.def` keeps its sha256), so the release stays 7eaa9fc
(`runs/verification_3_0.rst`).

Release 2.1 is commit 0027dd0, a metal-only ECO on the routed layout of
release 2.0: a STATUS of counter 0 with bit 2 set clears the largest
turnaround as it leaves the queue, and ID reads 0x50560102. Its patches,
ECO stage and configurations stay in that commit, and `make signoff` in a
clean clone of it builds the 2.0 base, checks its DEF against the sha256 of
the release 2.0 build and makes the ECO (`runs/release_2_1.rst`). `make
release-2.1` on main builds its DEF that way for the frozen checks of
release 3.0. Release 2.0 is commit ae25f15, 1.3 9817414, 1.2 9e8c519, 1.1
54ddd0d and 1.0 dc39ffd. Releases 1.2, 1.3 and 2.1 were ECO stages on the
routed databases of the release before. Each release rebuilds by `make
signoff` in a clean clone of its commit. Their sign-off and release runs
are in `runs/release_2_1.rst`, `runs/release_2_0.rst`, `runs/flag_eco.rst`,
`runs/pclk_eco.rst`, `runs/release_1_1.rst`, `runs/power_recovery.rst`,
`runs/signoff_closure.rst` and `runs/release.rst`.

Status
------

The RTL of release 6.1 is frozen at commit 9a0cf05, that of release 6.0
with the revision byte at 0x03 in both kits' wrappers, its reason the
interface's rule that the byte counts functional revisions. The RTL of
release 6.0 is frozen at commit 54872c7, which holds the VC-1
rules for the prediction direction and the mode-3 escape syntax with CODING
bit 16. Its reason is the standard, SMPTE 421M, which the block's own rules
did not follow, and the cases that fail on the release 5.0 RTL. That of
releases 4.0 and 5.0 was frozen at 03ce6c4, which holds the clock gates of
the VLC output ring and the prediction column and row registers, with the
power record of release 3.0 (`runs/power_parts_3_0.rst`) and the candidate
survey (`runs/gating_4_0.rst`) as its reason. That of release 3.0 was
frozen at fd681b2, of release 2.0 at 4eb85d9 (2.1 changed it through a
patch), of releases 1.1 to 1.3 at ed0f75f and of release 1.0 at d7ec242.
Later RTL changes need a reason from a report, a review or a failing test.
The outline is a die of 3320.28 x 1672.80 um (5.554 mm2) around a core of
3300.04 x 1651.04 um (5.448 mm2), 46.6% utilized at the floorplan by the
scan netlist, its taps and the macros.

Closed:

- Release 6.1: ID `0x50560103`, the revision byte counting release 6.0's
  change of function, in the RTL of both kits, the model, the testbench
  lock's copies, the interface's register and revision tables and the
  integration notes; the locked bench seen failing its three ID reads on
  the 6.0 RTL; a metal-only ECO on the release 6.0 layout built from its
  commit and checked by its sha256, with one net rerouted and every other
  net and section held; SIGNOFF PASS at the three grades with every goal,
  frozen with base layers against the 6.0 DEF; `make signoff` run to its
  end in a clean clone; the port record and the layout picture of 6.1.
- Documents: the COMMIT busy time as a read sees it (a read completing 9 or
  more `pclk` cycles after the COMMIT write reads idle).
- Release 6.0: the DC prediction direction on a tie of the gradients and
  with no neighbour, and the mode-3 escape syntax of VC-1 with its level
  size code chosen by CODING bit 16 (`level_code`), in the RTL, the
  reference model, the cases and the interface, front-end, back-end and
  integration notes; directed cases of each that fail on the release 5.0
  RTL; the gate duty record taken again on the mended cases; `scan_en`
  timed in the shift mode at every corner and in the shift views, with the
  shift mode's crossings of the bypassed resets listed; the clock tree of
  single-stage cells, which brought the `clk` means back into their
  windows; SIGNOFF PASS at the three grades on one layout with every goal,
  frozen against the release 5.0 DEF built by make, the macros held to 5.0;
  the own checks in the clean clone of the sign-off; the release runs at
  the three grades with the record check; the port record and the layout
  picture of release 6.0.
- Documents: the turnaround while the output is the limit, the release edge
  of the core ports, a write to ID, counter 1 at a STATUS, a core reset and
  the availability flags, neighbour quantizers whose flag is 0, the top rule
  within a column, the BITPLANE error bit, the COMMIT busy time and the
  core clock grades in the port table.
- Release 5.0: the 90 MHz limits, constraints, configuration, views and
  own checks at 11.11 ns beside 12.0 and 13.33 ns; the worklist of the 4.0
  sign-off against the lines for 11.11 ns and the trials of the 4.0 RTL at
  11.11 ns, which left no RTL change to make (D2); the tree's slew aim
  measured again (0.17 ns saved no power and moved the `clk` mean at ff
  out of its window, D1); SIGNOFF PASS at the three grades on one layout
  with every goal, frozen against the release 4.0 DEF built by make, the
  macros held to 4.0 (D4, D5); the release equivalence against 4.0;
  survivor 27 proved by the SRAM port proof with its two bad inputs (A1,
  D3); the gate duty record and mutant checks at 11.11 ns; the spare flop
  trial at 11.11 ns too, passing `make trial-checks` on a layout with the
  release's bytes; the own checks in the
  clean clone of the sign-off (A3); power parts, tree by branch and cell
  tables against 4.0.
- Release 4.0: the candidate survey on the 3.0 RTL; clock gates on the 32
  ring entries and the 6 column kinds with enables from registered state;
  the gate duty record of every gate at both grades with its check and bad
  input (Z3); the release equivalence against release 3.0 with its bad
  input; repair to +0.3 ns on the routed wires for the grade's +0.6 ns (Z1);
  the tree's slew aim for clock means at the window centres; SIGNOFF PASS
  at both grades on one layout with every goal, frozen against the release
  3.0 DEF built by make, the macros held to 3.0; the spare report's
  free-running leaf table and the spare flop trial on a free-running leaf
  with a gated leaf refused (Z2, with the reach open below); survivor 96 of
  the draw proved equivalent; power parts, tree by branch and cell tables
  against 3.0.
- Release 3.0: release 2.1 rolled into `rtl/`, `model/`, `tests/` and `tb/`
  (the bench equals the testbench lock); constraints by mode and grade; a
  12.0 ns trial through the tree and its repair, read unit by unit, at the
  gate enables and the SRAM pins, and RTL changes with their reasons (the
  slot-word gate enables among them); the repair margins of release 1.3;
  the `clk` target met on the extracted tree; SIGNOFF PASS at both grades on
  one layout with every goal, frozen against the release 2.1 DEF, the macros
  held to 2.1; views of both grades; the spare flop trial; the cell table;
  the review findings W1 to W5, and U1 and U2 of release 2.1, each with a
  test or run.
- Verification of release 3.0 (review rows Y1 to Y3), with the layout,
  RTL, constraints and flow unchanged: a timing case run inside shortblk and
  held to a recorded cycle table, the Counted rule on it and a rule that a
  read of counter 0 with no turnaround in its window gives 0; every
  survivor of the sign-off draws failing a named check in `make
  mutant-checks`, and the draw of the final commit catching 30 of 30 and 20
  of 20 at both grades; the four-state check and the IHP comparison at 12.0
  ns beside 13.33 ns; the spare flop trial's equivalence refusing a decided
  bad input on the 3.0 base; the power parts of the 3.0 layout at both
  grades (`runs/power_parts_3_0.rst`). The figures are from 88d6a4f
  (`runs/verification_3_0.rst`).
- Specification, interface, unit notes and the review table, with a test or
  run for every finding.
- Reference model and test cases, every unit at full size with all nine
  macros, and the IHP reference synthesis.
- Testbench with twelve runs, the shortblk run going on with the timing
  case, all passing on RTL at both grades, on both synthesized netlists and
  on the routed netlist from random starts; coverage and mutants above their
  bars.
- Layout by make from a clean checkout to a routed, filled and merged GDS,
  with every clock gate at the centre of its sinks, the `pclk` tree built by
  the flow, spare clusters on a lattice for 170 um added after the tree,
  and a whole sign-off in both modes at both grades.
- Spares: 122 complete clusters, gates tied with open outputs, flops in the
  scan chains behind one clock gate that `scan_en` enables, a spare report
  that fails on bad inputs, and a metal-only trial that takes a spare flop
  onto a `clk` leaf.
- Revision byte: eight tie cells beside the APB read data registers, bit 1
  on HI (0x02).
- Hand-off views by make at both grades, each file a target of its own,
  with an own check of the Liberty views against the block's timing; the
  port record of every macro, clock gate, revision cell and spare cluster;
  integration notes for the SoC.
- The IHP reference on every function and logic check that a synthesized
  netlist allows, and the project's own checks: four-state simulation, scan
  shift through all eight chains and the IHP netlist against sky130.
- Releases 1.0 to 2.1 as before, each rebuilding from its own commit.

Open:

- The release runs (`signoff run ... --release`, with the record check) of
  release 6.1 were not made; its records stand on the `--record` runs of
  the clean-clone sign-off alone.
- The release runs of release 6.0 ran at 90afccb in the clone of its
  sign-off, on that build, two at a time; no fresh clone of 90afccb built
  the layout again for them.
- Release 6.1 is laid out from the release 6.0 layout, which `make
  release-6.0` builds from its commit, not from the tree's RTL: `make
  route` lays the 6.1 RTL out afresh as a new base (`6_final`), which is
  not the release and was not signed off. Its synthesis differs from that
  of 6.0 (35,462 cells against 35,712 in sign-off's count), so sign-off's
  synthesis figure and its rtl check are of a netlist that the layout was
  not made from; the equiv check proves the layout itself against that
  synthesis.
- A spare flop is not within 200 um of a free-running `clk` leaf
  everywhere: 75 of the 145 `clk` spare flops of the release 6.0 layout
  stand farther (worst 1,201.2 um), on the cluster sites of the 2.0 plan. A
  third of the row area lies over 350 um from every free-running `clk`
  leaf, since its registers sit behind clock gates. On the release 5.0
  layout, sites chosen for both rules, with the 57 flops that still missed
  clocked from the start on 11 branches (12.5 mm of clock wire), met the
  reach but drew 1.35 mW more clock power at sign-off, over the clock power
  goal at every grade (8.59, 7.96 and 7.17 mW against 8.34, 7.72 and 7.0),
  so that trial was not released (`runs/spares_5_0.rst`). The spare report ends OPEN on this row of
  `signoff/pending`. Attempts so far: the 2.0 sites (release 4.0), sites
  for both rules with branches from the start (trial). A third, cheaper
  branch (fewer buffers at a slower slew, no balancing) was not tried;
  the wire alone, which a branch of any shape needs (a spanning tree of the
  far clusters is some 12.7 mm), takes most of the room under the goals.
- Survivors 27 and 96 of the release draw are proved in the functional
  mode only. In the shift mode survivor 27 makes the FIFO read on every
  shift clock, which no check covers. The port proof of survivor 27 rests
  on the SRAM macros sampling their inputs only at a rising edge of a port
  clock, and the script that cuts the macros out is itself trusted, held
  only by its two bad inputs.
- The gate duty check holds the workload and inter runs to an absolute
  tolerance of 0.0005, so a gate near zero duty may rise by up to 3 cycles
  unseen, a fall only prints a note, and enable terms that matter only in
  stalls, bitplane or test runs are not covered. Five of its mutant entries
  are standing checks, not survivors of a draw.
- No proof ties the release 6.0 RTL to that of release 5.0, since the
  function differs in the two VC-1 rules. The rest of the function is held
  by the bench's cases, which the mended model regenerated, and the cycles
  by the timing case's cycle table, which covers that one case's results
  and rows.
- `scan_en` is timed in the shift mode, at the 40 ns shift clock. Capture at
  a functional clock is not timed, and by the crossing exceptions a
  `scan_en` edge counted from one clock has no hold check at the registers
  of the other. The shift mode's crossings of the bypassed resets are taken
  on their reason (scheme other), not verified.
- Centring the `clk` means took the tree's slew aim from 0.17 to 0.15 ns in
  release 4.0. At 11.11 ns an aim of 0.17 ns was tried again and drew no
  less power (61.48 against 61.38 mW) and put the `clk` mean at ff 4 ps out
  of its window, so the aim stays. Only this one other aim was tried.
- By the 2.0 rule on the new placement the release 6.0 layout holds 122
  clusters with 148 spare flops (145 on `clk`), against 146 in release 5.0
  and 150 in release 4.0.
- `make signoff` of release 6.1 ran to its end in one call. That of
  release 6.0 did not run in one call. The first clean
  checkout, at 1763504, failed the crossings check at 11.11 ns on the shift
  mode's bypassed resets, which no run before the whole sign-off had
  checked; the entry was added at bbff4d4. The second, from a new clean
  clone of bbff4d4, passed at 11.11 and 12.0 ns and was cut off at 13.33 ns
  by a stop of the machine, which also lost its build. The third, in the
  same clone from an empty build, passed at the three grades and stopped
  at `check-port-record`, whose record no run had written for the release
  6.0 netlists; the own checks from there on ran by hand on that build
  after `make port-record` (d1451e9). Two whole sign-offs side by side fit
  in memory only with nothing else heavy beside them, so `make signoff`
  runs the grades one after another.
- The prediction unit's slot arrays and corner registers (about 370 flops)
  were not surveyed gate by gate, and the scan output data, the control
  queues and the DC registers stay on the free-running clock with their
  reasons (`runs/gating_4_0.rst`).
- The plan's speed changes were not built: the one-hot length select over
  0 to 32 for the bit-pointer loop, the FIFO word select, the prediction
  scaler and pointers, the bank write side, the bitplane arithmetic and the
  active-set enable formed a cycle early. The 4.0 RTL, repaired at 11.11
  ns, kept +0.801 ns at that period, so they would have added cells and
  power to paths that meet. The release 6.0 layout keeps +0.573 ns at
  11.11 ns, 13 ps over the goal, at a FIFO SRAM data input, held by repair
  and the tree rather than by the RTL. A register in front of the FIFO SRAM
  inputs was not built either, since it would add a cycle to a one-word
  block.
- The `clk` insertion target is met in the ECO stage by up to three delay
  cells chosen on the flow's extraction, whose distance to sign-off moved
  between 17 and 62 ps (ss) from one layout to the next. The release 6.0
  means sit 62 ps under the window centre at ss and 8 ps under it at ff.
  The tree builder's latency moves with the placement, and a two-stage cell
  on the trunk made it 0.48 ns late once, so the tree takes single-stage
  cells only; a tree that comes out late still has no remedy but a new
  layout.
- At 12.0 ns five `clk` periods equal three `pclk` periods, so a bench run at
  that grade meets `pclk` at few `clk` phases. The runs at 13.33 and 11.11
  ns, where the phase drifts, cover the crossing.
- The four-state check and the IHP comparison run without delays.
- The cycle table of the timing case is recorded from the RTL, not derived
  by hand, and holds choices that the back-end notes leave open (the lowest
  free bank, ties to the lower bank). Only the timing case is held to
  cycles, and only its results and rows, so a change that moves command or
  beat cycles alone, or cycles of another run, is not seen. Its bank races
  have 1 word left against 2 or 3, not 4 against 5 or 6
  (`runs/verification_3_0.rst`).
- The spare flop trial passed `make trial-checks` on the release 5.0
  layout (at 1ced96e) and was not run on the release 6.0 layout. It judged clocks,
  electrical and slack at 13.33 and 11.11 ns, not at 12.0 ns, and clock
  power at the three grades; the spare report and the port record still
  refuse a taken flop, so a release that takes one must change both. Its
  equivalence check is seen refusing a swapped gate in the APB domain; a
  moved clock pin, the earlier bad input, gave no answer in 3,600 s on the
  3.0 base, so a clock-pin fault is not shown to be decided there.
- The spares are placed after the clock tree, not after global placement as
  the plan asks, since with them in place the builder's `clk` tree came out
  0.5 to 1.8 ns later than the target allows.
- The release 1.3 change does not fit on the spares of the 2.0 plan, which
  releases 3.0 to 5.0 keep (the layout note states the largest change each unit
  takes on the 2.0 base).
- The VLC, DC, tile and scan tables are generated stand-ins of the real
  VC-1 tables, which were not at hand. The hardware reads them through its
  generators, so the real tables drop in, but until then the block does not
  decode a real VC-1 stream. Release 6.0 brought the prediction direction
  and the mode-3 escape syntax to VC-1's, and the rest of the syntax was not
  checked against the standard in this release.
- Inter blocks use the 8x8 transform only.
- At 2 lanes with a quantizer change at every block, the block turnaround
  reaches 7 cycles. The built configuration has 4 lanes and reaches 5 in that
  sequence (Back end note, cycle tables).
- The SRAMs have typical views only, and are black boxes in DRC and LVS.
  The density rules and metal fill are not checked.
- The Liberty views come from the router's timer; the view check allows the
  views 50 ps of pessimism and 20 ps of optimism (*Hand-off views* in
  `runs/`).
- The `pclk` registers are clocked apart on purpose: the commit holding
  registers come one stage after the others.
- The rtl check leaves some compare points to random cycles: in the
  release 6.1 sign-off 2,346 of 24,877 at 11.11 ns, with a landing-check run
  and own checks beside it, and 281 at 12.0 and at 13.33 ns, the FIFO SRAM
  addresses among them (280 in the release 6.0 sign-off at 11.11 ns).
- Releases are proved equal (1.0 to 1.1 and 1.2 earlier, 3.0 to 4.0, and
  4.0 to 5.0, `make equiv-releases` at 1ced96e) only through netlists made
  for the proof.
- Repeated code: `scripts/cell_table.tcl` repeats the cell dump of
  `flow/cell_breakdown.tcl`; `scripts/gen_vlc_rtl.py` repeats the prefix
  cover of `scripts/gen_tile_rtl.py`; `trial/check_flop.py` has the shape of
  the run loop of `scripts/check_xprop.py`; `tools/releases_tools.mk`
  repeats job lines of `tools/tools.mk`; the delay cells that
  `flow/pclk_tree.tcl` and `flow/spares.tcl` put ahead of a tree repeat the
  insertion target of `flow/clock_target.tcl`. From release 4.0, the binds
  of `scripts/gate_candidates.sv` have the shape of those of
  `scripts/gate_duty.sv`, the run loop of `scripts/mutant_checks.py` that of
  `scripts/compare_ihp.py`, the table and verdict lines of
  `scripts/mutant_proofs.py` those of `scripts/mutant_checks.py`, the `spare-open-trials` loop of
  `scripts/spares.mk` that of `spare-leaf-trials`, and the row blocks of
  `g_column` in `rtl/puffin_pred.v` one another. From release 5.0, the
  `release-4.0` rules of `scripts/releases.mk` have the shape of the
  `release-3.0` rules, from release 6.0 the `release-5.0` rules too, and
  from release 6.1 the `release-6.0` rules.
  The generated VLC tables repeat one another's shape
  by construction.
- The locked limits were not found to misstate the requirements.

Building and testing
--------------------

The test command, which the landing checks run, is:

    make ci

It runs the model tests, synthesis and the layout through placement at
11.11 ns with its floorplan, scan and constraint checks, the bench on RTL at
the three grades and for both kits with coverage and mutants at 12.0 ns,
the equivalence check of the placed netlist, the early sign-off of the three
sky130 configurations and of the IHP reference, the four-state check at the
three grades, the mutant checks with their proof entries and the bad inputs
of both proof kinds, and the gate duty check with its bad input. It took
32.8 minutes on 15 cores in a fresh clone of 21dbf1b with an empty `HOME`,
beside the 11.11 ns run of the release 6.1 sign-off (26.9 minutes at
f93ddcb beside a release run of release 6.0).

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth`, `make synth-ihp` | the sky130 netlist at 11.11 ns and the IHP netlist on its own limits |
| `make place` | the placed sky130 design and its picture |
| `make route` | clock trees, spare clusters, routing with the `clk` target met on the extracted tree, fill, the final database, DEF and merged GDS (`6_final`): a new base laid out from the RTL, not the release layout |
| `make eco` | the release layout `7_final`: the metal-only ECO of release 6.1 on the release 6.0 DEF of `make release-6.0`, its database, netlist, SPEF, GDS and picture (`eco/layout.mk`) |
| `make eco-base-moved` | the ECO stage on a copy of the 6.0 DEF with one cell moved by a site, which it must refuse |
| `make handoff` | every hand-off view, listed below |
| `make signoff` | every level from a clean checkout to the layout and its GDS (the release 6.0 layout from its commit and the ECO of release 6.1), the release 5.0 DEF, the sign-off of the three grades (one after another) and of the IHP reference, the project's own checks and the cell table; `SIGNOFF_FLAGS=--record` or `--release` passes on to the sky130 runs |
| `make release-6.0`, `make release-5.0`, `make release-4.0`, `make release-3.0` | the final DEF and stage databases of release 6.0, 5.0, 4.0 or 3.0, built by its own Makefile from a copy of its commit, failing unless the DEF has the sha256 of the release build |
| `make release-2.1` | the final DEF of release 2.1, built by its own Makefile from a copy of its commit |
| `make signoff-ihp` | the IHP reference on the function and logic checks |
| `make xcheck`, `make xcheck-routed`, `make scan-sim`, `make compare-ihp` | the project's own checks (four-state on the synthesized and routed netlists, scan shift, IHP against sky130) at 13.33 ns; `xcheck-83`, `xcheck-routed-83` and `compare-ihp-83` run the same at 12.0 ns, and the `-90` targets at 11.11 ns |
| `make mutant-checks` | each survivor of the sign-off draws applied to a copy of the RTL, failing its named bench check at all three grades, widened enables of the release 4.0 gates failing the gate duty check, and the proof entries proved equivalent to the unchanged RTL in the functional mode by `make mutant-proofs` |
| `make mutant-proofs-bad` | a mutant that the bench catches, taken as a proof entry, which `make mutant-proofs` must refuse as not equivalent |
| `make mutant-proofs-port-bad-read`, `make mutant-proofs-port-bad-clock` | a FIFO read chip select held inactive, and the FIFO read gate enable widened by the write enable, each taken as a port proof entry, which `make mutant-proofs` must refuse as not equivalent at the SRAM ports |
| `make cycle-table` | the cycle table of the timing case, recorded from the RTL, and the timing run against it |
| `make spare-report` | the spare rules and density on the release layout, and the nearest free-running leaf of every spare flop, a rule with a row in `signoff/pending` ending it OPEN |
| `make spare-leaf-trials`, `make spare-open-trials` | the leaf rule's bad inputs on the release 3.0 dump, and the open rule's three outcomes on the release dump |
| `make gate-candidates` | the write duty of the largest free-running register groups and of the enables a gate would take for them |
| `make check-floorplan-6.0`, `make check-floorplan-5.0`, `make check-floorplan-4.0`, `make check-floorplan-3.0` | the floorplan checks on the release layout, with the macro places and orientations of release 6.0, 5.0, 4.0 or 3.0 |
| `make check-floorplan-2.1` | the floorplan checks on the release layout, with the macro places and orientations of release 2.1 |
| `make trial-checks` | the spare flop trial on the release layout and its checks (frozen with base layers, DRC, LVS, clocks, electrical, slack, equivalence, scan shift, clock power at the three grades), outside the release sign-off |
| `make prove-top-store` | the proof that the IHP top store's read during writes changes no output of the prediction unit |
| `make check-views`, `make check-port-record` | the Liberty views of the three grades against the block's timing, and the port record against the netlists |
| `make sram-report`, `make sram-report-75`, `make sram-report-90` | SRAM pin and clock gate enable slack at 12.0, 13.33 and 11.11 ns, and every SRAM input's slew against 0.5 ns, failing above it |
| `make speed-paths` | worst endpoints by unit, gate enable and SRAM input group of a placed or clocked stage at a grade |
| `make worklist` | the endpoints of the release 4.0 sign-off at 12.0 ns under their pass lines for 11.11 ns, by unit (`runs/worklist_5_0.txt`) |
| `make cell-reference`, `make cell-table` | the release 5.0 copy of `make release-5.0`, and the placed cells and their buffers and inverters by unit and cause of the release 6.0 copy, whose cells the ECO keeps, against it |
| `make cell-reference-2.0` | the release 2.0 base at the 1.3 margins from its commit, the cell table's reference at release 3.0 |
| `make cell-breakdown`, `make cap-spread` | the cells by kind and stage, and estimated against extracted load, for the run records |
| `make equiv-releases`, `make equiv-releases-bad` | outside `make signoff` and the landing checks from release 6.0, whose function differs: at 1ced96e, the RTL of release 4.0 against that of release 5.0, through netlists made for the proof, equivalent in 82 s; the bad input drops the block-start clear from the scan bank gate and passes only when the proof ends not equivalent, as it did in 90 s (*Four-state, scan and IHP checks*, section "Equivalence of releases") |
| `make gate-duty`, `make gate-duty-all` | the enable duty of every clock gate and SRAM port on the workload run, or on every recorded run at the three grades, held to the committed record |
| `make gate-duty-record`, `make gate-duty-bad` | the duty record written again from the RTL, and a widened ring entry gate that the duty check must fail |
| `make gate-flops` | the flops behind each gate |
| `make exception-report` | the endpoints under each timing exception, by group and mode |

Hand-off views of release 6.1, from `7_final`, in `build/puffin_vld/handoff/`:

| File | Target |
| --- | --- |
| `puffin_vld.gds` (merged with the kit's cell and SRAM layouts) | `make handoff-gds` |
| `puffin_vld.lef` | `make handoff-lef` |
| `puffin_vld.v` | `make handoff-netlist` |
| `puffin_vld_pg.v` (supply pins, no fill cells) | `make handoff-pg-netlist` |
| `puffin_vld_ss_100C_1v60.spef`, `puffin_vld_tt_025C_1v80.spef`, `puffin_vld_ff_n40C_1v95.spef` | `make handoff-spef` |
| `puffin_vld_func_<grade>.sdc`, `puffin_vld_shift_<grade>.sdc` for the grades 90, 83 and 75 | `make handoff-sdc` |
| `puffin_vld_func_<grade>_<corner>.lib` at ss, tt and ff and `puffin_vld_shift_<grade>_<corner>.lib` at ss and ff, for the grades 90, 83 and 75 | `make handoff-lib` |
| `puffin_vld_ihp.v` (IHP reference synthesis) | `make handoff-ihp` |

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in the
tools note in `tools/`, with Verilator, OpenROAD, KLayout, Python 3 (pytest) and
the sky130A and ihp-sg13g2 process kits under `$PDK_ROOT`. Build results go to
`build/`.

Contents
--------

| Folder | Content |
| --- | --- |
| `rtl/` | the RTL, one module a file; `rtl/sky130/` and `rtl/ihp/` hold the memory, clock-gate and revision wrappers of each kit |
| `tb/` | the top-level testbench and the benches of the own checks |
| `model/`, `tests/` | the reference model, its tests and the case generator with its cases |
| `eco/` | the metal-only ECO of release 6.1 (`eco/layout.mk`, its edit and final script) and the metal-edit scripts it runs: route, splice and DEF difference |
| `trial/` | the spare flop trial and its checks |
| `designs/` | the design descriptions of the 90 and 83 MHz grades and of the IHP reference |
| `tables/` | the VLC, tile and scan tables with their generator |
| `constraints/` | SDC by mode and grade |
| `flow/` | the layout scripts by stage |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `scripts/` | the RTL generators and the own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, test plan, unit notes, port record and the integration notes for the SoC |
| `runs/` | run records and report excerpts |
