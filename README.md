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

Main holds the work towards release 2.0, a new base layout with spare cells
and a metal-programmable revision byte that is a drop-in for release 1.3
(plan section *Release 2.0*). Release 1.3 is rolled in: `rtl/`, `model/`,
`tests/` and `tb/` hold its function, and the ID's low byte comes from one
tie cell a bit (`rtl/sky130/puffin_revision.v`). The ECO stages of releases
1.2 and 1.3 have left main, so `make` builds the base layout, whose figures
are not yet signed off. Each release rebuilds from its own commit (table
below).

The sky130 block is signed off at release 1.3. The release 1.3 sign-off,
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
33fc93e with the limits of the RTL freeze and the goals of release 1.2,
rebuilt the release 1.2 database, ran the FLAG ECO on it and gave SIGNOFF
PASS (30 checks passed, 14 of 14 goals). The figures below are from that
run unless the last column names another.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| FLAG of a plane not decoded since the last PICTURE or core reset | `0x80000000` (release 1.3) | `0x80000000` on RTL, the routed netlist and the IHP netlist | release 1.3 sign-off, bench and gate-level runs `bitplane` and `resets`; IHP 1.3 run; `make flag-checks` |
| ID register | `0x50560101` (release 1.3) | `0x50560101` | bench run `apb` in the same runs |
| Core clock, setup at ss_100C_1v60 (func) | 13.33 ns | +0.705 ns slack | release 1.3 sign-off |
| APB clock, setup at ss (func) | 20 ns | met, no path of any clock has negative slack | release 1.3 sign-off |
| Scan shift, setup at ss | 40 ns | +11.919 ns slack | release 1.3 sign-off |
| Hold, every mode, at ff_n40C_1v95 | 0 ns with 50 ps uncertainty; +0.05 ns goal | +0.079 ns slack | release 1.3 sign-off |
| APB port hold at ff | at least +0.05 ns | +0.088 ns (inputs), +0.258 ns (outputs) | release 1.3 sign-off, `timing/func/ff_n40C_1v95/hold.rpt` |
| Recovery and removal, both modes | not negative | removal +0.208 ns at ff, recovery +4.201 ns at ss | release 1.3 sign-off |
| Port budgets (stream, command, result, coefficient, APB) | 6.0 / 6.7 / 5.3 / 6.7 / 9.0 ns | met, port registers within 103 ps (`clk`) and 150 ps (`pclk`) of the mean clock arrival | release 1.3 sign-off |
| Mean `clk` arrival (insertion delay) | within 0.10 ns of 3.762 at ss and 0.05 ns of 1.402 at ff (release 1.0) | 3.782 ns at ss, 2.117 at tt, 1.424 at ff | release 1.3 sign-off |
| Mean `pclk` arrival (insertion delay) | within 0.10 ns of 1.436 at ss and 0.05 ns of 0.505 at ff (release 1.0) | 1.433 ns at ss, 0.758 at tt, 0.494 at ff | release 1.3 sign-off |
| Frozen against release 1.2 | only the named removed cells and new markers change | 34 cells removed, 109 added, 0 resized, 0 moved, 264 nets rerouted | release 1.3 sign-off; `make flag-frozen` before the route (34 nets rerouted) |
| Power on the workload at ss, 4 mW a macro | at most 70.0 mW (release 1.0: 78.5) | 61.3 mW | release 1.3 sign-off |
| Clock power at ss | at most 8.0 mW (release 1.0: 8.81) | 7.37 mW | release 1.3 sign-off |
| Placed standard cells | at most 48,000 (release 1.0: 52,932) | 45,453 | release 1.3 sign-off |
| Setup at every SRAM input pin group and clock gate enable, ss | at least +0.3 ns | +0.795 ns (FIFO data input), +1.652 ns (slot-word gate); the bitplane unit's gate +7.275 ns | `make sram-report` in the release 1.3 sign-off |
| SRAM input slew, ss / tt / ff | at most 0.5 ns (the project's limit) | 0.345 / 0.212 / 0.157 ns | `make sram-report` in the release 1.3 sign-off |
| Starting utilization | 46% | 46.4% at the floorplan, 47.6% routed | floorplan stage of the release 1.3 build; release 1.3 sign-off |
| Die area at RTL freeze | at most 5,554,200 um2 | 5,554,164 um2 (3320.28 x 1672.80 um) | release 1.3 sign-off |
| Static IR drop per rail at ss, 4 mW a macro | 3% | 0.35% (5.6 mV), fed at the met5 strap ends west and east | release 1.3 sign-off |
| Cycles per macroblock, 1080p workload at 40 Mbit/s | at most 300 | 49.3 | release 1.3 sign-off, bench workload run |
| Block turnaround, unstalled | at most 6 cycles | 3 (largest over all bench runs) | release 1.3 sign-off, bench |
| Standard cells | about 38,000 (ceiling 76,000) | 36,063 from synthesis of the patched RTL, 45,453 routed | release 1.3 sign-off |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna violations, 0 router violations | release 1.3 sign-off |
| Coverage (lines, branches) | 90% | 99.8%, 99.1% | release 1.3 sign-off |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | release 1.3 sign-off |
| Scan shift through every chain | 8 chains | 8 of 8, 7,874 flops, chain 1 1,115 long (1,112 in release 1.2) | `make scan-sim` in the release 1.3 sign-off |
| IHP reference, function and logic checks | pass | 11 of 11 passed | IHP 1.3 run (`make signoff-ihp-flag`) in the release 1.3 sign-off |
| IHP reference cells | ceiling 106,000 (size check: 159,000) | 53,358 from synthesis of the patched RTL | IHP 1.3 run |
| IHP netlist against sky130 netlist | identical outputs and cycle counts | 12 of 12 bench runs identical (patched bench, sky130 layout netlist) | `make flag-checks` in the release 1.3 sign-off |

The SRAMs have typical Liberty only, so every figure that rests on their
timing or power is an estimate with a 10% derate, setup checks included
(section *SRAM pins and the typical view* of the layout note). The FLAG ECO,
its patches and the release 1.3 runs are recorded in `runs/flag_eco.rst`,
the `pclk` tree ECO of release 1.2 in `runs/pclk_eco.rst`, the power
recovery of release 1.1 in `runs/power_recovery.rst` and
`runs/release_1_1.rst`, and every run in the table of `runs/README.rst`.

Releases
--------

| Release | Commit | RTL | What changed | Power at ss | Placed cells | Mean `clk` arrival, ss / ff | Mean `pclk` arrival, ss / ff |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.3 | 9817414 | ed0f75f with `eco/flag_rtl.patch` | FLAG of an undecoded plane defined, ID 0x50560101, by a functional ECO on the 1.2 layout | 61.3 mW | 45,453 | 3.782 / 1.424 ns | 1.433 / 0.494 ns |
| 1.2 | 9e8c519 | ed0f75f | `pclk` tree rebuilt by an ECO on the 1.1 layout to the arrival of 1.0 | 61.3 mW | 45,378 | 3.782 / 1.424 ns | 1.425 / 0.491 ns |
| 1.1 | 54ddd0d | ed0f75f | clock gates on the SRAM ports and the enable-loaded register groups, tree built to an insertion target, derived slew limit | 61.3 mW | 45,395 | 3.782 / 1.424 ns | 1.684 / 0.587 ns |
| 1.0 | dc39ffd | d7ec242 | first release | 78.5 mW | 52,932 | 3.762 / 1.402 ns | 1.436 / 0.505 ns |

Release 1.3 changes the function at one point and keeps all else of release
1.2. A FLAG of a plane that was not decoded since the last PICTURE or core
reset returns `0x80000000`, where release 1.2 gave an unknown value in bits
`[1:0]` for a plane never decoded, and the old flag for a plane decoded in an
earlier picture. ID reads `0x50560101`. The outline, pins, macro places,
power grid and clock trees are those of release 1.2, and scan chain 1 holds
three flops more. The change is a functional ECO on the routed 1.2 database:
the RTL, model, case and testbench changes are patches in `eco/` that make
applies to a copy in `build/flag_eco/`, and `rtl/`, `model/`, `tests/` and
`tb/` stay as released. The integration notes (*Puffin-VLD integration
notes*) give every figure of release 1.3.

Release 1.3 is commit 9817414, on the RTL frozen at ed0f75f with
`eco/flag_rtl.patch`. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of 33fc93e rebuilt the release 1.2 database (the same DEF as
that of release 1.2), ran the ECO and gave SIGNOFF PASS on the configuration
of release 1.3 (`signoff/puffin_vld_flag_eco.toml`) with its goals, and the
IHP reference of release 1.3 and the project's own checks passed.
A first clean run at b19c506, before the configuration set patience 2, gave
the same figures. `signoff run signoff/puffin_vld_flag_eco.toml --release`
on the build of 33fc93e at 9817414 gave SIGNOFF PASS with 31 checks passed,
the record check among them (17 of 17), in 26.3 minutes, with every figure
equal to the sign-off run (`runs/flag_eco.rst`). To rebuild release 1.3,
check out 9817414 in a clean clone and run `make signoff`.

Release 1.2 is commit 9e8c519, on the RTL frozen at ed0f75f, and a drop-in
for release 1.0 and 1.1: release 1.1 with the `pclk` tree taken out and
built again by an ECO on the routed 1.1 database, so that both mean clock
arrivals are back within the windows of release 1.0. `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of 9ea5e99 gave SIGNOFF PASS
on `signoff/puffin_vld_pclk_eco.toml`, and `signoff run
signoff/puffin_vld_pclk_eco.toml --release` on that build at 9e8c519 gave
SIGNOFF PASS with 31 checks passed in 37.8 minutes (`runs/pclk_eco.rst`).
To rebuild release 1.2, check out 9e8c519 in a clean clone and run `make
signoff`.

Release 1.1 is commit 54ddd0d, on the RTL frozen at ed0f75f, and a drop-in
for release 1.0 on `clk`, with a `pclk` arrival 0.248 ns later at ss. `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of 90d1c35 gave SIGNOFF
PASS, and `signoff run signoff/puffin_vld.toml --release` on that build at
54ddd0d gave SIGNOFF PASS with 30 checks passed in 30.4 minutes
(`runs/release_1_1.rst`). To rebuild release 1.1, check out 54ddd0d in a
clean clone and run `make signoff`.

Release 1.0 is commit dc39ffd, on the RTL frozen at d7ec242. `make signoff`
from a clean checkout of 834e947 gave SIGNOFF PASS
(`runs/signoff_closure.rst`), and `signoff run signoff/puffin_vld.toml
--release` on that build at dc39ffd gave SIGNOFF PASS with 30 checks passed
in 34.7 minutes (`runs/release.rst`). To rebuild release 1.0, check out
dc39ffd in a clean clone and run `make signoff`; its figures are in the
README of that commit.

Status
------

The RTL of releases 1.1 and 1.2 is frozen at commit ed0f75f, and that of
release 1.0 at d7ec242. Release 1.3 keeps `rtl/` at ed0f75f and carries its
one RTL change as `eco/flag_rtl.patch`, for two reasons: the four-state
check left the FLAG of an undecoded plane out, and review S1 showed that a
plane decoded at a smaller size leaves words unwritten. Later RTL changes need a reason from
a report, a review or a failing test. The outline at the freeze is a die of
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
  with every clock gate at the centre of its sinks, the clock tree built to
  the insertion target of release 1.0, a slew limit derived from the library
  and the measured estimates, idle hold buffers taken out in the ECO and NPC
  notches mended there, and a whole sign-off in both modes that gave SIGNOFF
  PASS at the specification's corner for power and IR drop, with the goals
  of release 1.2.
- Power recovery of release 1.1: 78.5 to 61.3 mW at ss, clock power 8.81 to
  7.41 mW and placed cells 52,932 to 45,395, with every timing figure of
  release 1.0 kept (`runs/power_recovery.rst`).
- The `pclk` tree ECO of release 1.2 on the routed 1.1 database, the mean
  `pclk` arrival back within the windows of release 1.0 (`runs/pclk_eco.rst`).
- The FLAG ECO of release 1.3 on the routed 1.2 database: the fan-in cones of
  the three decoded markers, the FLAG error register, the bitplane unit's
  gate enable and `prdata[0]` copied from the synthesis of the patched RTL
  (93 cells, 13 buffers at far sources, 3 marker flops on a scan chain), 34
  dead cells swept, every other cell in place, the layout proved equal to the
  patched RTL, and every figure of release 1.2 kept (`runs/flag_eco.rst`).
  The patched bench fails on the release 1.2 RTL at exactly the 30 moved
  expectations (`make flag-moved`), and CI runs the patched copy beside the
  released one.
- The findings of the release 1.2 review: the ECO stage's npc.2 check seen
  failing on a doctored tree, the cause of the compare points that the rtl
  check leaves to random cycles (the SAT step's limits and a time-out, not
  register names; patience 2 in the release 1.3 configuration), and the IHP
  mutant survivor in the top store's read enable proved to change no output
  (`make prove-top-store`).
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
- A mutant of release 1.0 survived on sky130 (a stuck compare of the
  top-store writer, now in the enable of each slot word's gate). A test
  drives its path, and by reasoning it changes no output, but that is not
  proved (Verification plan, "Mutants"). The release 1.1 to 1.3 draws did
  not take it.
- No mutant of sign-off's draw fell in the new marker logic of release 1.3.
  Hand mutants there were caught but for a marker set one cycle late, which
  by reasoning no port can see (`runs/flag_eco.rst`).
- The four-state check of release 1.3 reads the synthesis of the patched
  RTL, not the layout netlist, whose scan outputs follow chain flops without
  reset and are unknown after reset (checks note).
- At 2 lanes with a quantizer change at every block, the block turnaround
  reaches 7 cycles. The built configuration has 4 lanes and reaches 5 in that
  sequence (Back end note, cycle tables).
- The SRAMs have typical views only, and are black boxes in DRC and LVS.
  The density rules and metal fill are not checked.
- The Liberty views come from the router's timer, which reads the hold of
  `pwrite` at ss 30 ps above OpenSTA. The view check allows the views 50 ps
  of pessimism and 20 ps of optimism (*Hand-off views* in `runs/`).
- The insertion target can only add delay, and the `pclk` tree of release
  1.2 is fixed edits on the 1.1 layout, so a new base release that builds
  its trees afresh has no `pclk` target until one is added to the flow.
- The `pclk` registers are clocked apart on purpose: the commit holding
  registers come 0.20 ns after the others on average at ss, which makes the
  worst clock skew of the block 0.240 ns (`pclk`, ss).
- The hold repair of both ECO stages had nothing to do on their release
  layouts. The `pclk` stage's repair was seen to work in a trial with a
  raised margin; that of the FLAG stage was not seen to act.
- The capacitance margin supported by the release 1.1 layout is 17%. The flow
  keeps 20% until the next base release.
- The rtl check leaves some compare points to random cycles: 2,393 of 24,283
  in the first release 1.3 sign-off, which ran without patience, and 195 in
  the release 1.3 sign-off, with patience 2.
  About 190 of them (the lane products above all) stay open at any effort
  tried.
- The RTL of release 1.0 and that of releases 1.1 and 1.2 are proved equal
  (`make equiv-releases`) only through netlists made for the proof, with the
  1.1 SRAM wrappers on both sides, so the SRAM port gates are outside the
  proof (`runs/power_recovery.rst`, "Function").
- Repeated code: `eco/final.tcl` and `eco/flag_final.tcl` repeat
  `flow/final.tcl`, part of `eco/flag_eco.tcl` repeats `eco/pclk_tree.tcl`,
  and `tools/releases_tools.mk` repeats job lines of `tools/tools.mk`,
  because the scripts of released stages stay unchanged.

Building and testing
--------------------

The test command, which the landing checks run, is:

    make ci

It runs the model tests, synthesis and the layout through placement with
its floorplan, scan and constraint checks, the bench on RTL for both kits with
coverage and mutants for sky130, the same on the patched copy of release 1.3
with its model tests and `make flag-moved`, the equivalence check of the
placed netlist, the early sign-off of both configurations and the four-state
check. It took 7.7 minutes on 15 cores in a fresh clone of a7c9db6.

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth`, `make synth-ihp` | the sky130 and IHP netlists |
| `make place` | the placed sky130 design and its picture |
| `make route` | clock trees, routing, fill, the final database, DEF and merged GDS of release 1.1 |
| `make eco` | the `pclk` tree ECO of release 1.2 on that database, with its final database, DEF and merged GDS |
| `make eco-frozen` | sign-off's frozen check of the `pclk` ECO's placement before its route |
| `make patched` | the copy of `rtl/`, `model/`, `tests/`, `tb/` and `tables/` in `build/flag_eco/` with the patches of release 1.3 applied |
| `make synth-flag`, `make synth-flag-ihp` | the sky130 and IHP netlists of the patched RTL |
| `make flag-eco` | the FLAG ECO of release 1.3 on the release 1.2 database, with its final database, DEF and merged GDS |
| `make flag-frozen` | sign-off's frozen check of the FLAG ECO's placement before its route |
| `make flag-equiv` | the layout netlist of release 1.3 against the patched RTL |
| `make handoff` | every hand-off view, listed below |
| `make signoff` | every level from a clean checkout to GDS, both ECOs included, then the sign-off of release 1.3 and of its IHP reference and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on to the sky130 run |
| `make signoff-ihp`, `make signoff-ihp-flag` | the IHP reference of the released RTL and of release 1.3 on the function and logic checks |
| `make xcheck`, `make scan-sim`, `make compare-ihp` | the project's own checks (four-state, scan shift, IHP against sky130) |
| `make flag-checks` | the four-state check and the IHP comparison of release 1.3, on the patched benches |
| `make flag-moved` | the patched bench on the release 1.2 RTL, passing only where exactly the listed expectations fail |
| `make test-model-flag`, `make bench-flag` | the model tests and the bench, coverage and mutant checks of the patched copy |
| `make prove-top-store` | the proof that the IHP top store's read during writes changes no output of the prediction unit |
| `make check-views`, `make check-port-record` | the Liberty views against the block's timing, and the port record against the netlists |
| `make sram-report` | SRAM pin and clock gate enable slack, and every SRAM input's slew against 0.5 ns, failing above it |
| `make cell-breakdown`, `make cap-spread` | the cells by kind and stage, and estimated against extracted load, for the run records |
| `make equiv-releases` | the RTL of release 1.0 against the present RTL, through netlists made for the proof |
| `make gate-duty`, `make gate-flops` | the enable duty of every clock gate on the workload run, and the flops behind each gate |
| `make exception-report` | the endpoints under each timing exception, by group and mode |

Hand-off views of release 1.3, from `8_final`, in `build/puffin_vld/handoff/`:

| File | Target |
| --- | --- |
| `puffin_vld.gds` (merged with the kit's cell and SRAM layouts) | `make handoff-gds` |
| `puffin_vld.lef` | `make handoff-lef` |
| `puffin_vld.v` | `make handoff-netlist` |
| `puffin_vld_pg.v` (supply pins, no fill cells) | `make handoff-pg-netlist` |
| `puffin_vld_ss_100C_1v60.spef`, `puffin_vld_tt_025C_1v80.spef`, `puffin_vld_ff_n40C_1v95.spef` | `make handoff-spef` |
| `puffin_vld_func.sdc`, `puffin_vld_shift.sdc` | `make handoff-sdc` |
| `puffin_vld_func_ss_100C_1v60.lib`, `puffin_vld_func_tt_025C_1v80.lib`, `puffin_vld_func_ff_n40C_1v95.lib`, `puffin_vld_shift_ss_100C_1v60.lib`, `puffin_vld_shift_ff_n40C_1v95.lib` | `make handoff-lib` |
| `puffin_vld_ihp.v` (IHP reference synthesis of the patched RTL) | `make handoff-ihp` |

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
| `eco/` | the ECO stages of releases 1.2 and 1.3, and the patches of release 1.3 |
| `designs/` | the design descriptions of the IHP reference and of the patched copy |
| `tables/` | the VLC, tile and scan tables with their generator |
| `constraints/` | SDC by mode |
| `flow/` | the layout scripts by stage |
| `tools/` | everything that names a tool: make include, synthesis script, versions |
| `scripts/` | the RTL generators and the own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, test plan, unit notes, port record and the integration notes for the SoC |
| `runs/` | run records and report excerpts |
