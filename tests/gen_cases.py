#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import commands as op  # noqa: E402
from model.casefile import case_counts, finish, write_case  # noqa: E402
from model.blocks import LEVEL_SIZES, RUN_SIZES, THREE_BIT, UNARY  # noqa: E402
from model.commands import BlockCommand, ParameterSet  # noqa: E402
from model.encoder import AcSymbol, BlockSpec, Encoder  # noqa: E402
from model.prediction import choose_direction, scale_dc  # noqa: E402
from model.tables import ESCAPE, tables  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases")
TABLES = tables()
CASES = {}


def case(name):
    def register(function):
        CASES[name] = function
        return function
    return register


class Builder:
    """Collects the segments of one case, each encoded from reset."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.segments = []
        self.encoder = None
        self.notes = []

    def segment(self):
        self.close()
        self.encoder = Encoder(TABLES, self.rng)
        return self.encoder

    def close(self):
        if self.encoder is not None:
            self.encoder.status(0)
            self.segments.append(finish(self.encoder))
            self.encoder = None


# CONTENT HELPERS
def sparse_symbols(rng, start, count, level_scale=1.0, run_scale=1.0):
    symbols = []
    position = start
    for number in range(count):
        run = int(rng.expovariate(1.0 / (run_scale * (0.3 + 0.45 * number))))
        if position + run > 63:
            break
        magnitude = 1 + int(rng.expovariate(1.0 / max(0.15, level_scale * (2.2 - 0.35 * number))))
        symbols.append(AcSymbol(run, magnitude if rng.random() < 0.5 else -magnitude))
        position += run + 1
    if symbols:
        symbols[-1].last = 1
    return symbols


def poisson(rng, mean):
    count = 0
    total = rng.expovariate(1.0)
    while total < mean:
        count += 1
        total += rng.expovariate(1.0)
    return count


def small_dc(rng, spread=6.0):
    return int(round(rng.gauss(0, spread)))


def signed(rng, magnitude):
    return -magnitude if rng.random() < 0.5 else magnitude


def random_flags(rng, count, density):
    return [int(rng.random() < density) for _ in range(count)]


def sparse_lines(rng, width, height, rows, invert, lines=6):
    """A plane whose skip coding sends only a few lines."""
    flags = [invert] * (width * height)
    for line in rng.sample(range(height if rows else width), lines):
        for other in range(width if rows else height):
            index = line * width + other if rows else other * width + line
            flags[index] = rng.randint(0, 1)
    return flags


def intra_mb(rng, luma_mean, chroma_mean, acpred, coded_luma=0.9, coded_chroma=0.5):
    specs = []
    for block in range(6):
        chroma = block >= 4
        coded = rng.random() < (coded_chroma if chroma else coded_luma)
        count = poisson(rng, chroma_mean if chroma else luma_mean) if coded else 0
        symbols = sparse_symbols(rng, 1, max(1, count)) if coded else []
        specs.append(BlockSpec(block, dc=small_dc(rng), symbols=symbols, acpred=acpred))
    return specs


def inter_mb(rng, mean, coded=0.6):
    specs = []
    for block in range(6):
        symbols = sparse_symbols(rng, 0, max(1, poisson(rng, mean))) if rng.random() < coded else []
        specs.append(BlockSpec(block, intra=False, symbols=symbols))
    return specs


def mb_header(encoder, rng, specs, quant):
    cbp = sum(1 << (5 - spec.block) for spec in specs if spec.symbols)
    encoder.get(6, cbp)
    encoder.get(1, int(any(spec.acpred for spec in specs)))
    encoder.get(5, quant)


def picture_header(encoder, rng, quant):
    encoder.get(32, 0x0000010D)
    encoder.get(2, 0)
    encoder.get(5, quant)
    encoder.get(3)


def escape_symbol(rng, table, mode, position, last, limit=63):
    """A symbol that needs escape mode 1 or 2, placed at or after position."""
    choices = []
    for run, level, entry_last in table.entries:
        if entry_last != last:
            continue
        if mode == "esc1":
            full = (run, level + table.max_level[(run, last)])
        else:
            full = (run + table.max_run[(level, last)] + 1, level)
        if position + full[0] <= limit and not table.has(full[0], full[1], last):
            choices.append(full)
    if not choices:
        return None
    run, level = rng.choice(choices)
    return AcSymbol(run, signed(rng, level), last, mode)


def sent(encoder, command, spec):
    """A block with the command fields as given, recorded for the sequencer."""
    encoder.block(command, spec)
    encoder.sequencer.record(command.mb_x, command.mb_y, command.kind, bool(command.intra), False, command.left,
                             command.top, command.quant or 1)


# SIZING
def estimate_cycles(segment):
    """Decode cycles at one symbol or bitplane code a cycle, plus 6 a block change and at least 8 a block."""
    cycles = 0
    blocks = iter(segment.output.blocks)
    planes = iter(segment.output.planes)
    for word, (start, end) in zip(segment.commands, segment.output.spans):
        code = op.opcode(word)
        if code == op.BLOCK:
            outcome = next(blocks)
            escapes = sum(1 for symbol in outcome.syntax.symbols if symbol.mode) + int(outcome.syntax.dc_escape)
            cycles += max(8, len(outcome.syntax.symbols) + escapes + 7)
        elif code == op.BITPLANE and word & 3 != 3:
            _, imode, _, flags = next(planes)
            if imode in (1, 2):
                cycles += 4 + len(flags) // 2
            elif imode in (3, 4):
                cycles += 4 + len(flags) // 6 + (end - start) // 8
            else:
                cycles += 4 + end - start
        else:
            cycles += 3
    return cycles


def summary(name, segments, counts, extra=""):
    cycles = sum(estimate_cycles(segment) for segment in segments)
    line = "%s: %d beats, %d commands, %d rows, %d parameter sets, %d segments, about %d cycles%s" % (
        name, counts[0], counts[1], counts[2], counts[3], counts[4], cycles, extra)
    return line


# WORKLOAD
def workload_picture(density, seed):
    rng = random.Random(seed)
    encoder = Encoder(TABLES, rng)
    quant = 6
    encoder.picture(ParameterSet(120, 68, ac_luma=3, ac_chroma=2, ac_inter=0, dc_set=1, level_code=THREE_BIT))
    picture_header(encoder, rng, quant)
    start = encoder.position
    for number in range(150):
        if rng.random() < 0.12:
            quant = max(3, min(10, quant + rng.choice((-2, -1, 1, 2))))
        acpred = rng.random() < 0.4
        specs = intra_mb(rng, density, density / 3.0, acpred)
        mb_header(encoder, rng, specs, quant)
        encoder.macroblock(number % 120, number // 120, quant, specs)
    return encoder, (encoder.position - start) / 150.0


@case("workload")
def workload(builder):
    low, high = 1.0, 20.0
    best = None
    for _ in range(30):
        density = (low + high) / 2
        encoder, bits = workload_picture(density, 1501)
        if best is None or abs(bits - 163) < abs(best[1] - 163):
            best = (density, bits, encoder)
        if abs(bits - 163) < 0.5:
            break
        if bits < 163:
            low = density
        else:
            high = density
    density, bits, encoder = best
    encoder.status(0, clear=True)
    encoder.status(1)
    encoder.status(3)
    builder.encoder = encoder
    builder.notes.append("150 intra macroblocks, %.1f bits a macroblock (symbol density %.3f)" % (bits, density))
    return ", %.1f bits a macroblock" % bits


# HEADERS
@case("headers")
def headers(builder):
    rng = builder.rng
    encoder = builder.segment()
    encoder.picture(ParameterSet(), junk=rng.getrandbits(60))
    for count in range(1, 33):
        encoder.get(count)
    for count in range(1, 33):
        encoder.show(count)
        encoder.get(count)
    for count in range(1, 33):
        encoder.skip(count)
        encoder.show(32)
    for _ in range(4):
        encoder.get(32)
        encoder.get(8)
        encoder.skip(32)
        encoder.show(8)
        encoder.get(rng.randint(1, 31))

    # ALIGN at every offset, and twice in a row
    for offset in list(range(8)) * 2:
        encoder.get(8 + (offset - encoder.position) % 8 or 8)
        encoder.align()
    encoder.align()

    # reads that straddle a beat boundary
    for count in (1, 2, 7, 8, 9, 16, 17, 24, 31, 32):
        for before in (1, count // 2, count - 1):
            if before < 1 or before >= count:
                continue
            gap = (-encoder.position - before) % 128
            while gap:
                step = min(32, gap)
                encoder.skip(step)
                gap -= step
            kind = rng.choice(("get", "show", "skip"))
            if kind == "show":
                encoder.show(count)
                encoder.get(count)
            elif kind == "skip":
                encoder.skip(count)
            else:
                encoder.get(count)

    # ignored fields, unknown opcodes, counters
    for code in (0x0, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF):
        encoder.unknown(code)
        encoder.unknown(code, rng.getrandbits(60))
    encoder.get(13, junk=rng.getrandbits(55) << 5)
    encoder.show(20, junk=rng.getrandbits(55) << 5)
    encoder.skip(5, junk=rng.getrandbits(55) << 5)
    encoder.get(1)
    encoder.align(junk=rng.getrandbits(60))
    for counter in range(4):
        encoder.status(counter)
        encoder.status(counter, junk=rng.getrandbits(58) << 2)

    # random mix
    for _ in range(300):
        choice = rng.random()
        count = rng.randint(1, 32)
        if choice < 0.35:
            encoder.get(count)
        elif choice < 0.6:
            encoder.show(count)
        elif choice < 0.85:
            encoder.skip(count)
        elif choice < 0.95:
            encoder.align()
        else:
            encoder.status(3)

    # one macroblock, so that the counters and rows are not empty
    specs = [BlockSpec(block, dc=small_dc(rng)) for block in range(6)]
    encoder.macroblock(0, 0, 4, specs)
    for counter in (1, 2, 3):
        encoder.status(counter)
    builder.notes.append("ignored fields are set in some PICTURE, GET, SHOW, SKIP, ALIGN, STATUS and unknown commands")


# TABLES
def pack_entries(rng, entries, start, extra=()):
    body = [symbol for symbol in list(extra) + entries if not symbol.last]
    closing = [symbol for symbol in entries if symbol.last]
    rng.shuffle(body)
    rng.shuffle(closing)
    blocks = []
    while body or closing:
        end = closing.pop() if closing else AcSymbol(0, 1, 1)
        room = 64 - start - (end.run + 1)
        taken = []
        for symbol in list(body):
            if symbol.run + 1 <= room and len(taken) < 24:
                taken.append(symbol)
                body.remove(symbol)
                room -= symbol.run + 1
        blocks.append(taken + [end])
    return blocks


def table_symbols(rng, table):
    return [AcSymbol(run, signed(rng, level), last, "plain") for run, level, last in table.entries]


def dc_for_index(rng, index, quant):
    if index == 0:
        return 0, False
    if index == ESCAPE:
        bits = {1: 10, 2: 9}.get(quant, 8)
        return signed(rng, rng.randint(0, (1 << bits) - 1)), True
    if quant == 1:
        magnitude = 4 * index + rng.randint(0, 3) - 3
    elif quant == 2:
        magnitude = 2 * index + rng.randint(0, 1) - 1
    else:
        magnitude = index
    return signed(rng, magnitude), False


def coverage_picture(encoder, rng, parameter_set, intra_mbs):
    """Intra macroblocks that carry every DC index and every intra AC entry, then inter macroblocks."""
    encoder.picture(parameter_set)
    width = parameter_set.width
    luma_table = TABLES.ac[("intra", parameter_set.ac_luma)]
    chroma_table = TABLES.ac[("intra", parameter_set.ac_chroma)]
    inter_table = TABLES.ac[("inter", parameter_set.ac_inter)]
    dc_indexes = [list(range(119)) + [ESCAPE], list(range(119)) + [ESCAPE]]
    for indexes in dc_indexes:
        rng.shuffle(indexes)
    escape = [AcSymbol(0, signed(rng, 300), 0, "esc3")]
    luma_blocks = pack_entries(rng, table_symbols(rng, luma_table), 1, escape) if intra_mbs else []
    chroma_blocks = pack_entries(rng, table_symbols(rng, chroma_table), 1, escape) if intra_mbs else []
    inter_blocks = pack_entries(rng, table_symbols(rng, inter_table), 0, escape)

    count = intra_mbs
    slots = {False: [None] * (4 * count), True: [None] * (2 * count)}
    for chroma, source in ((False, luma_blocks), (True, chroma_blocks)):
        for slot, symbols in zip(rng.sample(range(len(slots[chroma])), len(source)), source):
            slots[chroma][slot] = symbols
    quants = [1, 2, 3, 4, 5, 8, 12, 17, 24, 31]
    for number in range(count):
        quant = quants[number % len(quants)]
        acpred = rng.random() < 0.5
        specs = []
        for block in range(6):
            chroma = block >= 4
            indexes = dc_indexes[int(chroma)]
            index = indexes.pop() if indexes else rng.randint(0, 20)
            dc, forced = dc_for_index(rng, index, quant)
            slot = 2 * number + block - 4 if chroma else 4 * number + block
            symbols = slots[chroma][slot] or []
            specs.append(BlockSpec(block, dc=dc, dc_escape=forced, symbols=symbols, acpred=acpred))
        encoder.get(5, quant)
        encoder.macroblock(number % width, number // width, quant, specs)
    if intra_mbs and any(dc_indexes):
        raise RuntimeError("coverage picture has DC indexes left over")

    position = count
    while inter_blocks:
        specs = [BlockSpec(block, intra=False, symbols=inter_blocks.pop() if inter_blocks else [])
                 for block in range(6)]
        encoder.get(6)
        encoder.macroblock(position % width, position // width, rng.randint(1, 31), specs)
        position += 1


def tile_plane(width, height, values, invert):
    tile_width, tile_height = (2, 3) if height % 3 == 0 and width % 3 else (3, 2)
    flags = [[invert] * width for _ in range(height)]
    values = iter(values)
    for top in range(height % tile_height, height, tile_height):
        for left in range(width % tile_width, width, tile_width):
            value = next(values)
            for bit in range(6):
                flags[top + bit // tile_width][left + bit % tile_width] = ((value >> bit) & 1) ^ invert
    return [flag for line in flags for flag in line]


def dc_sweep_value(index, quant, ones):
    """The differential whose extra bits and sign after the code of index are all 0 or all 1."""
    if index == 0:
        return 0
    if index == ESCAPE:
        magnitude = (1 << {1: 10, 2: 9}[quant]) - 1 if ones else 0
    elif quant == 1:
        magnitude = 4 * index + (3 if ones else 0) - 3
    else:
        magnitude = 2 * index + (1 if ones else 0) - 1
    return -magnitude if ones else magnitude


def dc_sweep_picture(encoder, rng, parameter_set):
    """Every code of both DC tables of the set at quant 1 and 2, its extra bits and sign all 0, then all 1."""
    encoder.picture(parameter_set)
    items = [(index, quant, ones) for index in list(range(1, 119)) + [ESCAPE] for quant in (1, 2) for ones in (0, 1)]
    items += [(0, 1, 0), (0, 2, 0)]
    luma = list(items)
    chroma = list(items)
    rng.shuffle(luma)
    rng.shuffle(chroma)
    number = 0
    while luma or chroma:
        specs = []
        for block in range(6):
            queue = chroma if block >= 4 else luma
            if queue:
                index, quant, ones = queue.pop()
                specs.append(BlockSpec(block, dc=dc_sweep_value(index, quant, ones), dc_escape=index == ESCAPE,
                                       quant=quant, left=0, top=0, corner=0))
        encoder.macroblock(number % parameter_set.width, number // parameter_set.width, 1, specs)
        number += 1


@case("tables")
def tables_case(builder):
    rng = builder.rng
    encoder = builder.segment()
    first = ParameterSet(48, 8, ac_luma=0, ac_chroma=1, ac_inter=0, dc_set=0, level_code=THREE_BIT)
    coverage_picture(encoder, rng, first, 60)
    values = list(range(64))
    rng.shuffle(values)
    encoder.bitplane(0, tile_plane(48, 8, values, 0), 3, 0)
    values.reverse()
    encoder.bitplane(1, tile_plane(48, 8, values, 1), 3, 1)
    for index in (0, 1, 2, 47, 48, 100, 200, 383):
        encoder.flag(0, index)
        encoder.flag(1, index)
    coverage_picture(encoder, rng, ParameterSet(48, 8, ac_luma=2, ac_chroma=3, ac_inter=1, dc_set=1,
                                                  level_code=THREE_BIT), 60)
    coverage_picture(encoder, rng, ParameterSet(48, 8, ac_luma=1, ac_chroma=0, ac_inter=2, dc_set=0,
                                                  level_code=THREE_BIT), 0)
    coverage_picture(encoder, rng, ParameterSet(48, 8, ac_luma=3, ac_chroma=2, ac_inter=3, dc_set=1,
                                                  level_code=THREE_BIT), 0)
    dc_sweep_picture(encoder, rng, ParameterSet(48, 8, ac_luma=2, ac_chroma=1, ac_inter=0, dc_set=0))
    dc_sweep_picture(encoder, rng, ParameterSet(48, 8, ac_luma=0, ac_chroma=3, ac_inter=1, dc_set=1))
    for counter in (1, 2, 3):
        encoder.status(counter)


# ESCAPES
def escape_block(rng, table, start, sizes, modes):
    """Symbols with the given escape modes, closed by a plain or escaped last symbol."""
    level_limit = 1 << sizes[0]
    run_limit = 1 << sizes[1]
    symbols = []
    position = start
    for mode in modes:
        if mode == "esc3":
            run = rng.randint(0, min(run_limit - 1, 4))
            level = rng.choice((level_limit - 1, rng.randint(1, level_limit - 1)))
            symbol = AcSymbol(run, signed(rng, level), 0, "esc3")
        elif mode == "plain":
            run, level, last = rng.choice([entry for entry in table.entries if not entry[2] and entry[0] < 3])
            symbol = AcSymbol(run, signed(rng, level), 0, "plain")
        else:
            symbol = escape_symbol(rng, table, mode, position, 0, 55)
        if symbol is None or position + symbol.run > 62:
            break
        symbols.append(symbol)
        position += symbol.run + 1
    closing = escape_symbol(rng, table, rng.choice(("esc1", "esc2")), position, 1)
    if closing is None or rng.random() < 0.3:
        closing = AcSymbol(0, signed(rng, 1), 1, "plain")
    return symbols + [closing]


def extreme_escapes(rng, table, start):
    """The largest level of mode 1 and the longest run of mode 2."""
    symbols = []
    levels = [(run, 2 * table.max_level[(run, 0)], 0) for run in range(3) if (run, 0) in table.max_level]
    run, level, last = rng.choice(levels)
    symbols.append(AcSymbol(run, signed(rng, level), 0, "esc1"))
    position = start + run + 1
    runs = [(2 * table.max_run[(level, 1)] + 1, level, 1) for level in (1, 2) if (level, 1) in table.max_run]
    runs = [entry for entry in runs if position + entry[0] <= 63]
    if runs:
        run, level, last = max(runs)
        symbols.append(AcSymbol(run, signed(rng, level), 1, "esc2"))
    else:
        symbols.append(AcSymbol(0, 1, 1, "plain"))
    return symbols


# Every ESCLVLSZ value of both codes, with the ESCRUNSZ values in turn. The
# first mode-3 escape of each picture, which reads the sizes, is not in its
# first block, and the later ones in other blocks go without them.
SIZE_SWEEP = [(code, size) for code in (THREE_BIT, UNARY) for size in LEVEL_SIZES[code]]


def size_sweep_picture(encoder, rng, number, code, level_size):
    run_size = RUN_SIZES[number % len(RUN_SIZES)]
    encoder.picture(ParameterSet(120, 68, ac_luma=number % 4, ac_chroma=(number + 1) % 4, ac_inter=(number + 2) % 4,
                                 dc_set=number % 2, level_code=code), escape_sizes=(level_size, run_size))
    largest_level = (1 << level_size) - 1
    largest_run = (1 << run_size) - 1

    def level():
        return signed(rng, rng.choice((1, largest_level, rng.randint(1, largest_level))))

    def run(position):
        return min(63 - position, rng.choice((0, 1, largest_run, rng.randint(0, largest_run))))

    quant = (1, 3, 5, 9, 17, 31)[number % 6]
    table = TABLES.ac[("intra", number % 4)]
    intra = [BlockSpec(0, dc=small_dc(rng)),
             BlockSpec(1, dc=small_dc(rng), symbols=[AcSymbol(0, 1, 0, "plain"),
                                                     AcSymbol(min(60, largest_run), -largest_level, 0, "esc3"),
                                                     AcSymbol(0, level(), 1, "esc3")]),
             BlockSpec(2, dc=small_dc(rng), symbols=[AcSymbol(run(1), level(), 1, "esc3")]),
             BlockSpec(3, dc=small_dc(rng), symbols=escape_block(rng, table, 1, (level_size, run_size),
                                                                  ["esc3", "esc1", "esc3", "esc2"])),
             BlockSpec(4, dc=small_dc(rng), symbols=[AcSymbol(0, largest_level, 1, "esc3")]),
             BlockSpec(5, dc=small_dc(rng))]
    encoder.get(5, quant)
    encoder.macroblock(2 * number % 120, 1, quant, intra)
    inter = [BlockSpec(0, intra=False, symbols=[AcSymbol(min(63, largest_run), largest_level, 1, "esc3")]),
             BlockSpec(1, intra=False, symbols=[AcSymbol(0, -1, 0, "esc3"), AcSymbol(0, 1, 1, "plain")]),
             BlockSpec(2, intra=False, symbols=[AcSymbol(run(2), level(), 0, "esc3"),
                                                AcSymbol(1, level(), 1, "esc3")]),
             BlockSpec(3, intra=False), BlockSpec(4, intra=False), BlockSpec(5, intra=False)]
    encoder.get(6)
    encoder.macroblock(2 * number % 120 + 1, 1, quant, inter)


@case("escapes")
def escapes(builder):
    rng = builder.rng
    encoder = builder.segment()
    pictures = [
        (ParameterSet(120, 68, ac_luma=0, ac_chroma=1, ac_inter=2, dc_set=0, level_code=THREE_BIT), (11, 6)),
        (ParameterSet(120, 68, ac_luma=2, ac_chroma=3, ac_inter=3, dc_set=1, level_code=UNARY), (4, 3)),
        (ParameterSet(120, 68, ac_luma=1, ac_chroma=0, ac_inter=0, dc_set=0, level_code=UNARY), (7, 4)),
        (ParameterSet(120, 68, ac_luma=3, ac_chroma=2, ac_inter=1, dc_set=1, level_code=THREE_BIT), (9, 5)),
    ]
    mode_lists = [
        ["esc3", "esc1", "esc2", "plain", "esc3"],
        ["esc1", "esc1", "esc3", "esc2", "esc2"],
        ["esc2", "plain", "esc3", "esc1"],
        ["esc3", "esc3", "esc3"],
    ]
    for picture, (parameter_set, sizes) in enumerate(pictures):
        encoder.picture(parameter_set, escape_sizes=sizes)
        encoder.get(8)
        luma = TABLES.ac[("intra", parameter_set.ac_luma)]
        chroma = TABLES.ac[("intra", parameter_set.ac_chroma)]
        inter = TABLES.ac[("inter", parameter_set.ac_inter)]
        dc_quants = [1, 1, 2, 2, 3, 9, 31, 4]
        for number in range(8):
            quant = dc_quants[number]
            specs = []
            for block in range(6):
                table = chroma if block >= 4 else luma
                modes = mode_lists[(number + block + picture) % len(mode_lists)]
                if number == 7 and block == 0:
                    symbols = extreme_escapes(rng, table, 1)
                else:
                    symbols = escape_block(rng, table, 1, sizes, modes)
                bits = {1: 10, 2: 9}.get(quant, 8)
                magnitude = rng.choice(((1 << bits) - 1, rng.randint(0, (1 << bits) - 1), rng.randint(1, 30)))
                specs.append(BlockSpec(block, dc=signed(rng, magnitude), dc_escape=True,
                                       symbols=symbols if (number + block) % 3 else [], acpred=bool(number & 1)))
            if number == 0:
                # longest DC escape: code, 10 bits and sign
                specs[0] = BlockSpec(0, dc=-1023 if picture & 2 else 1023, dc_escape=True, symbols=specs[0].symbols)
            encoder.get(5, quant)
            encoder.macroblock(number, 0, quant, specs)
        for number in range(3):
            specs = []
            for block in range(6):
                modes = mode_lists[(number + block) % len(mode_lists)]
                symbols = extreme_escapes(rng, inter, 0) if block == 5 and number == 0 else \
                    escape_block(rng, inter, 0, sizes, modes)
                specs.append(BlockSpec(block, intra=False, symbols=symbols))
            encoder.get(6)
            encoder.macroblock(8 + number, 0, rng.randint(1, 31), specs)
        encoder.status(3)

    for number, (code, level_size) in enumerate(SIZE_SWEEP):
        size_sweep_picture(encoder, rng, number, code, level_size)
    for counter in (1, 2, 3):
        encoder.status(counter)

    # level size 5 by the three-bit code, then a block that keeps the sizes
    encoder = builder.segment()
    encoder.picture(ParameterSet(level_code=THREE_BIT), escape_sizes=(5, 4))
    sent(encoder, BlockCommand(tag=7, block=0, intra=0, coded=1, quant=5), BlockSpec(0, intra=False, symbols=[
        AcSymbol(2, 19, 1, "esc3")]))
    sent(encoder, BlockCommand(tag=8, block=1, intra=0, coded=1, quant=5), BlockSpec(1, intra=False, symbols=[
        AcSymbol(0, -1, 0, "esc3"), AcSymbol(15, 31, 1, "esc3")]))

    # From the core reset the reset set gives the unary code, and the sizes
    # are read again.
    encoder = builder.segment()
    sent(encoder, BlockCommand(tag=7, block=0, intra=0, coded=1, quant=5), BlockSpec(0, intra=False, symbols=[
        AcSymbol(2, 19, 1, "esc3")]))
    encoder.picture(ParameterSet(ac_inter=1, level_code=THREE_BIT), escape_sizes=(3, 6))
    sent(encoder, BlockCommand(tag=9, block=2, intra=0, coded=1, quant=9), BlockSpec(2, intra=False, symbols=[
        AcSymbol(40, -7, 0, "esc3"), AcSymbol(22, 5, 1, "esc3")]))
    builder.notes.append("mode-3 sizes: " + ", ".join(
        "%s %d" % ("three-bit" if code == THREE_BIT else "unary", size) for code, size in SIZE_SWEEP))


# BITPLANES
@case("bitplane")
def bitplane(builder):
    rng = builder.rng
    encoder = builder.segment()
    for plane in (0, 1, 2):
        encoder.flag(plane, rng.randint(0, 100))
    encoder.flag(3, 0)
    encoder.bitplane(3, [], 0, 0)

    sizes = [(1, 1), (2, 1), (1, 3), (3, 2), (4, 3), (5, 6), (7, 5), (11, 9), (16, 12), (29, 17),
             (45, 30), (119, 67), (120, 68)]
    for size_number, (width, height) in enumerate(sizes):
        encoder.picture(ParameterSet(width, height, rng.randint(0, 3), rng.randint(0, 3), rng.randint(0, 3), rng.randint(0, 1)))
        count = width * height
        large = count > 2000
        if not large:
            modes = list(range(7))
        elif width % 2:
            modes = [4, 6]
        else:
            modes = [3, 5]
        decoded = set()
        for mode in modes:
            plane = rng.randint(0, 2)
            decoded.add(plane)
            invert = (mode + size_number) % 2
            density = rng.choice((0.05, 0.95) if large else (0.05, 0.3, 0.5, 0.8, 0.97))
            if mode in (5, 6) and large:
                flags = sparse_lines(rng, width, height, mode == 5, invert)
            else:
                flags = random_flags(rng, count, density)
            encoder.bitplane(plane, flags, mode, invert)
            if mode == 0:
                encoder.flag(plane, count - 1)
                for _ in range(min(count, 4)):
                    encoder.get(1)
            reads = sorted(set([0, count - 1] + [rng.randrange(count) for _ in range(min(count, 6))]))
            for index in reads:
                encoder.flag(plane, index)
            encoder.flag(plane, count)
        for plane in sorted(decoded):
            encoder.flag(plane, rng.randrange(count))
        encoder.flag(rng.randint(0, 2), 8191)
        encoder.flag(3, 0)
        encoder.bitplane(3, [], 0, 0)

    # Planes of the previous picture, then a FLAG after a new BITPLANE of the
    # same plane. A STATUS right behind a PICTURE leaves the bitplane unit idle
    # while the PICTURE clears its planes.
    encoder.picture(ParameterSet(9, 4, 0, 0, 0, 0))
    encoder.status(3)
    for plane in (0, 1, 2):
        encoder.flag(plane, 0)
    for flags in ([1] * 36, [0] * 36, random_flags(rng, 36, 0.5)):
        encoder.bitplane(1, flags, 1, 0)
        encoder.flag(1, 35)
        encoder.flag(1, 17)
    encoder.bitplane(1, [], 0, 1)
    encoder.flag(1, 17)
    encoder.flag(1, 36)
    encoder.bitplane(3, [], 0, 0)
    for plane in (0, 1, 2):
        encoder.flag(plane, 17)
    encoder.macroblock(0, 0, 3, [BlockSpec(block, dc=small_dc(rng)) for block in range(6)])
    for counter in (1, 2, 3):
        encoder.status(counter)

    # a plane decoded at a smaller size leaves the words past its end as they were
    encoder.picture(ParameterSet(60, 34, 1, 2, 3, 0))
    encoder.flag(0, 0)
    encoder.bitplane(0, random_flags(rng, 60 * 34, 0.5), 3, 0)
    for index in (0, 2039, 2040):
        encoder.flag(0, index)
    encoder.picture(ParameterSet(120, 68, 2, 3, 0, 1))
    encoder.status(3)
    for index in (4000, 100, 2039, 2040, 8160):
        encoder.flag(0, index)
    encoder.bitplane(0, sparse_lines(rng, 120, 68, True, 1), 5, 1)
    for index in (4000, 100, 2039, 2040, 8160):
        encoder.flag(0, index)

    # The testbench resets the core alone while this plane decodes, and the
    # next segment reads the planes in the first command after the reset.
    encoder.bitplane(2, random_flags(rng, 120 * 68, 0.2), 2, 0)
    encoder.flag(2, 0)
    encoder = builder.segment()
    encoder.flag(2, 0)
    encoder.flag(0, 4000)
    encoder.picture(ParameterSet(9, 4, 3, 1, 2, 0))
    encoder.bitplane(2, random_flags(rng, 36, 0.5), 4, 1)
    for index in (0, 35, 36):
        encoder.flag(2, index)
    encoder.macroblock(0, 0, 5, [BlockSpec(block, dc=small_dc(rng)) for block in range(6)])
    for counter in (1, 2, 3):
        encoder.status(counter)


# READ-AND-CLEAR OF COUNTER 0
TURNAROUND_SHAPES = [
    (ParameterSet(120, 68, ac_luma=0, ac_chroma=0, ac_inter=0, dc_set=0),
     BlockSpec(0, dc=9, symbols=[AcSymbol(run, level) for run, level in
                                 ((0, 3), (1, -2), (0, 1), (2, 1), (0, -1), (3, 2), (1, 1), (0, -1), (4, 1))]
               + [AcSymbol(2, 1, 1)], left=0, top=0, corner=0), 5),
    (ParameterSet(120, 68, ac_luma=2, ac_chroma=1, ac_inter=3, dc_set=1),
     BlockSpec(2, intra=False, symbols=[AcSymbol(run, level) for run, level in
                                        ((0, -4), (0, 2), (1, 1), (0, 1), (2, -1), (0, 1), (5, 1), (1, -2))]
               + [AcSymbol(3, 1, 1)]), 9),
]


def spanned_turnaround(encoder, spec, quant):
    encoder.status(0, clear=True)
    for x in range(2):
        encoder.macroblock(x, 0, quant, [spec])
    encoder.status(0, clear=True)
    encoder.macroblock(2, 0, quant, [spec])
    encoder.status(0, clear=True)


def split_by_clear(encoder, x, y, quant, specs, split):
    """A macroblock, with a read-and-clear between its second and third block where asked."""
    if split:
        encoder.macroblock(x, y, quant, specs[:2])
        encoder.status(0, clear=True)
        specs = specs[2:]
    encoder.macroblock(x, y, quant, specs)


def clear_behind_results(encoder):
    """Two reads of counter 0 that must agree, the second a read-and-clear behind results that res_ready holds."""
    for counter in (0, 1, 2, 3):
        encoder.status(counter)
    encoder.status(0, clear=True)


def bit_two_on_other_counters(encoder):
    """Bit 2 on counters 1 to 3 between two reads of counter 0, which must agree."""
    encoder.status(0)
    for counter in (1, 2, 3):
        encoder.status(counter, clear=True)
    encoder.status(0)
    encoder.status(1)


# SHORT BLOCKS
@case("shortblk")
def shortblk(builder):
    rng = builder.rng
    encoder = builder.segment()
    encoder.picture(ParameterSet(120, 68, ac_luma=0, ac_chroma=0, ac_inter=0, dc_set=0))
    encoder.status(0, clear=True)
    picture_header(encoder, rng, 5)
    width = 40

    # only Y0 coded, with left prediction, then without
    for row, keep_left in ((0, True), (1, False)):
        for x in range(width):
            acpred = rng.random() < 0.5
            specs = []
            for block in range(6):
                symbols = sparse_symbols(rng, 1, rng.randint(25, 50), 1.5, 0.08) if block == 0 else []
                spec = BlockSpec(block, dc=small_dc(rng, 20), symbols=symbols, acpred=acpred)
                if not keep_left:
                    spec.left = 0
                    spec.corner = 0
                specs.append(spec)
            encoder.get(5, 5)
            encoder.macroblock(x, row, 5, specs)
        if row == 0:
            bit_two_on_other_counters(encoder)

    # luma coded, DC-only chroma, with a read-and-clear between two blocks of one macroblock
    for x in range(width):
        specs = intra_mb(rng, 4.0, 0.0, rng.random() < 0.5, coded_luma=1.0, coded_chroma=0.0)
        encoder.get(5, 6)
        if x == width // 2:
            encoder.macroblock(x, 2, 6, specs[:4])
            encoder.status(0, clear=True)
            encoder.macroblock(x, 2, 6, specs[4:])
        else:
            encoder.macroblock(x, 2, 6, specs)
    encoder.status(0)

    # a DC and one AC at row 1, column 1, predicted from the left, then from the top
    for row, keep_left in ((3, True), (4, False)):
        for x in range(width):
            specs = []
            for block in range(6):
                spec = BlockSpec(block, dc=small_dc(rng, 10), symbols=[AcSymbol(4, signed(rng, rng.randint(1, 3)), 1)],
                                 acpred=True)
                if keep_left:
                    spec.top = 0
                    spec.corner = 0
                else:
                    spec.left = 0
                    spec.corner = 0
                specs.append(spec)
            encoder.get(5, 7)
            encoder.macroblock(x, row, 7, specs)

    # DC-only blocks that take a first column from the left, so only column 0 holds values below row 0
    for x in range(width):
        specs = []
        for block in range(6):
            symbols = first_column_symbols([signed(rng, rng.randint(1, 20)) for _ in range(7)]) if x == 0 else []
            specs.append(BlockSpec(block, dc=small_dc(rng, 10), symbols=symbols, acpred=x > 0, top=0, corner=0))
        encoder.get(5, 7)
        encoder.macroblock(x, 5, 7, specs)
    encoder.status(0, clear=True)
    for counter in (1, 2, 3):
        encoder.status(counter)

    # Each segment starts from a core reset with three blocks of one shape, so
    # the first read-and-clear holds one turnaround between adjacent blocks and
    # the second one the turnaround across the first.
    for parameter_set, spec, quant in TURNAROUND_SHAPES:
        encoder = builder.segment()
        encoder.picture(parameter_set)
        spanned_turnaround(encoder, spec, quant)


# INTER PICTURES
@case("inter")
def inter(builder):
    rng = builder.rng
    encoder = builder.segment()
    for ac_inter in range(4):
        width = 12
        parameter_set = ParameterSet(width, 2, ac_luma=rng.randint(0, 3), ac_chroma=rng.randint(0, 3),
                                     ac_inter=ac_inter, dc_set=ac_inter & 1, level_code=THREE_BIT)
        encoder.picture(parameter_set)
        picture_header(encoder, rng, 5)
        skipped = [int(rng.random() < 0.15) for _ in range(2 * width)]
        encoder.bitplane(0, skipped, rng.choice((1, 2, 3, 4)), rng.randint(0, 1))
        for number in range(2 * width):
            x, y = number % width, number // width
            encoder.flag(0, number)
            if skipped[number]:
                continue
            quant = rng.randint(2, 12)
            choice = rng.random()
            if choice < 0.35:
                specs = intra_mb(rng, 4.0, 1.0, rng.random() < 0.5)
            elif choice < 0.5:
                specs = [BlockSpec(block, intra=False) for block in range(6)]
            else:
                specs = inter_mb(rng, 4.0)
                if choice > 0.9:
                    for block in rng.sample(range(6), 2):
                        specs[block] = BlockSpec(block, dc=small_dc(rng), symbols=sparse_symbols(rng, 1, 3),
                                                 acpred=rng.random() < 0.5)
            if rng.random() < 0.2 and not specs[0].intra:
                specs[0].symbols = [AcSymbol(rng.randint(0, 10), signed(rng, rng.randint(40, 400)), 1)]
            encoder.get(8)
            encoder.get(5, quant)
            encoder.macroblock(x, y, quant, specs)
        encoder.status(1)
    for counter in (2, 3):
        encoder.status(counter)


# EDGES
def plain_dc_block(block, dc, quant, symbols=(), acpred=False):
    """A block with its availability cleared, so its DC is its differential."""
    return BlockSpec(block, dc=dc, dc_escape=abs(dc) > {1: 472, 2: 236}.get(quant, 118), symbols=list(symbols),
                     acpred=acpred, quant=quant, left=0, top=0, corner=0)


def raster_symbols(values, scan="intra_zigzag", last=True):
    """Symbols that put values (raster index to value) at their places in the given intra scan."""
    order = TABLES.scans[scan]
    places = sorted((order.index(raster), value) for raster, value in values.items() if value)
    symbols = []
    previous = 0
    for position, value in places:
        symbols.append(AcSymbol(position - previous - 1, value, 0, "esc3" if abs(value) > 40 else "auto"))
        previous = position
    if symbols and last:
        symbols[-1].last = 1
    return symbols


def first_row_symbols(values, scan="intra_zigzag"):
    return raster_symbols(dict(zip(range(1, 8), values)), scan)


def first_column_symbols(values, scan="intra_zigzag"):
    return raster_symbols(dict(zip(range(8, 64, 8), values)), scan)


def scaled_direction_case(rng):
    """Neighbour DCs and quantizers where scaling turns the prediction direction around."""
    while True:
        quants = [rng.choice((1, 2, 3, 5, 9, 14, 20, 27, 31)) for _ in range(4)]
        dcs = [rng.randint(-200, 200) for _ in range(3)]
        quant = quants[3]
        plain = choose_direction(dcs[0], dcs[1], dcs[2])[0]
        scaled = choose_direction(*(scale_dc(value, q, quant) for value, q in zip(dcs, quants)))[0]
        limits = [{1: 1023, 2: 511}.get(q, 255) for q in quants]
        if plain != scaled and all(abs(value) <= limit for value, limit in zip(dcs, limits)):
            return quants, dcs


def narrow_picture(encoder, rng, width, patterns, rows):
    """Intra macroblocks that send only the given blocks, each pattern for a few rows, mostly with AC prediction."""
    y = 0
    for pattern in patterns:
        for _ in range(rows):
            for x in range(width):
                quant = rng.choice((1, 2, 3, 5, 9, 17, 31))
                specs = []
                for block in pattern:
                    symbols = sparse_symbols(rng, 1, 1 + poisson(rng, 3.0), 2.0)
                    specs.append(BlockSpec(block, dc=small_dc(rng, 40 if quant < 3 else 15), symbols=symbols,
                                           acpred=rng.random() < 0.85))
                encoder.macroblock(x, y, quant, specs)
            y += 1


@case("edges")
def edges(builder):
    rng = builder.rng
    encoder = builder.segment()

    # picture corners
    encoder.picture(ParameterSet(120, 68, ac_luma=1, ac_chroma=3, ac_inter=2, dc_set=1))
    for x, y in ((0, 0), (119, 0), (118, 66), (119, 66), (118, 67), (119, 67), (0, 67), (1, 67)):
        quant = rng.randint(1, 31)
        encoder.get(5, quant)
        encoder.macroblock(x, y, quant, intra_mb(rng, 5.0, 2.0, True))
    encoder.bitplane(2, sparse_lines(rng, 120, 68, True, 0, 3), 5, 0)
    for index in (0, 119, 120, 8039, 8040, 8159, 8160):
        encoder.flag(2, index)

    # width 1: every macroblock predicts from the one decoded just before it
    encoder.picture(ParameterSet(1, 68, ac_luma=2, ac_chroma=0, ac_inter=1, dc_set=0))
    encoder.bitplane(0, random_flags(rng, 68, 0.5), 3, 1)
    encoder.bitplane(1, random_flags(rng, 68, 0.3), 4, 0)
    for y in range(12):
        quant = rng.choice((2, 4, 7, 31))
        encoder.flag(0, y)
        encoder.get(5, quant)
        encoder.macroblock(0, y, quant, intra_mb(rng, 3.0, 1.0, rng.random() < 0.7))
    encoder.flag(1, 67)
    encoder.flag(1, 68)

    # quantizers that differ between neighbours
    encoder.picture(ParameterSet(120, 68, ac_luma=0, ac_chroma=2, ac_inter=3, dc_set=1))
    quants = [1, 31, 2, 17, 3, 4, 5, 30, 1, 8, 2, 27]
    for row in range(2):
        for x, quant in enumerate(quants[row * 3:] + quants[:row * 3]):
            specs = intra_mb(rng, 5.0, 3.0, True, 1.0, 1.0)
            for spec in specs:
                spec.dc = small_dc(rng, 40 if quant < 3 else 15)
            encoder.get(5, quant)
            encoder.macroblock(x, row, quant, specs)

    # direction turned by scaling: Y0, Y1 and Y2 with their own quantizers feed Y3
    for number in range(6):
        block_quants, dcs = scaled_direction_case(rng)
        corner, top, left = dcs[1], dcs[2], dcs[0]
        row_values = [signed(rng, rng.randint(1, 30)) for _ in range(7)]
        column_values = [signed(rng, rng.randint(1, 30)) for _ in range(7)]
        specs = [plain_dc_block(0, corner, block_quants[1]),
                 plain_dc_block(1, top, block_quants[2], first_row_symbols(row_values)),
                 plain_dc_block(2, left, block_quants[0], first_column_symbols(column_values)),
                 BlockSpec(3, dc=small_dc(rng), symbols=sparse_symbols(rng, 1, 2), acpred=True, quant=block_quants[3])]
        encoder.macroblock(20 + number, 5, block_quants[3], specs)

    # saturation at both ends, by scaling and by sums
    encoder.picture(ParameterSet(120, 68, ac_luma=3, ac_chroma=3, ac_inter=0, dc_set=0, level_code=THREE_BIT))
    for sign in (-1, 1):
        first = 30 if sign < 0 else 34
        big = [sign * 2047] * 7
        specs = [plain_dc_block(0, sign * 255, 31, first_row_symbols(big)),
                 plain_dc_block(1, sign * 255, 31, first_row_symbols(big)),
                 plain_dc_block(2, sign * 255, 31, first_column_symbols(big)),
                 BlockSpec(3, dc=sign * 1000, dc_escape=True, symbols=first_row_symbols([sign * 5] * 7, "intra_horizontal"),
                           acpred=True, quant=1),
                 plain_dc_block(4, sign * 1023, 1),
                 plain_dc_block(5, sign * 1023, 1)]
        encoder.macroblock(first, 10, 1, specs)
        for x in (first + 1, first + 2):
            specs = [BlockSpec(block, dc=sign * 1023, dc_escape=True, acpred=True, top=0, corner=0,
                               symbols=first_column_symbols([sign * 2047] * 7, "intra_vertical")) for block in range(6)]
            encoder.macroblock(x, 10, 1, specs)

    # errors: run past 63 and escape after escape, each followed by a realignment
    error_blocks = [
        BlockSpec(0, dc=5, symbols=[AcSymbol(40, 1), AcSymbol(30, -2, 1)]),
        BlockSpec(1, dc=-5, symbols=[AcSymbol(63, 100, 1, "esc3")]),
        BlockSpec(2, dc=7, symbols=[AcSymbol(2, 3), AcSymbol(0, 1, 0, "esc1_esc")]),
        BlockSpec(3, dc=-7, symbols=[AcSymbol(0, 1, 0, "esc2_esc")]),
        BlockSpec(4, intra=False, symbols=[AcSymbol(0, 1)] * 64 + [AcSymbol(0, 1, 1)]),
        BlockSpec(5, intra=False, symbols=[AcSymbol(1, 2), AcSymbol(0, 1, 0, "esc1_esc")]),
        BlockSpec(0, intra=False, symbols=[AcSymbol(0, -1, 0, "esc2_esc")]),
        BlockSpec(1, intra=False, symbols=[AcSymbol(50, 3, 0, "esc3"), AcSymbol(20, 1, 1, "esc3")]),
    ]
    for number, spec in enumerate(error_blocks):
        if spec.intra:
            spec.left = spec.top = spec.corner = 0
        encoder.macroblock(40 + number, 20, 6, [spec])
        encoder.status(2)
        encoder.align()
        encoder.get(32, 0x0000010D)
    full = [AcSymbol(0, signed(rng, rng.randint(1, 3))) for _ in range(63)]
    full[-1].last = 1
    encoder.macroblock(50, 20, 6, [BlockSpec(0, dc=1, symbols=full, left=0, top=0, corner=0),
                                   BlockSpec(1, intra=False, symbols=[AcSymbol(63, 9, 1, "esc3")])])
    for counter in (1, 2, 3):
        encoder.status(counter)

    # block 6 and 7 are Cr, quant 0 is 1
    encoder.picture(ParameterSet(120, 68, ac_luma=0, ac_chroma=1, ac_inter=0, dc_set=1))
    specs = intra_mb(rng, 3.0, 2.0, True)
    specs[5].block = 6
    encoder.macroblock(0, 0, 4, specs)
    specs = intra_mb(rng, 3.0, 2.0, True)
    specs[5].block = 7
    encoder.macroblock(1, 0, 4, specs)
    encoder.macroblock(2, 0, 4, intra_mb(rng, 3.0, 2.0, True))
    encoder.macroblock(3, 0, 0, [plain_dc_block(block, small_dc(rng, 300), 0, sparse_symbols(rng, 1, 3))
                                 for block in range(6)])
    for counter in (1, 2, 3):
        encoder.status(counter)

    # narrow pictures that leave blocks out, so a block's top neighbour is at most three blocks back
    encoder.picture(ParameterSet(1, 68, ac_luma=1, ac_chroma=2, ac_inter=0, dc_set=0))
    narrow_picture(encoder, rng, 1, [(4, 5), (0, 2), (1, 3), (0, 1, 2, 3), (4,), (5,), (0, 2, 4), (1, 3, 5)], 4)
    encoder.picture(ParameterSet(2, 68, ac_luma=3, ac_chroma=0, ac_inter=2, dc_set=1))
    narrow_picture(encoder, rng, 2, [(4,), (0, 2), (5,), (1, 3), (0, 4), (4, 5)], 3)
    for counter in (1, 2, 3):
        encoder.status(counter)

    tied_gradients(builder.segment(), rng)
    no_neighbours(builder.segment(), rng)


def scaled_tie_case(rng):
    """Neighbour DCs and quantizers whose gradients tie only once scaled."""
    while True:
        quants = [rng.choice((1, 2, 3, 5, 9, 14, 20, 27, 31)) for _ in range(4)]
        dcs = [rng.randint(-200, 200) for _ in range(3)]
        scaled = [scale_dc(value, q, quants[3]) for value, q in zip(dcs, quants)]
        limits = [{1: 1023, 2: 511}.get(q, 255) for q in quants]
        if (abs(scaled[1] - scaled[0]) == abs(scaled[1] - scaled[2]) and scaled[0] != scaled[2]
                and abs(dcs[1] - dcs[0]) != abs(dcs[1] - dcs[2])
                and all(abs(value) <= limit for value, limit in zip(dcs, limits))):
            return quants, dcs


def tie_neighbours(rng, left, corner, top, quants=(6, 6, 6)):
    """Y0 to Y2 as corner, top and left of Y3, with a first row and column that show the direction."""
    row_values = [signed(rng, rng.randint(1, 9)) for _ in range(7)]
    column_values = [signed(rng, rng.randint(1, 9)) for _ in range(7)]
    return [plain_dc_block(0, corner, quants[1]),
            plain_dc_block(1, top, quants[2], first_row_symbols(row_values)),
            plain_dc_block(2, left, quants[0], first_column_symbols(column_values))]


def tied_gradients(encoder, rng):
    def under_test(quant=6):
        return BlockSpec(3, dc=small_dc(rng, 3), symbols=sparse_symbols(rng, 1, 4), acpred=True, quant=quant)

    # Y3 sees A = 3 and C = -3 without a corner
    encoder.picture(ParameterSet(4, 4))
    sent(encoder, BlockCommand(tag=0, block=0, quant=4), BlockSpec(0, dc=10))
    sent(encoder, BlockCommand(tag=1, block=1, coded=1, quant=4),
         BlockSpec(1, dc=-3, symbols=[AcSymbol(0, 1, 0, "plain"), AcSymbol(0, -2, 1, "plain")]))
    sent(encoder, BlockCommand(tag=2, block=2, coded=1, quant=4),
         BlockSpec(2, dc=3, symbols=[AcSymbol(1, -1, 0, "plain"), AcSymbol(0, 3, 1, "plain")]))
    sent(encoder, BlockCommand(tag=3, block=3, coded=1, acpred=1, quant=4, left=1, top=1, qleft=4, qtop=4, qcorner=4),
         BlockSpec(3, dc=1, symbols=[AcSymbol(0, 1, 0, "plain"), AcSymbol(0, -1, 1, "plain")]))

    # a corner between the two, equal DCs, and a tie made by scaling
    encoder.macroblock(1, 0, 6, tie_neighbours(rng, 2, 5, 8) + [under_test(),
                                                                plain_dc_block(4, -7, 6, first_row_symbols([3] * 7)),
                                                                plain_dc_block(5, 4, 6)])
    encoder.macroblock(2, 0, 6, tie_neighbours(rng, 6, 6, 6) + [under_test()])
    quants, dcs = scaled_tie_case(rng)
    encoder.macroblock(3, 0, quants[3], tie_neighbours(rng, dcs[0], dcs[1], dcs[2], quants) + [under_test(quants[3])])

    # Cb of (1, 1) between the Cb of (0, 1) and (1, 0), without a corner
    encoder.macroblock(0, 1, 6, [plain_dc_block(block, small_dc(rng), 6) for block in range(4)]
                       + [plain_dc_block(4, 7, 6, first_column_symbols([-2] * 7)), plain_dc_block(5, 1, 6)])
    encoder.macroblock(1, 1, 6, [BlockSpec(4, dc=-1, symbols=[AcSymbol(0, 1), AcSymbol(1, -1, 1)], acpred=True)])


def no_neighbours(encoder, rng):
    def predicted(block):
        return BlockSpec(block, dc=small_dc(rng), symbols=sparse_symbols(rng, 1, 8), acpred=True)

    # the first block after the core reset
    sent(encoder, BlockCommand(tag=0, block=0, coded=1, acpred=1, quant=3),
         BlockSpec(0, dc=5, symbols=[AcSymbol(0, 1, 0, "plain"), AcSymbol(0, -2, 0, "plain"),
                                     AcSymbol(0, 3, 1, "plain")]))

    # beside inter blocks and at the picture's edges
    encoder.picture(ParameterSet(3, 2, ac_luma=1, ac_chroma=2, ac_inter=3, dc_set=1))
    encoder.macroblock(0, 0, 5, [BlockSpec(0, intra=False, symbols=sparse_symbols(rng, 0, 3))]
                       + [predicted(block) for block in range(1, 6)])
    encoder.macroblock(1, 0, 5, inter_mb(rng, 3.0, 0.8))
    encoder.macroblock(2, 0, 9, [predicted(block) for block in range(6)])
    encoder.macroblock(0, 1, 9, [predicted(block) for block in range(6)])
    encoder.macroblock(1, 1, 9, [BlockSpec(0, acpred=True, left=0, top=0, corner=0)])


# APB AND PARAMETER SETS
APB_SETS = [
    (ParameterSet(45, 30, ac_luma=1, ac_chroma=2, ac_inter=3, dc_set=1, level_code=THREE_BIT), (4, 3)),
    (ParameterSet(1, 1, ac_luma=3, ac_chroma=0, ac_inter=1, dc_set=0, level_code=UNARY), (7, 4)),
    (ParameterSet(120, 1, ac_luma=2, ac_chroma=1, ac_inter=0, dc_set=1, level_code=THREE_BIT), (10, 5)),
    (ParameterSet(7, 9, ac_luma=0, ac_chroma=3, ac_inter=2, dc_set=0, level_code=UNARY), (5, 6)),
    (ParameterSet(1, 68, ac_luma=3, ac_chroma=3, ac_inter=3, dc_set=1, level_code=UNARY), (8, 3)),
    (ParameterSet(120, 68, ac_luma=1, ac_chroma=0, ac_inter=2, dc_set=0, level_code=THREE_BIT), (11, 4)),
]


def set_dependent_picture(encoder, rng, parameter_set, sizes, macroblocks, clears=False):
    encoder.picture(parameter_set, escape_sizes=sizes)
    count = parameter_set.width * parameter_set.height
    picture_header(encoder, rng, 5)
    plane = rng.randint(0, 2)
    if clears:
        encoder.status(0, clear=True)
    encoder.bitplane(plane, random_flags(rng, count, 0.4), rng.choice((1, 2, 3, 4, 5, 6)), rng.randint(0, 1))
    for index in (0, count - 1, count, rng.randrange(count)):
        encoder.flag(plane, index)
    if clears:
        encoder.status(0, clear=True)
    level_limit = 1 << sizes[0]
    for number in range(macroblocks):
        quant = rng.randint(1, 12)
        specs = intra_mb(rng, 5.0, 2.0, rng.random() < 0.5)
        specs[number % 4].symbols = [AcSymbol(rng.randint(0, 5), signed(rng, rng.randint(1, level_limit - 1)), 1, "esc3")]
        specs[4].dc_escape = True
        encoder.get(5, quant)
        encoder.macroblock(number, 0, quant, specs)
    encoder.get(6)
    encoder.macroblock(macroblocks, 0, 7, inter_mb(rng, 5.0, 0.8))
    return plane


@case("apb")
def apb(builder):
    rng = builder.rng
    encoder = builder.segment()
    # The testbench holds the FLAGs behind the last BITPLANE until an APB reset
    # alone has passed, so that reset falls between two read-and-clears.
    for number, (parameter_set, sizes) in enumerate(APB_SETS):
        set_dependent_picture(encoder, rng, parameter_set, sizes, 6, number == len(APB_SETS) - 1)
    for counter in (1, 2, 3):
        encoder.status(counter)
    builder.notes.append("parameter sets, SIZE and CODING: " + ", ".join(
        "%08x %08x" % (item.size_word(), item.coding_word()) for item, _ in APB_SETS))


# RESETS
@case("resets")
def resets(builder):
    rng = builder.rng
    plane = 0
    for number in range(48):
        encoder = builder.segment()
        # the testbench resets the core alone, mid-traffic, ahead of segments 3, 7, 11 and so on
        if number % 4 == 3:
            encoder.flag(plane, 0)
        encoder.status(0, clear=True)
        pictures = 2 if number % 3 == 2 else 1
        for _ in range(pictures):
            parameter_set = ParameterSet(rng.randint(1, 20), rng.randint(1, 12), rng.randint(0, 3),
                                         rng.randint(0, 3), rng.randint(0, 3), rng.randint(0, 1), rng.randint(0, 1))
            sizes = (rng.choice(LEVEL_SIZES[parameter_set.level_code]), rng.choice(RUN_SIZES))
            plane = set_dependent_picture(encoder, rng, parameter_set, sizes, 1)
        # the core reset alone or both resets follow segments 0, 1, 8, 9 and so on
        if number % 8 < 2:
            encoder.status(0, clear=True)
        for counter in (1, 2, 3):
            encoder.status(counter)


# STALLS
@case("stalls")
def stalls(builder):
    rng = builder.rng
    encoder = builder.segment()
    encoder.picture(ParameterSet(20, 4, ac_luma=2, ac_chroma=1, ac_inter=3, dc_set=1, level_code=THREE_BIT),
                    escape_sizes=(10, 6))
    picture_header(encoder, rng, 4)
    encoder.bitplane(0, random_flags(rng, 80, 0.4), 3, 0)
    for number in range(40):
        x, y = number % 20, number // 20
        quant = rng.randint(2, 14)
        specs = intra_mb(rng, 6.0, 2.0, rng.random() < 0.5)
        if number % 7 == 3:
            specs[1].symbols = [AcSymbol(2, signed(rng, 900), 0, "esc3"), AcSymbol(0, 1, 1)]
        encoder.flag(0, number)
        encoder.get(5, quant)
        split_by_clear(encoder, x, y, quant, specs, number % 10 == 5)
        if number % 5 == 3:
            clear_behind_results(encoder)
    encoder.picture(ParameterSet(20, 4, ac_luma=0, ac_chroma=3, ac_inter=0, dc_set=0))
    encoder.bitplane(1, random_flags(rng, 80, 0.2), 6, 1)
    for number in range(40):
        x, y = number % 20, number // 20
        quant = rng.randint(2, 14)
        specs = inter_mb(rng, 5.0) if rng.random() < 0.6 else intra_mb(rng, 4.0, 1.0, True)
        encoder.show(16)
        encoder.get(rng.randint(1, 16))
        encoder.get(5, quant)
        split_by_clear(encoder, x, y, quant, specs, number % 10 == 5)
        if number % 5 == 3:
            clear_behind_results(encoder)

    # long blocks for the stretch in which only coef_ready stalls
    encoder.picture(ParameterSet(20, 4, ac_luma=3, ac_chroma=2, ac_inter=1, dc_set=0))
    for number in range(24):
        quant = rng.randint(2, 8)
        specs = [BlockSpec(block, dc=small_dc(rng), symbols=sparse_symbols(rng, 1, rng.randint(8, 40), 1.5, 0.08),
                           acpred=rng.random() < 0.5) for block in range(6)]
        encoder.get(5, quant)
        encoder.macroblock(number % 20, number // 20, quant, specs)
    for counter in (1, 2, 3):
        encoder.status(counter)


# CYCLE TIMING
# Every segment starts from a core reset with one parameter set, so the
# testbench can hold each result and row to the cycle of its table.
def word_block(block, dc, words, **fields):
    """A block whose rows 0 to words - 1 hold a value, so it takes that many FIFO words."""
    values = {8 * row + 1: row for row in range(1, words)}
    symbols = raster_symbols(values) if values else []
    fields.setdefault("left", 0)
    fields.setdefault("top", 0)
    fields.setdefault("corner", 0)
    return BlockSpec(block, dc=dc, symbols=symbols, **fields)


def timing_segment(builder, width=120):
    encoder = builder.segment()
    encoder.picture(ParameterSet(width, 68, ac_luma=0, ac_chroma=1, ac_inter=2, dc_set=0))
    return encoder


# Y0 takes bank 0, Y1 bank 1 and Y2 bank 2. Y2 is placed while Y0 still has
# three words left, and its last word must go ahead of Y0's, so that Cb,
# which waits for a bank, takes bank 2.
BANK_RACES = [(5, 1, 2, 1), (5, 2, 1, 1), (5, 2, 2, 2), (6, 2, 2, 2), (7, 2, 1, 2)]


def bank_race(builder, words):
    encoder = timing_segment(builder)
    specs = [word_block(block, dc, count) for block, (dc, count) in enumerate(zip((3, 2, -2, 1), words))]
    specs += [word_block(4, 1, 1), word_block(5, -1, 1)]
    encoder.macroblock(0, 0, 5, specs)
    encoder.status(0)


# The neighbours are DC-only blocks without neighbours of their own. GETs
# between them and the block under test let the output drain, so that the
# block's first row shows when its prediction was ready. A neighbour
# quantizer that differs from the block's own takes a DC pass through the
# lanes, one that equals it does not.
SCALED_NEIGHBOURS = ("left", "top", "corner", "stored top", "chroma left")
DRAIN_READS = 24


def plain_block(block, dc, quant=None):
    return BlockSpec(block, dc=dc, quant=quant, left=0, top=0, corner=0)


def block_under_test(block, dc, predicted, **flags):
    if not predicted:
        return BlockSpec(block, dc=dc, **flags)
    symbols = [AcSymbol(0, 2), AcSymbol(1, -1), AcSymbol(2, 1, 1)]
    return BlockSpec(block, dc=dc, symbols=symbols, acpred=True, **flags)


def apart(encoder, x, y, quant, specs):
    for number, spec in enumerate(specs):
        if number:
            encoder.get(8)
        encoder.macroblock(x, y, quant, [spec])


def scaled_neighbour(builder, kind, neighbour_quant, predicted):
    quant = 7
    encoder = timing_segment(builder, width=1 if kind == "stored top" else 120)
    if kind == "left":
        encoder.macroblock(0, 0, quant, [plain_block(0, 5, neighbour_quant)])
        under_test = (0, 0, block_under_test(1, 3, predicted, top=0, corner=0))
    elif kind == "top":
        apart(encoder, 0, 0, quant, [plain_block(0, 5, neighbour_quant), plain_block(1, -4)])
        under_test = (0, 0, block_under_test(2, 3, predicted, left=0, corner=0))
    elif kind == "corner":
        apart(encoder, 0, 0, quant, [plain_block(0, 5, neighbour_quant), plain_block(1, -4), plain_block(2, 8)])
        under_test = (0, 0, block_under_test(3, 3, predicted))
    elif kind == "stored top":
        apart(encoder, 0, 0, neighbour_quant, [plain_block(block, 3 - 2 * block) for block in range(4)])
        under_test = (0, 1, block_under_test(0, 3, predicted))
    else:
        encoder.macroblock(0, 0, neighbour_quant, [plain_block(4, 6)])
        under_test = (1, 0, block_under_test(4, -3, predicted))
    for _ in range(DRAIN_READS):
        encoder.get(8)
    x, y, spec = under_test
    encoder.macroblock(x, y, quant, [spec])
    encoder.status(0)


# A long Y0 fills the command queue, then DC-only blocks follow back to back.
# Y3 is predicted from Y2 alone. A DC pass puts off Y3's placement, so Y0's
# last words are written without a break.
def dc_only_macroblock(builder, neighbour_quant):
    encoder = timing_segment(builder)
    lead = [AcSymbol(0, 1 + number % 2) for number in range(9)] + [AcSymbol(0, -1, 1)]
    specs = [BlockSpec(0, dc=9, symbols=lead, left=0, top=0, corner=0), plain_block(1, -2),
             plain_block(2, 5, neighbour_quant), BlockSpec(3, dc=3, top=0, corner=0)]
    specs += [plain_block(4, 1), plain_block(5, -1)]
    encoder.macroblock(0, 0, 7, specs)
    encoder.status(0)


# Blocks without symbols ahead of blocks with symbols, with reads of counter 0
# between them.
def empty_blocks(builder, rng):
    encoder = timing_segment(builder)
    encoder.status(0, clear=True)
    encoder.macroblock(0, 0, 6, [BlockSpec(0, intra=False),
                                 BlockSpec(1, intra=False, symbols=sparse_symbols(rng, 0, 3)),
                                 BlockSpec(2, dc=4, symbols=sparse_symbols(rng, 1, 2))])
    encoder.status(0, clear=True)
    encoder.macroblock(1, 0, 6, [BlockSpec(0, intra=False, symbols=sparse_symbols(rng, 0, 2)),
                                 BlockSpec(1, intra=False),
                                 BlockSpec(2, intra=False),
                                 BlockSpec(3, intra=False, symbols=sparse_symbols(rng, 0, 4)),
                                 BlockSpec(4, intra=False, symbols=sparse_symbols(rng, 0, 1))])
    encoder.status(0)
    encoder.macroblock(2, 0, 6, [BlockSpec(block, intra=False) for block in range(3)]
                       + [BlockSpec(block, dc=small_dc(rng), symbols=sparse_symbols(rng, 1, 3)) for block in range(3, 6)])
    encoder.status(0, clear=True)


@case("timing")
def timing(builder):
    rng = builder.rng

    # a block alone, then two adjacent ones
    encoder = timing_segment(builder)
    encoder.macroblock(0, 0, 5, [BlockSpec(0, dc=3, symbols=sparse_symbols(rng, 1, 4))])
    encoder.status(0)
    encoder.macroblock(1, 0, 5, [BlockSpec(block, dc=small_dc(rng), symbols=sparse_symbols(rng, 1, 2)) for block in range(2)])
    encoder.status(0)

    for words in BANK_RACES:
        bank_race(builder, words)

    for kind in SCALED_NEIGHBOURS:
        for predicted in (False, True):
            for neighbour_quant in (7, 3):
                scaled_neighbour(builder, kind, neighbour_quant, predicted)
    for neighbour_quant in (7, 3):
        dc_only_macroblock(builder, neighbour_quant)

    empty_blocks(builder, rng)


# MAIN
CASE_SEEDS = {name: 1000 + number for number, name in enumerate(
    ("workload", "headers", "tables", "escapes", "bitplane", "shortblk", "inter", "edges", "apb", "resets", "stalls",
     "timing"))}


def build(name):
    builder = Builder(CASE_SEEDS[name])
    extra = CASES[name](builder) or ""
    builder.close()
    return builder, extra


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=CASE_DIR, help="folder for the case folders")
    arguments = parser.parse_args()
    names = arguments.names or list(CASE_SEEDS)
    for name in names:
        builder, extra = build(name)
        line = summary(name, builder.segments, case_counts(builder.segments), extra)
        write_case(os.path.join(arguments.out, name), builder.segments, [line] + builder.notes)
        print(line)


if __name__ == "__main__":
    main()
