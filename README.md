Puffin-VLD
==========

Puffin-VLD is the VC-1 coefficient and bitplane decoder block of a video SoC.
It takes the elementary stream from the stream DMA, decodes the fields that
the macroblock-layer sequencer asks for, and sends the quantized coefficients
of each block to the inverse transform. The design shipped on IHP SG13G2 and
is ported here to sky130hd at 75 MHz, with about 38,000 standard cells and
nine SRAM macros. The IHP configuration is kept as a reference and is
synthesized only.

![Routed layout](runs/layout.png)

Targets
-------

The sky130 block is signed off at release 2.1 (commit 0027dd0), a
read-and-clear of STATUS counter 0 and revision byte 0x02 made in metal and
vias alone on the routed layout of release 2.0 (plan section *Release 2.1*).
The RTL, model, case and bench changes are the patches in `eco/`, applied to
a copy under `build/`; `rtl/`, `model/`, `tests/`, `tb/` and the layout
scripts stay those of release 2.0, so make still builds the 2.0 base
(`6_final`) and the ECO stage makes `7_final` from it. The release 2.1
sign-off, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
commit 6703679, built the base, checked its DEF against the sha256 of the
release 2.0 build, made the ECO and gave SIGNOFF PASS on
`signoff/puffin_vld_clear_eco.toml` (30 checks passed, 14 of 14 goals),
with the IHP reference and the project's own checks passing. The figures
below are from that run unless the last column names another.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Read-and-clear of STATUS counter 0 | returns the maximum and clears it as the STATUS leaves the queue; bit 2 ignored for counters 1 to 3 | seen on RTL (every bench run), on the routed netlist and on the IHP netlist (every bench run on both); 20 moved expectations fail on the 2.0 RTL | release 2.1 sign-off; `make clear-checks`, `make bench-moved-clear` |
| Count and clear never in one cycle | an assertion in every run | holds in every RTL simulation; stopped 11 of 12 runs on an RTL copy with a forced clear | release 2.1 sign-off, bench |
| ID register | `0x50560102` | `0x50560102` on RTL, the routed netlist and the IHP netlist; low byte 0x02 from the tie cells (bit 0 on LO, bit 1 on HI) | bench run `apb` in the same runs; `make check-port-record` |
| Metal and vias only, on the released 2.0 base | every cell, fill cell and tap kept | base DEF sha256 equal to the 2.0 release build; frozen check against it with ports, pins, pin order, outline and base layers: pass; 16 nets edited, every other net held | release 2.1 sign-off; ECO stage (`runs/clear_eco.rst`) |
| Layout equal to the patched RTL | proved | equiv and rtl checks pass; the equivalence checker finds `7_final.v` equal to the patched RTL | release 2.1 sign-off; `make clear-equiv` |
| Spare-driven nets | within 200 um, more than a few loads through a `buf_4` | 5 spares of cluster 33, longest net 186 um routed (8 loads behind a `buf_4`); sign-off's slew, capacitance and fanout checks pass | ECO stage; release 2.1 sign-off |
| Core clock, setup at ss_100C_1v60 (func) | 13.33 ns | +0.532 ns slack | release 2.1 sign-off |
| APB clock, setup at ss (func) | 20 ns | met, no path of any clock has negative slack | release 2.1 sign-off |
| Scan shift, setup at ss | 40 ns | +10.366 ns slack | release 2.1 sign-off |
| Hold, every mode, at ff_n40C_1v95 | 0 ns with 50 ps uncertainty; +0.05 ns goal | +0.074 ns slack | release 2.1 sign-off |
| APB port hold at ff | at least +0.05 ns | +0.090 ns (inputs), +0.237 ns (outputs) | release 2.1 sign-off, `timing/func/ff_n40C_1v95` |
| Recovery and removal, both modes | not negative | removal +0.163 ns at ff, recovery +2.729 ns at ss | release 2.1 sign-off |
| Port budgets (stream, command, result, coefficient, APB) | 6.0 / 6.7 / 5.3 / 6.7 / 9.0 ns | met, port registers within 246 ps (`clk`) and 167 ps (`pclk`) of the mean clock arrival | release 2.1 sign-off |
| Mean `clk` arrival (insertion delay) | within 0.10 ns of 3.762 at ss and 0.05 ns of 1.402 at ff (release 1.0) | 3.822 ns at ss, 2.139 at tt, 1.442 at ff | release 2.1 sign-off |
| Mean `pclk` arrival (insertion delay) | within 0.10 ns of 1.436 at ss and 0.05 ns of 0.505 at ff (release 1.0) | 1.405 ns at ss, 0.744 at tt, 0.487 at ff | release 2.1 sign-off |
| Spares used and density left | recorded | 5 of 1,918 spares used (cluster 33); over the 121 complete clusters left the worst logic cell is 344.8 um from one, and 2,472 cells have none within the 188.9 um of release 2.0; capacity left per unit tabled | `make spare-report` in the release 2.1 sign-off (`runs/spare_used.rst`) |
| Outputs known after reset | none unknown on the routed netlist | four-state check passes on `7_final.v` with the patched RTL and bench | `make xcheck-routed` in the release 2.1 sign-off |
| Power on the workload at ss, 4 mW a macro | at most 70.0 mW (release 1.0: 78.5) | 61.7 mW | release 2.1 sign-off |
| Clock power at ss | at most 8.0 mW (release 1.0: 8.81) | 7.72 mW | release 2.1 sign-off |
| Placed standard cells | at most 48,000 with the spares (release 1.0: 52,932) | 47,677, of them 1,918 spare cells (323 below the goal) | release 2.1 sign-off |
| Setup at every SRAM input pin group and clock gate enable, ss | at least +0.3 ns | +0.666 ns (FIFO data input), +1.314 ns (slot-word gate); the bitplane unit's gate +4.259 ns (+4.901 in 2.0, since the ECO loads the result-room net that its enable reads); the spare clock gate has `scan_en` as its enable | `make sram-report` in the release 2.1 sign-off |
| SRAM input slew, ss / tt / ff | at most 0.5 ns (the project's limit) | 0.366 / 0.218 / 0.161 ns | `make sram-report` in the release 2.1 sign-off |
| Die area at RTL freeze | at most 5,554,200 um2 | 5,554,164 um2 (3320.28 x 1672.80 um) | release 2.1 sign-off |
| Static IR drop per rail at ss, 4 mW a macro | 3% | 0.35% (5.6 mV), fed at the met5 strap ends west and east | release 2.1 sign-off |
| Cycles per macroblock, 1080p workload at 40 Mbit/s | at most 300 | 49.3 | release 2.1 sign-off, bench workload run |
| Block turnaround, unstalled | at most 6 cycles between adjacent blocks, 8 across a read-and-clear | 1 in the workload run; 3 across a read-and-clear, the largest read over all bench runs | release 2.1 sign-off, bench |
| Standard cells | about 38,000 (ceiling 76,000) | 36,472 from synthesis of the patched copy, 47,677 routed | release 2.1 sign-off |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna violations, 0 router violations | release 2.1 sign-off |
| Coverage (lines, branches) | 90% | 99.8%, 99.1% | release 2.1 sign-off |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | release 2.1 sign-off |
| Scan shift through every chain | 8 chains | 8 of 8, 8,024 flops (7,874 and 150 spare flops), longest 1,173 | `make scan-sim` in the release 2.1 sign-off |
| IHP reference, function and logic checks | pass | 11 of 11 passed on the patched copy; constraints 4 of 4 on the early run | `make signoff-ihp-clear` in the release 2.1 sign-off |
| IHP netlist against sky130 netlist | identical outputs and cycle counts | 12 of 12 bench runs identical, the patched bench on the routed netlist and the IHP synthesis of the patched RTL | `make clear-checks` in the release 2.1 sign-off |

The SRAMs have typical Liberty only, so every figure that rests on their
timing or power is an estimate with a 10% derate, setup checks included
(section *SRAM pins and the typical view* of the layout note). The ECO is
recorded in `runs/clear_eco.rst`, the spare report with the used spares in
`runs/spare_used.rst` and the release runs in `runs/release_2_1.rst`. The
layout note gives the ECO stage, and the integration notes what the SoC
sees. Every run is in the table of `runs/README.rst`.

Releases
--------

| Release | Commit | RTL | What changed | Power at ss | Placed cells | Mean `clk` arrival, ss / ff | Mean `pclk` arrival, ss / ff |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 2.1 | 0027dd0 | 4eb85d9 with `eco/clear_rtl.patch` | read-and-clear of STATUS counter 0 and ID 0x50560102, by a metal-only ECO on the 2.0 layout (5 spare gates) | 61.7 mW | 47,677 | 3.822 / 1.442 ns | 1.405 / 0.487 ns |
| 2.0 | ae25f15 | 4eb85d9 | new base: release 1.3 rolled in, 122 spare clusters, revision byte of eight tie cells, `pclk` tree built by the flow, chains ending on flops with a reset | 61.7 mW | 47,677 | 3.822 / 1.442 ns | 1.405 / 0.486 ns |
| 1.3 | 9817414 | ed0f75f with `eco/flag_rtl.patch` | FLAG of an undecoded plane defined, ID 0x50560101, by a functional ECO on the 1.2 layout | 61.3 mW | 45,453 | 3.782 / 1.424 ns | 1.433 / 0.494 ns |
| 1.2 | 9e8c519 | ed0f75f | `pclk` tree rebuilt by an ECO on the 1.1 layout to the arrival of 1.0 | 61.3 mW | 45,378 | 3.782 / 1.424 ns | 1.425 / 0.491 ns |
| 1.1 | 54ddd0d | ed0f75f | clock gates on the SRAM ports and the enable-loaded register groups, tree built to an insertion target, derived slew limit | 61.3 mW | 45,395 | 3.782 / 1.424 ns | 1.684 / 0.587 ns |
| 1.0 | dc39ffd | d7ec242 | first release | 78.5 mW | 52,932 | 3.762 / 1.402 ns | 1.436 / 0.505 ns |

Release 2.1 is a metal-only ECO on the routed layout of release 2.0 and a
drop-in for it: every cell, fill cell and tap, the ports, pins, outline,
clock trees and scan chains stay, and 16 nets change. A STATUS of counter 0
with bit 2 set clears the largest turnaround as it leaves the queue, a
turnaround across it lands in the new maximum two cycles longer than
between adjacent blocks, and ID reads 0x50560102. To rebuild release 2.1,
check out its commit in a clean clone and run `make signoff`: it builds the
2.0 base from the 2.0 scripts, stops unless the base DEF has the sha256 of
the release 2.0 build (`eco/base_2_0.sha256`), and makes the ECO.
`signoff run signoff/puffin_vld_clear_eco.toml --release` on the build of
the release 2.1 sign-off at 0027dd0 gave SIGNOFF PASS with 31 checks
passed, the record check among them (17 of 17), in 38.2 minutes, with every
figure equal to the sign-off run (`runs/release_2_1.rst`).

Release 2.0 is a new base and a drop-in for release 1.3: the same function
and ID, ports, pin shapes and order, outline, macro places and
orientations, power grid and clock arrival windows, with every standard
cell placed and routed again. It adds 122 spare clusters (1,918 cells: 108
standard clusters of 14 cells, 13 large ones of 29 cells in and beside the
bitplane, control, VLC and APB units, and one on `pclk` beside the APB
unit), an ID whose low byte comes from one tie cell a bit, a `pclk` tree
built by the clock tree stage to the windows of release 1.0, and scan
chains that end on flops with a reset, 150 spare flops longer in all. The
spare flops on `clk` are behind one clock gate that `scan_en` enables, so
that they shift with the chains and draw no clock power in the functional
mode. A fix that takes one must not open that gate, which would clock all
147 spares through the 169 buffers of their tree: in the run at 8656e87 that
tree drew 2.89 mW and the spare flops' clock pins 0.43 mW, near 11 mW of
clock power against the goal of 8.0 mW. It instead moves the taken flop's
clock pin in metal to a suitable leaf of the `clk` tree, about 3 uW. `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of 7f93182 gave SIGNOFF PASS with the goals of release 2.0, and
`signoff run signoff/puffin_vld.toml --release` on that build at ae25f15
gave SIGNOFF PASS with 31 checks passed, the record check among them (17
of 17), in 34.1 minutes, with every figure equal to the sign-off run
(`runs/release_2_0.rst`). The first
attempt of the sign-off stopped on a full disk after the build; it ran
again in the same checkout, from the sign-off step, and the own checks
from the SRAM report on ran at fdd989d, whose SRAM report takes the spare
clock gate (it had stopped on it at 7f93182). To rebuild release 2.0,
check out its commit in a clean clone and run `make signoff`; on later
commits `make route` builds the same base (`6_final`), and
`signoff run signoff/puffin_vld.toml` judges it as release 2.0 once
`make release-1.3` has built the release 1.3 DEF for its frozen check.

Release 1.3 is commit 9817414, release 1.2 9e8c519, release 1.1 54ddd0d and
release 1.0 dc39ffd. Releases 1.2 and 1.3 were ECO stages on the routed
databases of the release before, whose scripts, patches and configurations
stay in those commits. Each rebuilds by `make signoff` in a clean clone of
its commit, and `make release-1.3` on main builds the release 1.3 DEF that
way for the frozen check of release 2.0. Their sign-off and release runs are
in `runs/flag_eco.rst`, `runs/pclk_eco.rst`, `runs/release_1_1.rst`,
`runs/power_recovery.rst`, `runs/signoff_closure.rst` and `runs/release.rst`.

Status
------

The RTL of release 2.0 is frozen at commit 4eb85d9, which rolled in the
function of release 1.3 and added the revision wrapper, for those two
reasons. Release 2.1 changes it only through `eco/clear_rtl.patch`. That of releases 1.1 to 1.3 was frozen at ed0f75f (with
`eco/flag_rtl.patch` for 1.3) and that of release 1.0 at d7ec242. Later RTL
changes need a reason from a report, a review or a failing test. The outline
is a die of 3320.28 x 1672.80 um (5.554 mm2) around a core of 3300.04 x
1651.04 um (5.448 mm2), 46.4% utilized at the floorplan by the scan netlist,
its taps and the macros.

Closed:

- Release 2.1: the read-and-clear of STATUS counter 0 and ID 0x50560102 as
  patches of the RTL, model, cases and benches, with directed reads in every
  bench run, an RTL assertion that a count and a clear never meet and 20
  moved expectations seen failing on the 2.0 RTL; the ECO stage on the
  released 2.0 DEF (its sha256 checked, seen stopping on a moved cell), the
  change worked onto five spare gates of cluster 33 on paper and mapped by
  script, 16 nets edited with every other net held, and the revision bits
  moved on their own tie cells; SIGNOFF PASS with every 2.0 goal, frozen
  with base layers against the 2.0 DEF, the layout proved equal to the
  patched RTL; the spare report and port record taking the list of used
  spares; the review findings V1 to V5, U1 and U2, each with a test or run.
- Specification, interface, unit notes and the review table, with a test or
  run for every finding, the five findings of the release 2.0 review (T1 to
  T5) included.
- Reference model and test cases, every unit at full size with all nine
  macros, and the IHP reference synthesis.
- Testbench with twelve runs, all passing on RTL, on both synthesized
  netlists and on the routed netlist from random starts; coverage and
  mutants above their bars. The testbench lock holds the release 1.3 bench
  in its rolled-in form.
- Layout by make from a clean checkout to a routed, filled and merged GDS,
  with every clock gate at the centre of its sinks, the `clk` tree built to
  the insertion target of release 1.0, the `pclk` tree built by the flow on
  the structure of release 1.2 to the windows of release 1.0, spare clusters
  on a lattice for 170 um added after the tree, and a whole sign-off in
  both modes that gave SIGNOFF PASS with the goals of release 2.0.
- Spares: 122 complete clusters, every logic cell within 188.9 um of one,
  gates tied with open outputs, flops in the scan chains behind a clock gate
  that a metal change opens, a spare report that fails on bad inputs, and
  the capacity of the spares worked on paper for the release 1.3 change.
- Revision byte: eight tie cells beside the APB read data registers, and a
  metal-only trial that sets 0x03 with every cell, fill cell and other net
  held (frozen with base layers, DRC, LVS, equivalence, ID read), beside a
  trial that puts a pair of spare inverters into a net.
- Every scan chain ends on a flop with a reset, and the four-state check
  passes on the routed netlist.
- Hand-off views by make, each file a target of its own, with an own check
  of the Liberty views against the block's timing; the port record of every
  macro, clock gate, revision cell and spare cluster; integration notes for
  the SoC.
- The IHP reference on every function and logic check that a synthesized
  netlist allows, and the project's own checks: four-state simulation, scan
  shift through all eight chains and the IHP netlist against sky130.
- Releases 1.0 to 1.3 as before, each rebuilding from its own commit.

Open:

- The release 1.3 change does not fit on the spares of release 2.0. Worked
  on paper, it maps onto 154 spare cells from 15 clusters and needs spares
  up to 504 um from its cones, where 400 um is the limit. The clusters hold
  one `a21oi` in ten spare gates, and few stand near the bitplane unit. The
  layout note states the largest change each unit takes (13 to 54 cells of
  that mix within 200 um, 27 to 102 within 400 um).
- The spare flops on `clk` are not free-running, as the plan asks, but
  behind a clock gate that `scan_en` enables: a free-running spare tree cost
  2.9 mW of clock power, and the goal of 8.0 mW left 0.6 mW. A fix must not
  open the gate: that clocks all 147 spares through the 169-buffer spare
  tree, 2.89 mW in the tree and 0.43 mW at the flop pins in the run at
  8656e87, near 11 mW against the goal. A fix that takes a spare flop moves
  its clock pin in metal to a suitable leaf of the `clk` tree instead (about
  3 uW). Nothing is built for it, and release 2.1 takes no spare flop.
- Release 2.1 takes five gates of cluster 33, the only large cluster beside
  `u_ctl`. Over the 121 complete clusters left, 2,472 logic cells have no
  complete cluster within the 188.9 um of release 2.0, the worst 344.8 um
  away, though unused gates of every kind stand within 21 um of it. The 2.0
  density figure is not a target of release 2.1.
- The plan gave a turnaround across a read-and-clear as one cycle longer
  than between adjacent blocks. The queue hands the block behind a STATUS
  to the decoder only once the STATUS is at its head, so it is two cycles
  longer (3 against 1 in the shortblk run), in release 2.0 as well for any
  STATUS. The specification and the bench state two, and counter 0 may
  then read up to 8.
- A count and a clear in one cycle are caught by an assertion in the RTL,
  not in the testbench as the plan asks, because sign-off's design check
  refuses a bench that reaches inside the design. Sign-off's mutant draw
  takes no mutant in the new logic; hand mutants were caught.
- The spares are placed after the clock tree, not after global placement as
  the plan asks, since with them in place the builder's `clk` tree came out
  0.5 to 1.8 ns later than the target allows. Their clusters take the free
  row sites next to their points.
- Setup at ss is +0.532 ns in release 2.1 (+0.533 in 2.0) against +0.705
  ns in release 1.3, since the placement and tree repair margins of the 2.0
  base were lowered (0.3 to 0.1 and 0 ns) to keep it with its spares under
  48,000 placed cells. A metal ECO cannot raise them. A later full-layer
  release starts from 47,677 placed cells, 323 below the goal. Removal and
  recovery keep +0.163 and +2.729 ns against +0.208 and +4.201 in release 1.3.
- The VLC, DC, tile and scan tables are generated stand-ins of the real
  VC-1 tables, which were not at hand. The hardware reads them through its
  generators, so the real tables drop in, but until then the block does not
  decode a real VC-1 stream.
- Inter blocks use the 8x8 transform only.
- A mutant of release 1.0 survived on sky130 (a stuck compare of the
  top-store writer, now in the enable of each slot word's gate). A test
  drives its path, and by reasoning it changes no output, but that is not
  proved (Verification plan, "Mutants"). Later draws did not take it.
- No mutant of sign-off's draw fell in the marker logic of release 1.3.
  Hand mutants there were caught but for a marker set one cycle late, which
  by reasoning no port can see (`runs/flag_eco.rst` at 9817414).
- At 2 lanes with a quantizer change at every block, the block turnaround
  reaches 7 cycles. The built configuration has 4 lanes and reaches 5 in that
  sequence (Back end note, cycle tables).
- The SRAMs have typical views only, and are black boxes in DRC and LVS.
  The density rules and metal fill are not checked.
- The Liberty views come from the router's timer, which reads the hold of
  `pwrite` at ss 30 ps above OpenSTA. The view check allows the views 50 ps
  of pessimism and 20 ps of optimism (*Hand-off views* in `runs/`).
- The `pclk` registers are clocked apart on purpose: the commit holding
  registers come one stage after the others, which makes the `pclk` port
  registers lie up to 167 ps from the mean at ss.
- The pclk aim was settled on a routed trial of the release 1.3 placement.
  On the 2.0 base sign-off read 1.405 / 0.486 ns against estimates of 1.413
  / 0.503 ns, inside the windows, so the fixed values stand.
- The rtl check leaves some compare points to random cycles (about 190 at
  any effort tried, the lane products above all; 218 of 24,283 in the
  release 2.1 sign-off).
- The RTL of release 1.0 and that of releases 1.1 and 1.2 are proved equal
  (`make equiv-releases`) only through netlists made for the proof, with the
  1.1 SRAM wrappers on both sides, so the SRAM port gates are outside the
  proof (`runs/power_recovery.rst`, "Function").
- Repeated code: `eco/clear_final.tcl` repeats the output, parasitics and
  report lines of `flow/final.tcl`, which stays as release 2.0 has it so
  that make rebuilds the 2.0 base; `scripts/bench_moved.py` has the shape of
  the run loops of `scripts/compare_ihp.py` and `scripts/gate_duty.py`;
  `tools/releases_tools.mk` repeats job lines of
  `tools/tools.mk`; the delay cells that `flow/pclk_tree.tcl` and
  `flow/spares.tcl` put ahead of a tree repeat the insertion target of
  `flow/cts.tcl`; the ID bench of the trial (`trial/id_read_tb.sv`) repeats
  the block's instance and APB read of the locked benches.
- The locked limits were not found to misstate the requirements.

Building and testing
--------------------

The test command, which the landing checks run, is:

    make ci

It runs the model tests, synthesis and the layout through placement with
its floorplan, scan and constraint checks, the bench on RTL for both kits with
coverage and mutants for sky130, the model tests, bench, coverage and
mutants of the release 2.1 patched copy with its moved expectations, the
equivalence check of the placed netlist, the early sign-off of both
configurations and the four-state check. It took 10.6 minutes on 15 cores
in a fresh clone of 0027dd0.

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth`, `make synth-ihp` | the sky130 and IHP netlists |
| `make place` | the placed sky130 design and its picture |
| `make route` | clock trees, spare clusters, routing, fill, the final database, DEF and merged GDS of the release 2.0 base (`6_final`) |
| `make eco-clear`, `make eco-paths` | the metal-only ECO of release 2.1 on the base (`7_final`, its GDS and picture), and the slack of the changed registers before and after |
| `make patched-clear`, `make synth-clear`, `make synth-clear-ihp` | the patched copy of release 2.1 and its synthesis for both kits |
| `make handoff` | every hand-off view, listed below |
| `make signoff` | every level from a clean checkout to the base, the ECO and its GDS, then the sign-off of release 2.1 and of its IHP reference and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on to the sky130 run |
| `make clear-checks`, `make clear-equiv`, `make bench-moved-clear`, `make eco-base-moved` | the release 2.1 own checks: four-state and IHP comparison on the patched copy, the layout against the patched RTL, the moved expectations on the 2.0 RTL, and the ECO stage on a moved base |
| `make spare-used-trials`, `make port-record-trials` | the bad inputs of the spare report and port record |
| `make release-1.3` | the final DEF of release 1.3, built by its own Makefile from a copy of its commit |
| `make signoff-ihp` | the IHP reference on the function and logic checks |
| `make xcheck`, `make xcheck-routed`, `make scan-sim`, `make compare-ihp` | the project's own checks (four-state on the synthesized and routed netlists, scan shift, IHP against sky130) |
| `make spare-report`, `make spare-capacity` | the spare rules, used spares, density and capacity left on the release layout, and the release 1.3 change worked onto the spares of the base |
| `make check-floorplan-1.3` | the floorplan checks on the release layout, with the macro places and orientations of release 1.3 |
| `make trial-revision`, `make trial-spare-pair`, `make trial-checks` | the metal-only trial edits on the release layout and their checks (frozen with base layers, DRC, LVS, equivalence, ID reads), outside the release sign-off |
| `make prove-top-store` | the proof that the IHP top store's read during writes changes no output of the prediction unit |
| `make check-views`, `make check-port-record` | the Liberty views against the block's timing, and the port record against the netlists |
| `make sram-report` | SRAM pin and clock gate enable slack, and every SRAM input's slew against 0.5 ns, failing above it |
| `make cell-breakdown`, `make cap-spread` | the cells by kind and stage, and estimated against extracted load, for the run records |
| `make equiv-releases` | the RTL of release 1.0 against the present RTL, through netlists made for the proof; it held for releases 1.1 and 1.2 and was not run since, as release 1.3 changed the function |
| `make gate-duty`, `make gate-flops` | the enable duty of every clock gate on the workload run, and the flops behind each gate |
| `make exception-report` | the endpoints under each timing exception, by group and mode |

Hand-off views of release 2.1, from `7_final`, in `build/puffin_vld/handoff/`:

| File | Target |
| --- | --- |
| `puffin_vld.gds` (merged with the kit's cell and SRAM layouts) | `make handoff-gds` |
| `puffin_vld.lef` | `make handoff-lef` |
| `puffin_vld.v` | `make handoff-netlist` |
| `puffin_vld_pg.v` (supply pins, no fill cells) | `make handoff-pg-netlist` |
| `puffin_vld_ss_100C_1v60.spef`, `puffin_vld_tt_025C_1v80.spef`, `puffin_vld_ff_n40C_1v95.spef` | `make handoff-spef` |
| `puffin_vld_func.sdc`, `puffin_vld_shift.sdc` | `make handoff-sdc` |
| `puffin_vld_func_ss_100C_1v60.lib`, `puffin_vld_func_tt_025C_1v80.lib`, `puffin_vld_func_ff_n40C_1v95.lib`, `puffin_vld_shift_ss_100C_1v60.lib`, `puffin_vld_shift_ff_n40C_1v95.lib` | `make handoff-lib` |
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
| `eco/` | the release 2.1 patches, moved expectations and ECO stage, and the metal-only edit scripts |
| `trial/` | the metal-only trials of release 2.0 and their bench |
| `designs/` | the design descriptions of the IHP reference and of the release 2.1 patched copy |
| `tables/` | the VLC, tile and scan tables with their generator |
| `constraints/` | SDC by mode |
| `flow/` | the layout scripts by stage |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `scripts/` | the RTL generators and the own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, test plan, unit notes, port record and the integration notes for the SoC |
| `runs/` | run records and report excerpts |
