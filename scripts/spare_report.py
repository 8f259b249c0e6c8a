#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import numpy

GATE_KINDS = ["inv", "nand2", "nor2", "nand3", "nor3", "a21oi", "o21ai", "o22ai", "mux2", "buf"]
CONTENTS = {
    "standard": {"inv": 2, "nand2": 1, "nor2": 1, "nand3": 1, "nor3": 1, "a21oi": 1, "o21ai": 1,
                 "o22ai": 1, "mux2": 1, "buf": 2, "flop": 1, "tie": 1},
    "large": {"inv": 4, "nand2": 3, "nor2": 3, "nand3": 2, "nor3": 2, "a21oi": 2, "o21ai": 2,
              "o22ai": 2, "mux2": 2, "buf": 3, "flop": 3, "tie": 1},
}
CONTENTS["apb"] = CONTENTS["large"]
CLOCK = {"standard": "clk", "large": "clk", "apb": "pclk"}

SPARE = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
LIBRARY = "sky130_fd_sc_hd__"
MACRO = re.compile(r"^sky130_sram_")
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap|conb)_")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__s[a-z]*df[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SPARE_GATE = "clk_spare_gate"
TIE = LIBRARY + "conb_1"
CAPACITY_RADII = (200.0, 400.0)
UNITS = ["u_bpl", "u_ctl", "u_vlc", "u_apb", "u_pred", "u_scan", "u_win"]
CAPACITY_KINDS = [kind for kind in GATE_KINDS if kind != "buf"]
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|conb)_")


class ReportError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.ports = {}
        self.dont_touch_nets = set()
        self.places = {}
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if ended:
                    raise ReportError(f"{path}:{number}: text after the end line")
                try:
                    ended = self.take(fields)
                except (ValueError, IndexError) as error:
                    raise ReportError(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
        if not ended:
            raise ReportError(f"{path}: no end line, the dump is cut short")
        if self.units is None or not self.cells:
            raise ReportError(f"{path}: no units or no cells")

    def take(self, fields):
        kind = fields[0]
        if kind == "units" and len(fields) == 2:
            self.units = float(fields[1])
        elif kind == "inst" and len(fields) == 9:
            name, master = fields[1], fields[2]
            box = [int(value) for value in fields[3:7]]
            if fields[8] not in ("0", "1"):
                raise ValueError("do-not-touch is not 0 or 1")
            self.cells[name] = {"master": master, "box": box, "status": fields[7],
                                "dont_touch": fields[8] == "1"}
        elif kind == "pin" and len(fields) == 5:
            inst, pin, direction, net = fields[1:]
            if inst not in self.cells:
                raise ValueError(f"pin of unknown cell {inst}")
            self.pins[inst][pin] = (direction, net)
            if net != "-":
                if direction == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))
        elif kind == "port" and len(fields) == 4:
            name, direction, net = fields[1:]
            self.ports[name] = (direction, net)
            if net != "-":
                if direction == "INPUT":
                    self.drivers[net].append((None, name))
                else:
                    self.loads[net].append((None, name))
        elif kind == "dont_touch" and len(fields) == 2:
            self.dont_touch_nets.add(fields[1])
        elif kind == "at" and len(fields) == 5:
            inst, pin = fields[1:3]
            if inst not in self.cells:
                raise ValueError(f"place of a pin of unknown cell {inst}")
            self.places[(inst, pin)] = (int(fields[3]), int(fields[4]))
        elif kind == "end" and len(fields) == 1:
            return True
        else:
            raise ValueError(f"unknown record {kind} with {len(fields)} fields")
        return False

    def net(self, inst, pin):
        return self.pins.get(inst, {}).get(pin, (None, "-"))[1]

    def master(self, inst):
        return self.cells[inst]["master"]

    def centre(self, inst):
        x1, y1, x2, y2 = self.cells[inst]["box"]
        return (x1 + x2) / 2 / self.units, (y1 + y2) / 2 / self.units

    def origin(self, inst):
        x1, y1, _, _ = self.cells[inst]["box"]
        return x1 / self.units, y1 / self.units

    def in_use(self, inst):
        """Output pins of inst whose net has at least one load."""
        return [pin for pin, (direction, net) in sorted(self.pins[inst].items())
                if direction == "OUTPUT" and net != "-" and self.loads.get(net)]

    def one_input(self, inst):
        inputs = [pin for pin, (direction, _) in self.pins[inst].items() if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def source(self, net):
        """Port that drives net through buffers and inverters, and the inversion count."""
        inversions = 0
        for _ in range(200):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions
            inst, pin = drivers[0]
            if inst is None:
                return pin, inversions
            master = self.master(inst)
            if not (BUFFER.search(master) or INVERTER.search(master)) or not self.one_input(inst):
                return None, inversions
            if INVERTER.search(master):
                inversions += 1
            net = self.net(inst, self.one_input(inst))
        return None, inversions

    def clock_source(self, net):
        """Port that clocks net, through buffers, inverters and the spare clock
        gate, and the gate's enable net where the path passes it."""
        enable = None
        for _ in range(50):
            port, _ = self.source(net)
            if port is not None:
                return port, enable
            inst = self.last_stop(net)
            if inst is None or inst != SPARE_GATE or not CLOCK_GATE.search(self.master(inst)):
                return None, enable
            enable = (self.net(inst, "GATE"), self.net(inst, "SCE"))
            net = self.net(inst, "CLK")
        return None, enable

    def last_stop(self, net):
        """The cell at which source() stops on its way back from net."""
        for _ in range(200):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] is None:
                return None
            inst = drivers[0][0]
            master = self.master(inst)
            if not (BUFFER.search(master) or INVERTER.search(master)) or not self.one_input(inst):
                return inst
            net = self.net(inst, self.one_input(inst))
        return None

    def clock_trace(self, net):
        """Port that clocks net through buffers, inverters and clock gates,
        the gates passed on the way back and the inversions."""
        gates = []
        inversions = 0
        for _ in range(50):
            port, count = self.source(net)
            inversions += count
            if port is not None:
                return port, gates, inversions
            inst = self.last_stop(net)
            if inst is None or inst in gates or not CLOCK_GATE.search(self.master(inst)):
                return None, gates, inversions
            gates.append(inst)
            net = self.net(inst, "CLK")
        return None, gates, inversions

    def place(self, inst, pin):
        if (inst, pin) not in self.places:
            raise ReportError(f"{self.path}: no place of the clock tree pin {inst}/{pin}")
        x, y = self.places[(inst, pin)]
        return x / self.units, y / self.units

    def scan_next(self, net):
        """SCD pins and scan_out ports reached from net through buffers and inverters."""
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin))
            elif pin == "SCD" and SCAN_FLOP.search(self.master(inst)):
                found.append((inst, pin))
            elif (BUFFER.search(self.master(inst)) or INVERTER.search(self.master(inst))) \
                    and self.one_input(inst) == pin:
                outputs = [out for out, (direction, _) in self.pins[inst].items() if direction == "OUTPUT"]
                found.extend(self.scan_next(self.net(inst, outputs[0])))
        return found


def read_plan(path):
    plan = {}
    clusters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields, not 6")
                cluster, kind, x, y, name, master = fields
                cluster = int(cluster)
                point = (float(x), float(y))
                if kind not in CONTENTS:
                    raise ValueError(f"unknown cluster kind {kind}")
                match = SPARE.match(name)
                if not match or int(match.group(1)) != cluster:
                    raise ValueError(f"name {name} is not spare_{cluster}_<kind><n>")
            except ValueError as error:
                raise ReportError(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
            if clusters.setdefault(cluster, (kind, point)) != (kind, point):
                raise ReportError(f"{path}:{number}: cluster {cluster} has a second kind or point")
            if name in plan:
                raise ReportError(f"{path}:{number}: {name} is planned twice")
            plan[name] = (cluster, master)
    if not plan:
        raise ReportError(f"{path}: no spare cells planned")
    return plan, clusters


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
            chains[int(fields[0])].append(fields[1])
    if not chains:
        raise ReportError(f"{path}: no chains")
    return chains


def read_used(path):
    """Spare cells that a metal change has taken, one name a line, '#' comments."""
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 1:
                raise ReportError(f"{path}:{number}: unparsed line, one cell name a line: {line.strip()}")
            names.append(fields[0])
    return names


def same_family(master, planned):
    """Free spare flops may be sized by repair: the same cell in another drive strength."""
    return re.sub(r"_\d+$", "", master) == re.sub(r"_\d+$", "", planned)


def spare_kind(name):
    match = SPARE.match(name)
    if not match:
        return None, None
    return int(match.group(1)), match.group(2) or match.group(3)


def check(layout, plan, clusters, chains, first_stage, limit, leaf_limit, listed=()):
    faults = defaultdict(list)
    members = defaultdict(lambda: defaultdict(list))
    used = set(listed)

    # PLAN
    for name, (cluster, master) in sorted(plan.items()):
        if name not in layout.cells:
            faults["plan"].append(f"{name} is planned but not in the layout")
        elif layout.master(name) != master and not (spare_kind(name)[1] == "flop" and same_family(layout.master(name), master)):
            faults["plan"].append(f"{name} is {layout.master(name)}, planned {master}")
    for name in sorted(layout.cells):
        cluster, kind = spare_kind(name)
        if cluster is None:
            continue
        if name not in plan:
            faults["plan"].append(f"{name} is in the layout but not in the plan")
            continue
        members[cluster][kind].append(name)
        # A database read from DEF holds FIXED cells as FIRM.
        if layout.cells[name]["status"] not in ("PLACED", "FIXED", "FIRM", "LOCKED"):
            faults["plan"].append(f"{name} is {layout.cells[name]['status']}")

    # TIES
    tie_nets = {}
    for cluster in sorted(clusters):
        tie = f"spare_{cluster}_tie"
        if tie not in layout.cells:
            continue
        low, high = layout.net(tie, "LO"), layout.net(tie, "HI")
        tie_nets[cluster] = (low, high)
        if layout.master(tie) != TIE:
            faults["ties"].append(f"{tie} is {layout.master(tie)}")
        if not layout.cells[tie]["dont_touch"]:
            faults["ties"].append(f"{tie} is not dont_touch")
        for net in (low, high):
            if net == "-":
                continue
            if net not in layout.dont_touch_nets:
                faults["ties"].append(f"tie net {net} is not dont_touch")
            for inst, pin in layout.loads.get(net, []):
                if inst is None or spare_kind(inst)[0] != cluster:
                    faults["ties"].append(f"tie net {net} of cluster {cluster} drives {inst or 'port'}/{pin}")

    # USED SPARES
    # A listed gate must drive a load, and its inputs may stay on the tie.
    for name, count in sorted(Counter(listed).items()):
        cluster, kind = spare_kind(name)
        if count > 1:
            faults["used"].append(f"{name} is listed {count} times")
        if name not in plan:
            where = f", a {layout.master(name)} in the layout" if name in layout.cells else ""
            faults["used"].append(f"{name} is not a spare of the plan{where}")
        elif kind == "flop":
            faults["used"].append(f"{name} is a spare flop, which the change may not take")
        elif kind == "tie":
            faults["used"].append(f"{name} is the tie cell of cluster {cluster}, not a spare gate")
        elif name not in layout.cells:
            faults["used"].append(f"{name} is listed but not in the layout")
        else:
            if not layout.in_use(name):
                faults["used"].append(f"{name} is listed but its output drives no load in the layout")
            for pin, (direction, net) in sorted(layout.pins[name].items()):
                if direction == "INPUT" and net == "-":
                    faults["used"].append(f"{name}/{pin} is open")
    if used:
        for cluster in sorted(members):
            for kind in GATE_KINDS:
                for name in members[cluster].get(kind, []):
                    outputs = layout.in_use(name)
                    if name not in used and outputs:
                        faults["used"].append(f"{name} is in use, its {outputs[0]} drives "
                                              f"{layout.net(name, outputs[0])}, but it is not on the used list")

    # GATES
    for cluster in sorted(members):
        low = tie_nets.get(cluster, ("-", "-"))[0]
        for kind in GATE_KINDS:
            for name in members[cluster].get(kind, []):
                if not layout.cells[name]["dont_touch"]:
                    faults["gates"].append(f"{name} is not dont_touch")
                if name in used:
                    continue
                for pin, (direction, net) in sorted(layout.pins[name].items()):
                    if direction == "INPUT" and (net == "-" or net != low):
                        faults["gates"].append(f"{name}/{pin} is on {net}, not on the tie LO net {low}")
                    elif direction == "OUTPUT" and net != "-":
                        faults["gates"].append(f"{name}/{pin} drives {net}")

    # FLOPS
    # The clk spares hang on a tree of their own behind one clock gate, which
    # scan_en enables and whose test enable is tied low, so that they cost no
    # clock power in the functional mode.
    tie_outputs = {net for net, drivers in layout.drivers.items()
                   if len(drivers) == 1 and drivers[0][0] is not None
                   and layout.master(drivers[0][0]) == TIE and drivers[0][1] == "LO"}
    gated = set()
    successors = {}
    for cluster in sorted(members):
        low, high = tie_nets.get(cluster, ("-", "-"))
        clock = CLOCK[clusters[cluster][0]]
        for name in members[cluster].get("flop", []):
            wrong = []
            if not SCAN_FLOP.search(layout.master(name)):
                wrong.append(f"is {layout.master(name)}, not a scan flop")
            if layout.cells[name]["dont_touch"]:
                wrong.append("is dont_touch, which stops the clock tree")
            if layout.net(name, "D") != low or low == "-":
                wrong.append(f"D is on {layout.net(name, 'D')}, not on the tie LO net")
            if layout.net(name, "RESET_B") != high or high == "-":
                wrong.append(f"RESET_B is on {layout.net(name, 'RESET_B')}, not on the tie HI net")
            port, enable = layout.clock_source(layout.net(name, "CLK"))
            if port != clock:
                wrong.append(f"CLK comes from {port or 'no port'}, not {clock}")
            if enable is not None:
                gated.add(name)
                gate_enable, test_enable = enable
                if layout.source(gate_enable) != ("scan_en", 0) and layout.source(gate_enable)[0] != "scan_en":
                    wrong.append(f"CLK passes {SPARE_GATE}, whose enable {gate_enable} does not follow scan_en")
                elif layout.source(gate_enable)[1] % 2:
                    wrong.append(f"CLK passes {SPARE_GATE}, whose enable follows scan_en inverted")
                if test_enable not in tie_outputs:
                    wrong.append(f"CLK passes {SPARE_GATE}, whose test enable {test_enable} is not on a tie cell")
            port, inversions = layout.source(layout.net(name, "SCE"))
            if port != "scan_en" or inversions % 2:
                wrong.append(f"SCE comes from {port or 'no port'} through {inversions} inversions")
            q = layout.net(name, "Q")
            loads = layout.loads.get(q, []) if q != "-" else []
            if len(loads) != 1:
                wrong.append(f"Q drives {len(loads)} pins")
            else:
                reached = layout.scan_next(q)
                if len(reached) != 1 or reached[0][0] is None:
                    wrong.append(f"Q reaches {[inst or port for inst, port in reached]}, not one SCD")
                else:
                    successors[name] = reached[0][0]
            for pin, (direction, net) in layout.pins[name].items():
                if direction == "INPUT" and net == "-":
                    wrong.append(f"{pin} is open")
            faults["flops"].extend(f"{name} {text}" for text in wrong)

    # CHAINS
    spare_flops = {name for cluster in members for name in members[cluster].get("flop", [])}
    listed = {name: (chain, index, order) for chain, order in chains.items() for index, name in enumerate(order)}
    for chain, order in sorted(chains.items()):
        traced = []
        net = layout.ports.get(f"scan_in[{chain}]", (None, "-"))[1]
        while net != "-" and len(traced) <= len(layout.cells):
            reached = layout.scan_next(net)
            if len(reached) != 1:
                faults["chains"].append(f"chain {chain} forks or stops after {len(traced)} flops")
                break
            inst, _ = reached[0]
            if inst is None:
                break
            traced.append(inst)
            net = layout.net(inst, "Q")
        if traced != order:
            where = next((index for index, pair in enumerate(zip(traced, order)) if pair[0] != pair[1]),
                         min(len(traced), len(order)))
            faults["chains"].append(f"chain {chain} differs from the chain list at flop {where}")
        if traced and traced[-1] in spare_flops:
            faults["chains"].append(f"chain {chain} ends on the spare flop {traced[-1]}")
        for index in range(1, len(traced)):
            if traced[index] in spare_flops and fnmatch.fnmatchcase(traced[index - 1], first_stage):
                faults["chains"].append(f"{traced[index]} follows the first stage {traced[index - 1]}")
    for name in sorted(spare_flops):
        if name not in listed:
            faults["chains"].append(f"{name} is in no chain of the list")

    # CLUSTERS
    complete = []
    for cluster, (kind, _) in sorted(clusters.items()):
        missing = [f"{kind_name} {len(members[cluster].get(kind_name, []))} of {count}"
                   for kind_name, count in CONTENTS[kind].items()
                   if len(members[cluster].get(kind_name, [])) < count]
        if missing:
            faults["clusters"].append(f"cluster {cluster} ({kind}) lacks {', '.join(missing)}")
        else:
            complete.append(cluster)

    # DISTANCE
    logic = []
    for name, cell in layout.cells.items():
        master = cell["master"]
        if MACRO.match(master) or NOT_LOGIC.search(master):
            continue
        if not master.startswith(LIBRARY):
            raise ReportError(f"cell {name} has the unknown master {master}")
        logic.append(name)
    if not logic:
        raise ReportError("no logic cells")
    centres = numpy.array([layout.centre(name) for name in logic])
    worst = numpy.full(len(logic), numpy.inf)
    worst_used = numpy.full(len(logic), numpy.inf)
    spreads = {}
    # A cluster with a used cell is no longer complete.
    used_clusters = {spare_kind(name)[0] for name in used if name in plan}
    for cluster in complete:
        cells = [name for kind in members[cluster].values() for name in kind]
        points = numpy.array([layout.centre(name) for name in cells])
        farthest = numpy.zeros(len(logic))
        for x, y in points:
            farthest = numpy.maximum(farthest, numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y))
        if cluster in used_clusters:
            worst_used = numpy.minimum(worst_used, farthest)
        else:
            worst = numpy.minimum(worst, farthest)
        px, py = clusters[cluster][1]
        spreads[cluster] = float(numpy.max(numpy.abs(points[:, 0] - px) + numpy.abs(points[:, 1] - py)))
    index = int(numpy.argmax(worst))
    distance = {"cell": logic[index], "value": float(worst[index]), "at": centres[index],
                "count": len(logic), "over": int(numpy.sum(worst > limit))}
    if not used:
        if distance["value"] > limit:
            faults["distance"].append(f"{distance['over']} logic cells are farther than {limit:g} um from "
                                      f"every complete cluster, worst {logic[index]} at {distance['value']:.1f} um")
    elif not numpy.isfinite(distance["value"]):
        faults["distance"].append("no complete cluster is left, so the distance cannot be measured")
    else:
        # The figure with every cluster complete is the release 2.0 figure on
        # the same placement, and the cells beyond it are the ones that lost
        # their nearest complete cluster to the change.
        before = float(numpy.max(numpy.minimum(worst, worst_used)))
        order = numpy.argsort(-worst, kind="stable")
        lost = [int(number) for number in order if worst[number] > before]
        distance["before"] = before
        distance["lost"] = [(logic[number], float(worst[number]), centres[number]) for number in lost]
    distance["gated"] = len(gated)
    complete = [cluster for cluster in complete if cluster not in used_clusters]

    # FLOP CLOCK LEAVES
    # A fix that takes a spare flop moves its CLK pin onto a free-running
    # leaf of its clock, since opening the spare gate would clock the whole
    # spare tree.
    faults["leaves"], leaves = flop_leaves(layout, members, clusters, leaf_limit)
    return faults, members, complete, distance, spreads, leaves


def clock_leaves(layout):
    """Nets that clock registers and drive no further buffer or inverter,
    each with the trace of its driver chain back to a clock port."""
    leaves = {}
    for net, loads in layout.loads.items():
        if not any(inst is not None and pin == "CLK" and "Q" in layout.pins[inst] for inst, pin in loads):
            continue
        if any(inst is not None and (BUFFER.search(layout.master(inst)) or INVERTER.search(layout.master(inst)))
               and layout.one_input(inst) == pin for inst, pin in loads):
            continue
        drivers = layout.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] is None:
            continue
        port, gates, inversions = layout.clock_trace(net)
        if port is None or inversions % 2:
            continue
        pins = [(inst, pin) for inst, pin in loads if inst is not None] + drivers
        leaves[net] = {"port": port, "gates": gates, "driver": drivers[0][0],
                       "pins": pins, "points": [layout.place(inst, pin) for inst, pin in pins]}
    return leaves


def flop_leaves(layout, members, clusters, limit):
    """The nearest free-running leaf of each spare flop's clock, and the
    nearest leaf behind a gate of the functional tree. Measured from the
    flop's CLK pin to the nearest pin on the leaf, the driver's output
    included, Manhattan."""
    leaves = clock_leaves(layout)
    names = sorted(leaves)
    owner = numpy.array([index for index, net in enumerate(names) for _ in leaves[net]["pins"]], dtype=int)
    points = numpy.array([point for net in names for point in leaves[net]["points"]]).reshape(-1, 2)
    pins = [pin for net in names for pin in leaves[net]["pins"]]
    port_of = numpy.array([leaves[names[index]]["port"] for index in owner])
    behind = numpy.array([bool(leaves[names[index]]["gates"]) for index in owner], dtype=bool)
    spare_tree = numpy.array([SPARE_GATE in leaves[names[index]]["gates"] for index in owner], dtype=bool)
    cell_of = numpy.array([inst for inst, _ in pins])
    faults = []
    rows = []
    for cluster in sorted(members):
        clock = CLOCK[clusters[cluster][0]]
        for name in members[cluster].get("flop", []):
            x, y = layout.place(name, "CLK")
            row = {"flop": name, "cluster": cluster, "clock": clock, "at": (x, y), "free": None, "gated": None}
            if not len(points):
                rows.append(row)
                faults.append(f"{name} has no free-running {clock} leaf")
                continue
            spread = numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)
            others = (port_of == clock) & (cell_of != name)
            for kind, mask in (("free", others & ~behind), ("gated", others & behind & ~spare_tree)):
                if not mask.any():
                    continue
                number = int(numpy.flatnonzero(mask)[numpy.argmin(spread[mask])])
                net = names[owner[number]]
                row[kind] = {"net": net, "distance": float(spread[number]), "pin": pins[number],
                             "driver": leaves[net]["driver"], "gates": leaves[net]["gates"]}
            if row["free"] is None:
                faults.append(f"{name} has no free-running {clock} leaf")
            elif row["free"]["distance"] > limit:
                faults.append(f"{name} is {row['free']['distance']:.1f} um from its nearest free-running "
                              f"{clock} leaf {row['free']['net']}, over the {limit:g} um limit")
            rows.append(row)
    counts = Counter(leaves[net]["port"] for net in names if not leaves[net]["gates"])
    gated = Counter(leaves[net]["port"] for net in names
                    if leaves[net]["gates"] and SPARE_GATE not in leaves[net]["gates"])
    return faults, {"rows": rows, "free": counts, "gated": gated}


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def unit_centroids(layout, units):
    """Centroid of each unit's placed logic cells, by their origins."""
    points = defaultdict(list)
    for name, cell in layout.cells.items():
        unit = name.split(".", 1)[0]
        if "." in name and unit in units and cell["master"].startswith(LIBRARY) \
                and not PHYSICAL.search(cell["master"]):
            points[unit].append(layout.origin(name))
    middles = {}
    for unit in units:
        if not points[unit]:
            raise ReportError(f"{layout.path}: no placed cell of {unit}")
        middles[unit] = (sum(x for x, _ in points[unit]) / len(points[unit]),
                         sum(y for _, y in points[unit]) / len(points[unit]))
    return middles


def text_table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip()
             for line in [headings] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def capacity_left(layout, plan, clusters, used):
    """Unused spares by kind within each radius of every unit's centroid:
    from the centroid of the unit's logic cells to the origin of each spare
    cell, Manhattan. The flops of the APB cluster count for u_apb only,
    since they run on pclk."""
    spares = []
    for name, (cluster, _) in sorted(plan.items()):
        kind = spare_kind(name)[1]
        if name not in layout.cells or name in used or kind == "tie":
            continue
        if kind == "flop" and clusters[cluster][0] == "apb":
            kind = "pclk flop"
        spares.append({"cluster": cluster, "kind": kind, "position": layout.origin(name)})
    taken = [layout.origin(name) for name in used if name in plan and name in layout.cells]
    units = {name.split(".", 1)[0] for name in layout.cells if "." in name}
    units = UNITS + sorted(units - set(UNITS))
    middles = unit_centroids(layout, units)
    tables = []
    for radius in CAPACITY_RADII:
        rows = []
        for unit in units:
            near = [spare for spare in spares if manhattan(spare["position"], middles[unit]) <= radius]
            available = Counter(spare["kind"] for spare in near)
            pclk_flops = available.pop("pclk flop", 0)
            if unit == "u_apb":
                available["flop"] += pclk_flops
            gone = sum(1 for position in taken if manhattan(position, middles[unit]) <= radius)
            rows.append([unit, "({:.0f}, {:.0f})".format(*middles[unit]), len({s["cluster"] for s in near})]
                        + [available.get(kind, 0) for kind in CAPACITY_KINDS]
                        + [available.get("flop", 0), available.get("buf", 0), gone])
        tables.append((radius, text_table(
            ["unit", "centroid", "clusters"] + CAPACITY_KINDS + ["flops", "buf", "used"], rows)))
    return tables


def main():
    parser = argparse.ArgumentParser(description="Spare cell report on a placed or routed layout.")
    parser.add_argument("--dump", required=True, help="connectivity dump of scripts/spare_report.tcl")
    parser.add_argument("--plan", required=True, help="spares.txt of the spares stage")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
    parser.add_argument("--first-stage", default="*.stage1[$]*", help="synchronizer first stages")
    parser.add_argument("--limit", type=float, default=200.0, help="distance limit in um")
    parser.add_argument("--leaf-limit", type=float, default=200.0,
                        help="distance limit from a spare flop to a free-running leaf in um")
    parser.add_argument("--clusters", action="store_true", help="list every cluster")
    parser.add_argument("--leaves", action="store_true", help="list the leaves of every spare flop")
    parser.add_argument("--used", help="spare cells that a metal change has taken, one a line")
    parser.add_argument("--open", action="append", default=[],
                        help="a rule listed as open in signoff/pending, whose faults end the report OPEN")
    args = parser.parse_args()

    try:
        layout = Layout(args.dump)
        plan, clusters = read_plan(args.plan)
        chains = read_chains(args.chains)
        listed = read_used(args.used) if args.used else []
        used = set(listed)
        faults, members, complete, distance, spreads, leaves = check(
            layout, plan, clusters, chains, args.first_stage, args.limit, args.leaf_limit, listed)
        capacity_tables = capacity_left(layout, plan, clusters, used) if used else []
    except (OSError, ReportError) as error:
        print(f"spare_report: FAIL, {error}")
        return 2

    kinds = defaultdict(int)
    for cluster in members.values():
        for kind, names in cluster.items():
            kinds[kind] += len(names)
    by_kind = defaultdict(int)
    for kind, _ in clusters.values():
        by_kind[kind] += 1

    used_by_cluster = defaultdict(list)
    for name in sorted(used):
        if name in plan:
            used_by_cluster[plan[name][0]].append(name)

    print(f"spare report on {args.dump}")
    print(f"clusters: {len(clusters)} ({', '.join(f'{by_kind[kind]} {kind}' for kind in CONTENTS)}), "
          f"{len(complete)} complete, {sum(kinds.values())} cells")
    if used:
        print(f"used:     {len(used)} cells listed in {args.used}, "
              + "; ".join(f"cluster {cluster}: {', '.join(names)}" for cluster, names in sorted(used_by_cluster.items())))
    print("cells:    " + ", ".join(f"{kind} {kinds[kind]}" for kind in GATE_KINDS + ["flop", "tie"]))
    if spreads:
        cluster = max(spreads, key=spreads.get)
        print(f"spread:   farthest cell {spreads[cluster]:.1f} um from its point (cluster {cluster})")
    x, y = distance["at"]
    print(f"clocks:   {distance['gated']} spare flops behind {SPARE_GATE}")
    if not used:
        print(f"distance: worst {distance['value']:.1f} um, {distance['cell']} at ({x:.1f}, {y:.1f}), "
              f"over {distance['count']} logic cells, limit {args.limit:g} um")
    else:
        print(f"distance: worst {distance['value']:.1f} um, {distance['cell']} at ({x:.1f}, {y:.1f}), "
              f"over {distance['count']} logic cells and the {len(complete)} complete clusters left")
        print(f"          The {args.limit:g} um limit was the release 2.0 target. With spares in use the "
              f"figure is stated and not judged, and the rule fails only where it cannot be measured.")
    if "before" in distance:
        lost = distance["lost"]
        print(f"lost:     {len(lost)} logic cells have no complete cluster left within {distance['before']:.1f} um, "
              f"the figure with every cluster complete"
              + (f", worst {lost[0][1]:.1f} um ({lost[0][0]})" if lost else ""))
        if lost:
            units = Counter(name.split(".", 1)[0] if "." in name else "top level" for name, _, _ in lost)
            print("          by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    rows = leaves["rows"]
    measured = [row for row in rows if row["free"]]
    nearer = [row for row in rows if row["gated"]
              and (not row["free"] or row["gated"]["distance"] < row["free"]["distance"])]
    found = ", ".join(f"{count} on {port}" for port, count in sorted(leaves["free"].items())) or "none"
    if measured:
        worst = max(measured, key=lambda row: row["free"]["distance"])
        print(f"leaves:   worst {worst['free']['distance']:.1f} um, {worst['flop']}/CLK to {worst['free']['net']}, "
              f"over {len(rows)} spare flops, limit {args.leaf_limit:g} um")
    else:
        print(f"leaves:   no spare flop has a free-running leaf of its clock, over {len(rows)} spare flops")
    print(f"          free-running leaves {found}, {sum(leaves['gated'].values())} leaves behind gates; "
          f"a gated leaf is nearer than the free-running one for {len(nearer)} spare flops")
    if args.leaves:
        print()
        print("nearest free-running leaf of each spare flop, from its CLK pin to the nearest pin on the leaf "
              "(Manhattan), and a leaf behind a gate where one is nearer:")
        table = []
        for row in rows:
            free, gated = row["free"], row["gated"]
            line = [row["flop"], row["clock"], "({:.1f}, {:.1f})".format(*row["at"])]
            line += [free["net"], free["driver"], f"{free['distance']:.1f}", "/".join(free["pin"])] if free \
                else ["none", "-", "-", "-"]
            if row in nearer:
                line += [gated["net"], f"{gated['distance']:.1f}", gated["gates"][0]]
            else:
                line += ["-", "-", "-"]
            table.append(line)
        print(text_table(["spare flop", "clock", "CLK pin", "free-running leaf", "driver", "um", "nearest pin",
                          "nearer gated leaf", "um", "gate"], table))
    if args.clusters:
        print()
        print(f"{'cluster':>7} {'kind':8} {'x':>8} {'y':>8} {'cells':>5} {'flops':>5} {'spread':>6}"
              + (f" {'used':>4}" if used else ""))
        for cluster, (kind, (px, py)) in sorted(clusters.items()):
            count = sum(len(names) for names in members[cluster].values())
            print(f"{cluster:7d} {kind:8} {px:8.1f} {py:8.1f} {count:5d} "
                  f"{len(members[cluster].get('flop', [])):5d} {spreads.get(cluster, float('nan')):6.1f}"
                  + (f" {len(used_by_cluster.get(cluster, [])):4d}" if used else ""))
    if distance.get("lost"):
        print()
        print(f"cells without a complete cluster within {distance['before']:.1f} um, the farthest first:")
        for name, value, (x, y) in distance["lost"][:10]:
            print(f"  {value:6.1f} um  {name} at ({x:.1f}, {y:.1f})")
        if len(distance["lost"]) > 10:
            print(f"  ... {len(distance['lost']) - 10} more")
    for radius, text in capacity_tables:
        print()
        print(f"unused spares within {radius:.0f} um of the unit's centroid "
              f"(centroid of its logic cells to each spare's origin, Manhattan):")
        print(text)
    print()
    print(f"{'rule':10} {'result':6} faults")
    for rule in ("plan", "ties") + (("used",) if used else ()) + ("gates", "flops", "chains", "clusters", "distance",
                                                                  "leaves"):
        print(f"{rule:10} {'FAIL' if faults[rule] else 'PASS':6} {len(faults[rule])}")
    failed = [rule for rule in faults if faults[rule]]
    for rule in failed:
        for text in faults[rule][:10]:
            print(f"  {rule}: {text}")
        if len(faults[rule]) > 10:
            print(f"  {rule}: ... {len(faults[rule]) - 10} more")
    # OPEN RULES
    # A rule with a row in signoff/pending is still run and printed. Its
    # faults alone end the report OPEN, and a row that no fault stands under
    # must go, as for sign-off's own rows.
    stale = [rule for rule in args.open if rule not in faults or not faults[rule]]
    for rule in stale:
        print(f"  open: {rule} has a row in signoff/pending but no fault")
    hard = [rule for rule in failed if rule not in args.open]
    if hard or stale:
        print("spare_report: FAIL")
        return 1
    if failed:
        print(f"spare_report: OPEN, {', '.join(failed)} listed in signoff/pending")
        return 0
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
