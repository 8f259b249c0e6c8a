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

The sky130 block is signed off. The closure sign-off, `make signoff` from a
clean checkout of commit 834e947 with the limits of the RTL freeze, gave
SIGNOFF PASS (29 checks passed). The figures below are from that run unless
the last column names another.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at ss_100C_1v60 (func) | 13.33 ns | +0.582 ns slack | closure sign-off |
| APB clock, setup at ss (func) | 20 ns | met, no path of any clock has negative slack | closure sign-off |
| Scan shift, setup at ss | 40 ns | +11.415 ns slack | closure sign-off |
| Hold, every mode, at ff_n40C_1v95 | 0 ns with 50 ps uncertainty | +0.087 ns slack | closure sign-off |
| Port budgets (stream, command, result, coefficient, APB) | 6.0 / 6.7 / 5.3 / 6.7 / 9.0 ns | met, port registers within 84 ps of the mean clock arrival | closure sign-off |
| Clock insertion delay of `clk` (mean arrival) | none; the SoC balances it | 3.76 ns at ss, 2.10 at tt, 1.40 at ff | closure sign-off |
| Starting utilization | 46% | 46.6% at the floorplan, 48.5% routed | closure sign-off |
| Die area at RTL freeze | at most 5,554,200 um2 | 5,554,164 um2 (3320.28 x 1672.80 um) | closure sign-off |
| Static IR drop per rail at ss, 4 mW a macro | 3% | 0.46% (7.3 mV), fed at the met5 strap ends west and east | closure sign-off |
| Cycles per macroblock, 1080p workload at 40 Mbit/s | at most 300 | 49.3 | closure sign-off, bench workload run |
| Block turnaround, unstalled | at most 6 cycles | 3 (largest over all bench runs) | closure sign-off, bench |
| Standard cells | about 38,000 (ceiling 76,000) | 37,915 from synthesis, 52,932 routed | closure sign-off |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna violations | closure sign-off |
| Coverage (lines, branches) | 90% | 99.8%, 99.1% | closure sign-off |
| Mutants caught (all, control) | 85%, 70% | 100%, 95% | closure sign-off |
| IHP reference, function and logic checks | pass | 11 of 11 passed | IHP reference run (`make signoff-ihp`) |
| IHP reference cells | ceiling 106,000 (size check: 159,000) | 55,782 from synthesis | IHP reference run |
| IHP netlist against sky130 netlist | identical outputs and cycle counts | 12 of 12 bench runs identical | `make compare-ihp` in the closure run |

Power on the workload is 78.5 mW at ss. The SRAMs have typical Liberty
only, so every figure that rests on their timing or power is an estimate
with a 10% derate, setup checks included (section *SRAM pins and the typical
view* of the layout note). The run's record is `runs/signoff_closure.rst`,
beside the clock tree record (`runs/clock_tree.rst`), the cell breakdown
(`runs/cell_breakdown.rst`) and the table of all runs (`runs/README.rst`).

Release 1.0
-----------

Release 1.0 is commit dc39ffd, on the RTL frozen at d7ec242. `make signoff`
from a clean checkout of 834e947, whose layout, flow and checks dc39ffd
keeps unchanged, rebuilt every level and gave SIGNOFF PASS for sky130 with
the IHP reference and the project's own checks passing (`runs/signoff_closure.rst`).
`signoff run signoff/puffin_vld.toml --release` on that build at dc39ffd
gave SIGNOFF PASS with 30 checks passed, the record check among them, in
34.7 minutes (`runs/release.rst`). Its figures:

| Figure | Release run |
| --- | --- |
| Setup slack, func / shift, ss_100C_1v60 | +0.582 ns / +11.415 ns |
| Hold slack, worst mode and corner (ff_n40C_1v95) | +0.087 ns |
| Mean `clk` arrival, ss / tt / ff | 3.762 / 2.099 / 1.402 ns |
| Clock skew, port registers from the mean, clock-pin slew at tt | 0.174 ns, 84 ps, 97.1 ps |
| Power on the workload at ss, clock power | 78.5 mW, 8.8 mW |
| Static IR drop at ss | 0.46% (7.3 mV) |
| Cells from synthesis, routed standard cells | 37,915, 52,932 |
| Utilization routed, die area | 48.5%, 5,554,164 um2 |
| DRC markers, LVS, antennas, router violations | 0, clean, 0, 0 |
| Cycles per macroblock, largest block turnaround | 49.3, 3 cycles |
| Coverage (lines, branches), mutants (all, control) | 99.8%, 99.1%, 100%, 95% |
| IHP reference (closure run) | 11 checks passed, 55,782 cells, 12 of 12 bench runs equal to sky130 |

What stays open at the release is listed under Open below: the stand-in VLC
tables, the 8x8-only inter transform, the two surviving mutants, the
7-cycle turnaround at 2 lanes, the typical-only SRAM views, and the view
check's allowance for the router's timer.

Status
------

The RTL is frozen at commit d7ec242. Later RTL changes need a reason from a
report, a review or a failing test. The outline at the freeze is a die of
3320.28 x 1672.80 um (5.554 mm2) around a core of 3300.04 x 1651.04 um
(5.448 mm2), 46.6% utilized at the floorplan by the scan netlist, its taps
and the macros.

Closed:

- Specification, interface, unit notes and the review table, with a test or
  run for every finding, the findings on the signed-off layout and its
  hand-off included.
- Reference model and test cases, every unit at full size with all nine
  macros, and the IHP reference synthesis.
- Testbench with twelve runs, all passing on RTL, on both synthesized
  netlists and on the routed netlist from random starts; coverage and
  mutants above their bars.
- Layout by make from a clean checkout to a routed, filled and merged GDS,
  with a clock tree grown from the centre of its sinks, idle hold buffers
  taken out in the ECO and NPC notches mended there, and a whole sign-off in
  both modes that gave SIGNOFF PASS at the specification's corner for power
  and IR drop.
- Hand-off views by make, each file a target of its own, with an own check
  of the Liberty views against the block's timing; the port record of every
  macro and clock gate; integration notes for the SoC.
- The IHP reference on every function and logic check that a synthesized
  netlist allows, and the project's own checks: four-state simulation, scan
  shift through all eight chains and the IHP netlist against sky130.

Open:

- The VLC, DC, tile and scan tables are generated stand-ins of the real
  VC-1 tables, which were not at hand. The hardware reads them through its
  generators, so the real tables drop in, but until then the block does not
  decode a real VC-1 stream.
- Inter blocks use the 8x8 transform only.
- One mutant survives on sky130 (a stuck compare of the top-store writer in
  `u_pred.slot_word`), and on IHP another (the top store's read enable held
  on during writes). A test drives the first one's path. By reasoning
  neither changes an output, but that is not proved (Verification plan,
  "Mutants").
- At 2 lanes with a quantizer change at every block, the block turnaround
  reaches 7 cycles. The built configuration has 4 lanes and reaches 5 in that
  sequence (Back end note, cycle tables).
- The SRAMs have typical views only, and are black boxes in DRC and LVS.
  The density rules and metal fill are not checked.
- The Liberty views come from the router's timer, which reads the hold of
  `pwrite` at ss 30 ps above OpenSTA. The view check allows the views 50 ps
  of pessimism and 20 ps of optimism (*Hand-off views* in `runs/`).

Building and testing
--------------------

The test command, which the landing checks run, is:

    make ci

It runs the model tests, synthesis and the layout through placement with
its floorplan, scan and constraint checks, the bench on RTL for both kits with
coverage and mutants for sky130, the equivalence check of the placed netlist, the early
sign-off of both configurations and the four-state check. It took under
ten minutes on 15 cores.

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth`, `make synth-ihp` | the sky130 and IHP netlists |
| `make place` | the placed sky130 design and its picture |
| `make route` | clock trees, routing, fill, the final database, DEF and merged GDS |
| `make handoff` | every hand-off view, listed below |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off of both configurations and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on to the sky130 run |
| `make signoff-ihp` | the IHP reference on the function and logic checks |
| `make xcheck`, `make scan-sim`, `make compare-ihp` | the project's own checks (four-state, scan shift, IHP against sky130) |
| `make check-views`, `make check-port-record` | the Liberty views against the block's timing, and the port record against the netlists |
| `make sram-report`, `make cell-breakdown` | SRAM pin slack and the cells by kind and stage, for the run records |

Hand-off views, in `build/puffin_vld/handoff/`:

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
| `rtl/` | the RTL, one module a file; `rtl/sky130/` and `rtl/ihp/` hold the memory and clock-gate wrappers of each kit |
| `tb/` | the top-level testbench and the benches of the own checks |
| `model/`, `tests/` | the reference model, its tests and the case generator with its cases |
| `tables/` | the VLC, tile and scan tables with their generator |
| `constraints/` | SDC by mode |
| `flow/` | the layout scripts by stage |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `scripts/` | the RTL generators and the own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, test plan, unit notes, port record and the integration notes for the SoC |
| `runs/` | run records and report excerpts |
