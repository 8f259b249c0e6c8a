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

Figures are from the runs named, on the commit named. The sky130 block is
signed off: the fourth whole run of the sign-off gave SIGNOFF PASS.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at ss_100C_1v60 (func) | 13.33 ns | +0.266 ns slack | fourth sign-off |
| APB clock, setup at ss (func) | 20 ns | met, no path of any clock has negative slack | fourth sign-off |
| Scan shift, setup at ss | 40 ns | +11.715 ns slack | fourth sign-off |
| Hold, every mode, at ff_n40C_1v95 | 0 ns with 50 ps uncertainty | +0.133 ns slack | fourth sign-off |
| Port budgets (stream, command, result, coefficient, APB) | 6.0 / 6.7 / 5.3 / 6.7 / 9.0 ns | met, port registers within 93 ps of the mean clock arrival | fourth sign-off |
| Starting utilization | 46% | 46.6% at the floorplan, 48.7% routed | fourth sign-off |
| Static IR drop per rail, 4 mW a macro | 3% | 0.38% (6.9 mV), fed at the met5 strap ends west and east | fourth sign-off |
| Cycles per macroblock, 1080p workload at 40 Mbit/s | at most 300 | 49.3 | fourth sign-off, bench workload run |
| Block turnaround, unstalled | at most 6 cycles | 3 (largest over all bench runs) | fourth sign-off, bench |
| Standard cells | about 38,000 (ceiling 76,000) | 37,763 from synthesis, 4 AC prediction lanes | lane count run |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna violations | fourth sign-off |
| Coverage (lines, branches) | 90% | 99.8%, 99.1% | fourth sign-off |
| Mutants caught (all, control) | 85%, 70% | 100%, 95% | fourth sign-off |
| IHP reference cells | ceiling 106,000 | 55,782 from synthesis | CI run of the IHP configuration |
| IHP netlist against sky130 netlist | identical outputs and cycle counts | 12 of 12 bench runs identical | `make compare-ihp` |

The fourth sign-off ran on the RTL of commit d7ec242, the flow of commit
ee8e4ae and the sign-off configuration of commit 0579214. Its record is
"Fourth sign-off: SIGNOFF PASS" in `runs/`, beside "Routed layout and
sign-off" for the layout and "Lane count at the first synthesis" for the lane
count. The IHP figures are from the landing checks at commit aae25f6, whose
RTL is that of d7ec242. Power on the workload is 86.2 mW. The SRAMs have typical Liberty only, so every figure that
rests on their timing or power is an estimate with a 10% derate.

Status
------

The RTL is frozen at commit d7ec242. Later RTL changes need a reason from a
report, a review or a failing test. The outline at the freeze is a die of
3320.28 x 1672.80 um (5.554 mm2) around a core of 3300.04 x 1651.04 um
(5.448 mm2), 46.6% utilized at the floorplan by the scan netlist, its taps
and the macros.

Closed:

- Specification, interface, unit notes and the review table, with a test or
  run for every finding.
- Reference model and test cases, every unit at full size with all nine
  macros, and the IHP reference synthesis.
- Testbench with twelve runs, all passing on RTL, on both synthesized
  netlists and on the routed netlist from random starts; coverage and
  mutants above their bars.
- Layout by make from a clean checkout to a routed, filled and merged GDS
  with the hand-off views, and a whole sign-off in both modes that gave
  SIGNOFF PASS.
- The project's own checks: four-state simulation, scan shift through all
  eight chains and the IHP netlist against sky130.

Open:

- The static IR drop is computed at the typical corner, the sign-off's
  default, rather than at ss. Its margin (0.38% against 3%) is wide.
- The VLC, DC, tile and scan tables are generated stand-ins of the real
  VC-1 tables, which were not at hand. The hardware reads them through its
  generators, so the real tables drop in, but until then the block does not
  decode a real VC-1 stream.
- Inter blocks use the 8x8 transform only.
- One mutant survives (a stuck compare of the top-store writer in
  `u_pred.slot_word`). A test now drives its path, and by reasoning it changes
  no output, but that is not proved (Verification plan, "Mutants").
- At 2 lanes with a quantizer change at every block, the block turnaround
  reaches 7 cycles. The built configuration has 4 lanes and reaches 5 in that
  sequence (Back end note, cycle tables).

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
| `make handoff` | LEF abstract, Liberty by corner, SPEF, SDC and netlist |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off and the project's own checks |
| `make xcheck`, `make scan-sim`, `make compare-ihp` | the project's own checks (four-state, scan shift, IHP against sky130) |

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
| `doc/` | specification, interface, floorplan, test plan and unit notes |
| `runs/` | run records and report excerpts |
