#!/usr/bin/env python3

import argparse
import itertools
import math
import re
import sys
import traceback
from collections import Counter, defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"^(fill|decap|tapvpwrvgnd|diode|conb)_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
UNITS = ["u_bpl", "u_ctl", "u_vlc", "u_apb", "u_pred", "u_scan", "u_win"]
GATE_KINDS = ["inv", "nand2", "nor2", "nand3", "nor3", "a21oi", "o21ai", "o22ai", "mux2"]
FLOP = re.compile(r"^s?df[rsbx]\w*$")

# The release 1.3 cones, in the order in which they take spares. A cell read
# by more than one endpoint goes to the first cone here.
CONES = [
    ("prdata[0]", re.compile(r"^u_apb\.prdata\\\[0\\\]"), "D"),
    ("markers", re.compile(r"^u_bpl\.decoded\\\[\d\\\]"), "D"),
    ("FLAG error", re.compile(r"^u_bpl\.flag_error\b"), "D"),
    ("gate enable", re.compile(r"^u_bpl\.u_gate\.u_cell$"), "GATE"),
]


class InputError(Exception):
    pass


# CELL FUNCTIONS
def inv(a):
    return 1 - a


def nand(*inputs):
    return 1 - min(inputs)


def nor(*inputs):
    return 1 - max(inputs)


SPARE_GATES = {
    "inv": (1, inv),
    "buf": (1, lambda a: a),
    "nand2": (2, nand),
    "nor2": (2, nor),
    "nand3": (3, nand),
    "nor3": (3, nor),
    "a21oi": (3, lambda a1, a2, b1: nor(a1 & a2, b1)),
    "o21ai": (3, lambda a1, a2, b1: nand(a1 | a2, b1)),
    "o22ai": (4, lambda a1, a2, b1, b2: nand(a1 | a2, b1 | b2)),
    "mux2": (3, lambda a0, a1, s: a1 if s else a0),
}

# Each released kind: its function (inputs in the library's pin order) and
# its rebuild from spare gates, g(kind, inputs...). Constants come from the
# cluster's tie cell.
REBUILDS = {
    "inv": (lambda a: inv(a), lambda g, a: g("inv", a)),
    "clkinv": (lambda a: inv(a), lambda g, a: g("inv", a)),
    "buf": (lambda a: a, lambda g, a: g("buf", a)),
    "clkbuf": (lambda a: a, lambda g, a: g("buf", a)),
    "nand2": (nand, lambda g, a, b: g("nand2", a, b)),
    "nor2": (nor, lambda g, a, b: g("nor2", a, b)),
    "nand3": (nand, lambda g, a, b, c: g("nand3", a, b, c)),
    "nor3": (nor, lambda g, a, b, c: g("nor3", a, b, c)),
    "a21oi": (SPARE_GATES["a21oi"][1], lambda g, a1, a2, b1: g("a21oi", a1, a2, b1)),
    "o21ai": (SPARE_GATES["o21ai"][1], lambda g, a1, a2, b1: g("o21ai", a1, a2, b1)),
    "o22ai": (SPARE_GATES["o22ai"][1], lambda g, a1, a2, b1, b2: g("o22ai", a1, a2, b1, b2)),
    "mux2": (SPARE_GATES["mux2"][1], lambda g, a0, a1, s: g("mux2", a0, a1, s)),
    "and2": (lambda a, b: a & b, lambda g, a, b: g("inv", g("nand2", a, b))),
    "and2b": (lambda a_n, b: inv(a_n) & b, lambda g, a_n, b: g("nor2", a_n, g("inv", b))),
    "and3": (lambda a, b, c: a & b & c, lambda g, a, b, c: g("inv", g("nand3", a, b, c))),
    "and3b": (lambda a_n, b, c: inv(a_n) & b & c,
              lambda g, a_n, b, c: g("nor2", a_n, g("nand2", b, c))),
    "and4": (lambda a, b, c, d: a & b & c & d,
             lambda g, a, b, c, d: g("nor2", g("nand2", a, b), g("nand2", c, d))),
    "or2": (lambda a, b: a | b, lambda g, a, b: g("inv", g("nor2", a, b))),
    "or2b": (lambda a, b_n: a | inv(b_n), lambda g, a, b_n: g("nand2", g("inv", a), b_n)),
    "or3": (lambda a, b, c: a | b | c, lambda g, a, b, c: g("inv", g("nor3", a, b, c))),
    "or4": (lambda a, b, c, d: a | b | c | d,
            lambda g, a, b, c, d: g("nand2", g("nor2", a, b), g("nor2", c, d))),
    "nor2b": (lambda a, b_n: nor(a, inv(b_n)), lambda g, a, b_n: g("nor2", a, g("inv", b_n))),
    "nor3b": (lambda a, b, c_n: nor(a, b, inv(c_n)),
              lambda g, a, b, c_n: g("nor3", a, b, g("inv", c_n))),
    "nor4": (nor, lambda g, a, b, c, d: g("nor2", g("inv", g("nor3", a, b, c)), d)),
    "nand2b": (lambda a_n, b: nand(inv(a_n), b), lambda g, a_n, b: g("nand2", g("inv", a_n), b)),
    "nand3b": (lambda a_n, b, c: nand(inv(a_n), b, c),
               lambda g, a_n, b, c: g("nand3", g("inv", a_n), b, c)),
    "nand4": (nand, lambda g, a, b, c, d: g("nand2", g("inv", g("nand3", a, b, c)), d)),
    "a21o": (lambda a1, a2, b1: (a1 & a2) | b1, lambda g, a1, a2, b1: g("inv", g("a21oi", a1, a2, b1))),
    "a21boi": (lambda a1, a2, b1_n: nor(a1 & a2, inv(b1_n)),
               lambda g, a1, a2, b1_n: g("a21oi", a1, a2, g("inv", b1_n))),
    "a22oi": (lambda a1, a2, b1, b2: nor(a1 & a2, b1 & b2),
              lambda g, a1, a2, b1, b2: g("a21oi", a1, a2, g("inv", g("nand2", b1, b2)))),
    "a22o": (lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2),
             lambda g, a1, a2, b1, b2: g("nand2", g("nand2", a1, a2), g("nand2", b1, b2))),
    "a31oi": (lambda a1, a2, a3, b1: nor(a1 & a2 & a3, b1),
              lambda g, a1, a2, a3, b1: g("nor2", g("inv", g("nand3", a1, a2, a3)), b1)),
    "a211oi": (lambda a1, a2, b1, c1: nor(a1 & a2, b1, c1),
               lambda g, a1, a2, b1, c1: g("nor2", g("inv", g("a21oi", a1, a2, b1)), c1)),
    "a221oi": (lambda a1, a2, b1, b2, c1: nor(a1 & a2, b1 & b2, c1),
               lambda g, a1, a2, b1, b2, c1: g("a21oi", a1, a2, g("inv", g("a21oi", b1, b2, c1)))),
    "a2bb2o": (lambda a1_n, a2_n, b1, b2: nor(a1_n, a2_n) | (b1 & b2),
               lambda g, a1_n, a2_n, b1, b2: g("inv", g("a21oi", b1, b2, g("nor2", a1_n, a2_n)))),
    "a2bb2oi": (lambda a1_n, a2_n, b1, b2: nor(nor(a1_n, a2_n), b1 & b2),
                lambda g, a1_n, a2_n, b1, b2: g("a21oi", b1, b2, g("nor2", a1_n, a2_n))),
    "o21a": (lambda a1, a2, b1: (a1 | a2) & b1, lambda g, a1, a2, b1: g("inv", g("o21ai", a1, a2, b1))),
    "o21bai": (lambda a1, a2, b1_n: nand(a1 | a2, inv(b1_n)),
               lambda g, a1, a2, b1_n: g("o21ai", a1, a2, g("inv", b1_n))),
    "o22a": (lambda a1, a2, b1, b2: (a1 | a2) & (b1 | b2),
             lambda g, a1, a2, b1, b2: g("inv", g("o22ai", a1, a2, b1, b2))),
    "o211ai": (lambda a1, a2, b1, c1: nand(a1 | a2, b1, c1),
               lambda g, a1, a2, b1, c1: g("o21ai", a1, a2, g("inv", g("nand2", b1, c1)))),
    "o221ai": (lambda a1, a2, b1, b2, c1: nand(a1 | a2, b1 | b2, c1),
               lambda g, a1, a2, b1, b2, c1: g("nand2", g("inv", g("o22ai", a1, a2, b1, b2)), c1)),
    "o2bb2ai": (lambda a1_n, a2_n, b1, b2: nand(nand(a1_n, a2_n), b1 | b2),
                lambda g, a1_n, a2_n, b1, b2: g("o21ai", b1, b2, g("nand2", a1_n, a2_n))),
    "o32ai": (lambda a1, a2, a3, b1, b2: nand(a1 | a2 | a3, b1 | b2),
              lambda g, a1, a2, a3, b1, b2: g("o22ai", a1, g("inv", g("nor2", a2, a3)), b1, b2)),
    "xor2": (lambda a, b: a ^ b, lambda g, a, b: g("mux2", b, g("inv", b), a)),
    "xnor2": (lambda a, b: 1 - (a ^ b), lambda g, a, b: g("mux2", g("inv", b), b, a)),
}


# A spare gate with some inputs tied stands in for a smaller one. Each entry
# maps the inputs of the wanted gate onto the pins of the stand-in.
SUBSTITUTES = {
    "inv": [("nand2", lambda a: (a, 1)), ("nor2", lambda a: (a, 0)),
            ("nand3", lambda a: (a, 1, 1)), ("nor3", lambda a: (a, 0, 0)),
            ("a21oi", lambda a: (a, 1, 0)), ("o21ai", lambda a: (a, 0, 1)),
            ("o22ai", lambda a: (a, 0, 1, 1)), ("mux2", lambda a: (1, 0, a))],
    "nand2": [("nand3", lambda a, b: (a, b, 1)), ("a21oi", lambda a, b: (a, b, 0)),
              ("o21ai", lambda a, b: (a, 0, b)), ("o22ai", lambda a, b: (a, 0, b, 0))],
    "nor2": [("nor3", lambda a, b: (a, b, 0)), ("o21ai", lambda a, b: (a, b, 1)),
             ("a21oi", lambda a, b: (a, 1, b)), ("o22ai", lambda a, b: (a, b, 1, 1))],
    "o21ai": [("o22ai", lambda a1, a2, b1: (a1, a2, b1, 0))],
}


def check_substitutes():
    for kind, stand_ins in SUBSTITUTES.items():
        arity, function = SPARE_GATES[kind]
        for spare, pins in stand_ins:
            for inputs in itertools.product((0, 1), repeat=arity):
                if SPARE_GATES[spare][1](*pins(*inputs)) != function(*inputs):
                    raise InputError(f"{spare} does not stand in for {kind} at inputs {inputs}")


def accepts(kind):
    """Spare kinds that serve a wanted kind, the exact one first."""
    return [kind] + [spare for spare, _ in SUBSTITUTES.get(kind, [])]


def rebuild_cost(kind):
    """Spare gates of a rebuild, proved equal to the cell on every input."""
    function, rebuild = REBUILDS[kind]
    width = rebuild.__code__.co_argcount - 1
    costs = set()
    for inputs in itertools.product((0, 1), repeat=width):
        used = Counter()

        def gate(name, *values):
            arity, spare = SPARE_GATES[name]
            if len(values) != arity:
                raise InputError(f"rebuild of {kind}: {name} takes {arity} inputs")
            used[name] += 1
            return spare(*values)

        if rebuild(gate, *inputs) != function(*inputs):
            raise InputError(f"rebuild of {kind} differs from the cell at inputs {inputs}")
        costs.add(tuple(sorted(used.items())))
    if len(costs) != 1:
        raise InputError(f"rebuild of {kind} uses different gates on different inputs")
    return Counter(dict(costs.pop()))


def kind_of(master):
    """Library kind without prefix and drive (inv_1 -> inv)."""
    match = re.fullmatch(re.escape(CELL_PREFIX) + r"(\w+?)_(\d+)", master)
    if not match:
        raise InputError(f"master {master} is not a {CELL_PREFIX} cell")
    return match.group(1)


def spare_need(master):
    kind = kind_of(master)
    if FLOP.match(kind):
        return Counter(flop=1)
    if kind in ("buf", "clkbuf"):
        return Counter(buf=1)
    if kind not in REBUILDS:
        raise InputError(f"no spare rebuild for {master}")
    return rebuild_cost(kind)


def describe(need):
    return " + ".join(f"{count} {kind}" if count > 1 else kind for kind, count in sorted(need.items()))


# DEF
def def_statements(path, section, head_only=False):
    """Statements of one DEF section, each joined onto one line. With
    head_only, a statement stops at its first option (a net's routing)."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = None
    inside = found = ended = False
    parts, closed = [], False
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS "):
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                    if not match:
                        raise InputError(f"{path}: cannot parse {line.strip()}")
                    units = int(match.group(1))
                elif re.match(rf"{section}\s+\d+\s*;", line):
                    if units is None:
                        raise InputError(f"{path}: no UNITS line ahead of {section}")
                    inside = found = True
                continue
            if line.startswith(f"END {section}"):
                ended = True
                break
            text = line.strip()
            if not closed:
                parts.append(text)
                closed = head_only and "+" in text
            if text.endswith(";"):
                yield units, " ".join(parts)
                parts, closed = [], False
    if not found:
        raise InputError(f"{path}: no {section} section")
    if parts or not ended:
        raise InputError(f"{path}: {section} is cut short")


COMPONENT = re.compile(r"^- (\S+) (\S+)\s")
LOCATION = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_components(path):
    """Cells of a DEF: name -> (master, (x, y) in um, or None if unplaced)."""
    cells = {}
    for units, statement in def_statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match or not statement.endswith(";"):
            raise InputError(f"{path}: cannot parse component: {statement[:120]}")
        location = LOCATION.search(statement)
        position = (int(location.group(2)) / units, int(location.group(3)) / units) if location else None
        cells[match.group(1)] = (match.group(2), position)
    if not cells:
        raise InputError(f"{path}: no components")
    return cells


def read_connections(path, names):
    """Nets that touch the named cells: net -> [(cell, pin)]."""
    nets = {}
    pair = re.compile(r"\( (\S+) (\S+) \)")
    for _, statement in def_statements(path, "NETS", head_only=True):
        head = statement.split(" + ", 1)[0]
        pins = pair.findall(head)
        if any(cell in names for cell, _ in pins):
            nets[head.split()[1]] = pins
    return nets


def logic_cell(master):
    return master.startswith(CELL_PREFIX) and not PHYSICAL.match(master[len(CELL_PREFIX):])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# UNITS
def unit_centroids(cells, units, path):
    """Centroid of each unit's placed logic cells, from cells name -> (master, position)."""
    middles = {}
    for unit in units:
        points = [position for name, (master, position) in cells.items()
                  if name.startswith(unit + ".") and position and logic_cell(master)]
        if not points:
            raise InputError(f"{path}: no placed cell of {unit}")
        middles[unit] = centroid(points)
    return middles


def spares_within(spares, unit, middle, radius):
    """Spares within radius of a unit's centroid, and their count by kind.
    The flops of the APB cluster count for u_apb only, since they run on pclk."""
    near = [spare for spare in spares if distance(spare["position"], middle) <= radius]
    available = Counter(spare["kind"] for spare in near)
    pclk_flops = available.pop("pclk flop", 0)
    if unit == "u_apb":
        available["flop"] += pclk_flops
    return near, available


# RELEASE 1.3 CHANGE
def added_cells(before_path, after_path):
    before = read_components(before_path)
    after = read_components(after_path)
    added = {name: value for name, value in after.items()
             if name not in before and logic_cell(value[0])}
    if not added:
        raise InputError(f"{after_path} adds no logic cell to {before_path}")
    return added, after


def cone_of_cells(added, after_path):
    """Cone of every added cell, by the endpoints its output reaches, and
    the driver of every added buffer."""
    nets = read_connections(after_path, added)
    drives = {}
    sources = {}
    for net, pins in nets.items():
        drivers = [cell for cell, pin in pins if pin in OUTPUT_PINS]
        for cell, pin in pins:
            if cell in added and pin in OUTPUT_PINS:
                drives[cell] = [(sink, sink_pin) for sink, sink_pin in pins if sink != cell]
            elif cell in added and pin == "A" and kind_of(added[cell][0]) in ("buf", "clkbuf"):
                sources[cell] = drivers[0] if drivers else None

    def endpoint(cell, pin):
        for index, (_, pattern, endpoint_pin) in enumerate(CONES):
            if pattern.match(cell) and pin == endpoint_pin:
                return index
        return None

    cones = {}
    for cell, (master, _) in added.items():
        own = endpoint(cell, "D") if FLOP.match(kind_of(master)) else None
        if own is not None:
            cones[cell] = own
            continue
        if cell not in drives:
            raise InputError(f"{after_path}: no net driven by {cell}")
        reached = set()
        stack, seen = [cell], {cell}
        while stack:
            for sink, pin in drives.get(stack.pop(), []):
                index = endpoint(sink, pin)
                if index is not None:
                    reached.add(index)
                elif sink in added and sink not in seen and not FLOP.match(kind_of(added[sink][0])):
                    seen.add(sink)
                    stack.append(sink)
        if not reached:
            raise InputError(f"{after_path}: {cell} reaches no endpoint of the change")
        cones[cell] = min(reached)
    return cones, sources


def endpoints(cells, path, required=True):
    """Endpoint registers of each cone in a layout."""
    found = defaultdict(list)
    for name, (master, position) in cells.items():
        for index, (_, pattern, _) in enumerate(CONES):
            if pattern.match(name):
                if position is None:
                    raise InputError(f"{path}: endpoint {name} is not placed")
                found[index].append(position)
    for index, (label, _, _) in enumerate(CONES):
        if required and not found[index]:
            raise InputError(f"{path}: no endpoint register of the {label} cone")
    return found


# SPARES
PLAN_LINE = re.compile(r"^(\d+) (standard|large|apb) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)$")


def read_plan(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    spares = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = PLAN_LINE.match(line.strip())
        if not match:
            raise InputError(f"{path}:{number}: cannot parse: {line}")
        cluster, cluster_kind, x, y, cell, master = match.groups()
        spares.append({"cluster": int(cluster), "cluster_kind": cluster_kind,
                       "point": (float(x), float(y)), "cell": cell, "master": master})
    if not spares:
        raise InputError(f"{path}: no spare cells")
    return spares


def spare_kind(spare):
    kind = kind_of(spare["master"])
    if kind == "conb":
        return "tie"
    if FLOP.match(kind):
        return "pclk flop" if spare["cluster_kind"] == "apb" else "flop"
    if kind in SPARE_GATES:
        return kind
    raise InputError(f"spare {spare['cell']} is a {spare['master']}, which no rebuild uses")


def place_spares(spares, cells, path):
    """Spare positions from a placed DEF, or the lattice points without one."""
    for spare in spares:
        spare["kind"] = spare_kind(spare)
        if cells is None:
            spare["position"] = spare["point"]
            continue
        if spare["cell"] not in cells:
            raise InputError(f"{path}: no spare cell {spare['cell']}")
        master, position = cells[spare["cell"]]
        if master != spare["master"] or position is None:
            raise InputError(f"{path}: {spare['cell']} is {master}, placed {position}")
        spare["position"] = position


def assign(demands, spares, reach):
    """A free spare for every demand (cone, kind, anchor). The first pass
    takes exact kinds within reach, the second the nearest that serves."""
    free = defaultdict(list)
    for spare in spares:
        free[spare["kind"]].append(spare)
    taken = []
    left = []
    for second in (False, True):
        for cone, kind, anchor in (left if second else demands):
            pool = [spare for stand_in in (accepts(kind) if second else [kind]) for spare in free[stand_in]]
            if not second:
                pool = [spare for spare in pool if distance(spare["position"], anchor) <= reach]
            if not pool:
                if not second:
                    left.append((cone, kind, anchor))
                continue
            best = min(pool, key=lambda spare: (distance(spare["position"], anchor),
                                                accepts(kind).index(spare["kind"]), spare["cell"]))
            free[best["kind"]].remove(best)
            taken.append((cone, kind, best, distance(best["position"], anchor)))
    served = Counter(kind for _, kind, _, _ in taken)
    wanted = Counter(kind for _, kind, _ in demands)
    return taken, wanted - served


def feasible(wanted, available):
    """Whether the spares serve every wanted kind, stand-ins included (max flow)."""
    kinds = sorted(wanted)
    spares = sorted(available)
    residual = defaultdict(int)
    for kind in kinds:
        residual[("source", ("want", kind))] = wanted[kind]
        for spare in accepts(kind):
            if available.get(spare):
                residual[(("want", kind), ("have", spare))] = sum(wanted.values())
    for spare in spares:
        residual[(("have", spare), "sink")] = available[spare]
    edges = defaultdict(set)
    for start, end in list(residual):
        edges[start].add(end)
        edges[end].add(start)
    flow = 0
    while True:
        parent = {"source": None}
        queue = ["source"]
        while queue and "sink" not in parent:
            node = queue.pop(0)
            for following in edges[node]:
                if following not in parent and residual[(node, following)] > 0:
                    parent[following] = node
                    queue.append(following)
        if "sink" not in parent:
            return flow == sum(wanted.values())
        path = []
        node = "sink"
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        step = min(residual[edge] for edge in path)
        for start, end in path:
            residual[(start, end)] -= step
            residual[(end, start)] += step
        flow += step


def largest_change(available, need, total):
    """Cells of the largest change with the mix of release 1.3 that the spares
    serve, and the kind that stops a larger one."""
    def scaled(cells):
        return Counter({kind: math.ceil(count * cells / total) for kind, count in need.items()})

    cells = 0
    while feasible(scaled(cells + 1), available):
        cells += 1
    wanted = scaled(cells + 1)
    for kind in sorted(wanted, key=lambda k: len(accepts(k))):
        if wanted[kind] > sum(available.get(spare, 0) for spare in accepts(kind)):
            return cells, kind
    return cells, "gates"


# REPORT
def table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip()
             for line in [headings] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Spare cell capacity against the release 1.3 change.")
    parser.add_argument("--before", required=True, help="release 1.2 DEF")
    parser.add_argument("--after", required=True, help="release 1.3 DEF")
    parser.add_argument("--plan", required=True, help="spare plan (cluster kind x y cell master)")
    parser.add_argument("--spares-def", help="DEF with the spares placed (lattice points without it)")
    parser.add_argument("--base", help="base DEF for registers and units (default: --spares-def)")
    parser.add_argument("--reach", type=float, default=200.0, help="unbuffered reach, um")
    parser.add_argument("--far", type=float, default=400.0, help="reach with one spare buffer, um")
    options = parser.parse_args()

    check_substitutes()
    base_path = options.base or options.spares_def
    if base_path is None:
        raise InputError("no base DEF: give --base or --spares-def")

    # RELEASE 1.3 CHANGE
    added, after = added_cells(options.before, options.after)
    cones, sources = cone_of_cells(added, options.after)
    kinds = Counter(kind_of(master) for master, _ in added.values())
    needs = {cell: spare_need(master) for cell, (master, _) in added.items()}
    total_need = Counter()
    for need in needs.values():
        total_need.update(need)
    old_ends = endpoints(after, options.after)

    # BASE AND SPARES
    base = read_components(base_path)
    if options.spares_def is None:
        spares_cells = None
    elif options.spares_def == base_path:
        spares_cells = base
    else:
        spares_cells = read_components(options.spares_def)
    spares = read_plan(options.plan)
    place_spares(spares, spares_cells, options.spares_def)
    # A base older than release 1.3 lacks the markers, which then stand
    # where release 1.3 placed them.
    new_ends = endpoints(base, base_path, required=False)
    anchors = {}
    for index, (label, _, _) in enumerate(CONES):
        if new_ends[index]:
            anchors[index] = centroid(new_ends[index])
        elif label != "markers":
            raise InputError(f"{base_path}: no endpoint register of the {label} cone")
        else:
            anchors[index] = centroid(old_ends[index])
            print(f"note: the {label} endpoint is not in {base_path}, taken from {options.after}")

    # ASSIGNMENT
    # A buffer goes beside the far register it isolates, as in release 1.3,
    # and every other cell towards its cone's endpoint.
    demands = []
    for cell in sorted(added, key=lambda name: (cones[name], name)):
        anchor = anchors[cones[cell]]
        if cell in sources and sources[cell] in base and base[sources[cell]][1]:
            anchor = base[sources[cell]][1]
        for spare, number in needs[cell].items():
            demands.extend([(cones[cell], spare, anchor)] * number)
    taken, missing = assign(demands, spares, options.reach)

    print(f"release 1.3 change: {len(added)} cells added ({options.before} -> {options.after})")
    print(f"spares: {len(spares)} cells in {len({s['cluster'] for s in spares})} clusters from {options.plan}, "
          + (f"placed in {options.spares_def}" if spares_cells is not None else "at their lattice points"))
    print(f"base: {base_path}")
    print()

    rows = []
    for kind in sorted(kinds, key=lambda k: (-kinds[k], k)):
        need = spare_need(CELL_PREFIX + kind + "_1")
        rows.append([kind, kinds[kind], describe(need),
                     ", ".join(f"{n * kinds[kind]} {s}" for s, n in sorted(need.items()))])
    print(table(["cell kind", "cells", "spare rebuild", "spares"], rows))
    print()

    rows = []
    for index, (label, _, _) in enumerate(CONES):
        members = [cell for cell in added if cones[cell] == index]
        buffers = [cell for cell in members if cell in sources]
        flops = [cell for cell in members if "flop" in needs[cell]]
        gates = [cell for cell in members if cell not in buffers and cell not in flops]
        old_anchor = centroid(old_ends[index])
        spread = max((distance(added[cell][1], old_anchor) for cell in gates), default=0.0)
        lengths = [length for cone, _, _, length in taken if cone == index]
        clusters = {spare["cluster"] for cone, _, spare, _ in taken if cone == index}
        rows.append([label, len(gates), len(buffers), len(flops),
                     sum(1 for demand in demands if demand[0] == index), len(clusters),
                     f"{spread:.0f}", f"{max(lengths, default=0):.0f}",
                     sum(1 for length in lengths if length > options.reach),
                     "({:.0f}, {:.0f})".format(*anchors[index])])
    print(table(["cone", "gates", "buffers", "flops", "spares", "clusters", "farthest 1.3",
                 "farthest", f"over {options.reach:.0f}", "endpoint"], rows))
    print()

    used = Counter(spare["kind"] for _, _, spare, _ in taken)
    stock = Counter(spare["kind"] for spare in spares)
    order = GATE_KINDS + ["buf", "flop", "pclk flop", "tie"]
    rows = [[kind, total_need.get(kind, 0), used.get(kind, 0), stock.get(kind, 0)]
            for kind in order if stock.get(kind) or total_need.get(kind)]
    print(table(["spare kind", "needed", "used", "in the base"], rows))
    print()

    farthest = max((length for _, _, _, length in taken), default=0.0)
    beyond = sum(1 for _, _, _, length in taken if length > options.reach)
    print(f"needed {sum(total_need.values())} spares, used {len(taken)}, "
          f"{sum(1 for _, kind, spare, _ in taken if spare['kind'] != kind)} as stand-ins")
    clusters = {spare["cluster"]: spare["cluster_kind"] for _, _, spare, _ in taken}
    print(f"clusters used: {len(clusters)} ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(Counter(clusters.values()).items())) + ")")
    print(f"farthest wire: {farthest:.1f} um (Manhattan, spare to cone endpoint, buffers to their source); "
          f"{beyond} spares over {options.reach:.0f} um")
    reasons = [f"{count} {kind} short" for kind, count in sorted(missing.items())]
    if farthest > options.far:
        reasons.append(f"spares over {options.far:.0f} um")
    print("release 1.3 change on the spares: " + (f"DOES NOT FIT ({', '.join(reasons)})" if reasons else "FITS"))
    print()

    # CAPACITY BY UNIT
    middles = unit_centroids(base, UNITS, base_path)
    for radius in (options.reach, options.far):
        rows = []
        for unit in UNITS:
            near, available = spares_within(spares, unit, middles[unit], radius)
            change, limit = largest_change(available, total_need, len(added))
            rows.append([unit, "({:.0f}, {:.0f})".format(*middles[unit]), len({s["cluster"] for s in near})]
                        + [available.get(kind, 0) for kind in GATE_KINDS]
                        + [available.get("flop", 0), available.get("buf", 0), change, limit])
        print(f"within {radius:.0f} um of the unit's centroid:")
        print(table(["unit", "centroid", "clusters"] + GATE_KINDS + ["flops", "buf", "change", "limit"], rows))
        print()
    return 1 if reasons else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"spare_capacity: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        # Exit 1 means the change does not fit, so a crash must not end with it.
        traceback.print_exc()
        sys.exit(2)
