import random
from dataclasses import dataclass, field

from . import commands as op
from .bits import BitWriter
from .blocks import LEVEL_SIZES, RUN_SIZES, THREE_BIT
from .commands import BlockCommand, RESET_SET
from .tables import ESCAPE, tables as load_tables

IMODE_BITS = ("0000", "10", "001", "11", "0001", "010", "011")
PAIR_BITS = {(0, 0): "0", (1, 0): "100", (0, 1): "101", (1, 1): "11"}


@dataclass
class AcSymbol:
    run: int
    level: int
    last: int = 0
    mode: str = "auto"  # auto, plain, esc1, esc2, esc3, esc1_esc, esc2_esc


@dataclass
class BlockSpec:
    block: int
    intra: bool = True
    dc: int = 0
    dc_escape: bool = False
    symbols: list = field(default_factory=list)
    coded: bool = None
    acpred: bool = False
    quant: int = None
    left: int = None  # None takes the sequencer's flag, 0 clears it, 1 forces it
    top: int = None
    corner: int = None


@dataclass
class Expected:
    kind: str
    value: int = None
    symbols: int = 0
    error: bool = False
    flags: list = None


# AVAILABILITY
@dataclass
class SentBlock:
    usable: bool
    left: int
    top: int


class Sequencer:
    """Availability flags as a macroblock-layer sequencer derives them from picture position."""

    def __init__(self):
        self.new_picture()

    def new_picture(self):
        self.visits = []
        self.quants = {}

    def _split(self, x, y):
        if self.visits and self.visits[-1][0] == (x, y):
            return self.visits[-1], self.visits[:-1]
        return None, self.visits

    @staticmethod
    def _key(x, y, kind):
        if kind < 4:
            return 0, 2 * x + (kind & 1), 2 * y + (kind >> 1)
        return kind - 3, x, y

    def flags(self, x, y, kind):
        current, earlier = self._split(x, y)
        previous = earlier[-1] if earlier else None
        from_left = previous is not None and previous[0] == (x - 1, y)
        above = None
        for position, blocks in reversed(earlier):
            if position[0] == x:
                if position[1] == y - 1 and blocks and all(block.usable for block in blocks.values()):
                    above = blocks
                break

        def usable(blocks, source):
            return blocks is not None and source in blocks and blocks[source].usable

        own = current[1] if current else None
        if kind in (1, 3):
            left = usable(own, kind - 1)
        else:
            left = from_left and usable(previous[1], {0: 1, 2: 3}.get(kind, kind))
        if kind in (2, 3):
            top = usable(own, kind - 2)
        else:
            top = usable(above, {0: 2, 1: 3}.get(kind, kind))
        if kind in (0, 4, 5):
            source = 1 if kind == 0 else kind
            corner = from_left and source in previous[1] and bool(previous[1][source].top)
        elif kind == 1:
            corner = own is not None and 0 in own and bool(own[0].top)
        elif kind == 2:
            corner = own is not None and 0 in own and bool(own[0].left)
        else:
            corner = usable(own, 0)
        return int(left), int(top), int(corner)

    def neighbour_quant(self, x, y, kind, dx, dy):
        plane, bx, by = self._key(x, y, kind)
        return self.quants.get((plane, bx + dx, by + dy), 1)

    def record(self, x, y, kind, intra, error, left, top, quant):
        current, _ = self._split(x, y)
        if current is None:
            current = ((x, y), {})
            self.visits.append(current)
        current[1][kind] = SentBlock(intra and not error, left, top)
        key = self._key(x, y, kind)
        if intra and not error:
            self.quants[key] = quant
        else:
            self.quants.pop(key, None)


# BITPLANES
def bitplane_bits(flags, width, height, imode, invert, tile_code):
    bits = [str(invert), IMODE_BITS[imode]]
    if imode == 0:
        return "".join(bits)
    grid = [flags[row * width:(row + 1) * width] for row in range(height)]
    if imode in (2, 4):
        coded = [[0] * width for _ in range(height)]
        for row in range(height):
            for column in range(width):
                if row == 0 and column == 0:
                    predictor = invert
                elif row == 0:
                    predictor = grid[0][column - 1]
                elif column == 0:
                    predictor = grid[row - 1][0]
                elif grid[row][column - 1] == grid[row - 1][column]:
                    predictor = grid[row][column - 1]
                else:
                    predictor = invert
                coded[row][column] = grid[row][column] ^ predictor
    else:
        coded = [[flag ^ invert for flag in line] for line in grid]

    def skip_code(values):
        if any(values):
            return "1" + "".join(str(value) for value in values)
        return "0"

    if imode in (1, 2):
        serial = [flag for line in coded for flag in line]
        start = len(serial) % 2
        if start:
            bits.append(str(serial[0]))
        for index in range(start, len(serial), 2):
            bits.append(PAIR_BITS[(serial[index], serial[index + 1])])
    elif imode in (3, 4):
        if height % 3 == 0 and width % 3 != 0:
            tile_width, tile_height = 2, 3
        else:
            tile_width, tile_height = 3, 2
        first_column = width % tile_width
        first_row = height % tile_height
        for top in range(first_row, height, tile_height):
            for left in range(first_column, width, tile_width):
                value = 0
                for row in range(tile_height):
                    for column in range(tile_width):
                        value |= coded[top + row][left + column] << (row * tile_width + column)
                bits.append(tile_code.code(value))
        for column in range(first_column):
            bits.append(skip_code([coded[row][column] for row in range(height)]))
        for row in range(first_row):
            bits.append(skip_code(coded[row][first_column:]))
    elif imode == 5:
        bits.extend(skip_code(line) for line in coded)
    else:
        bits.extend(skip_code([coded[row][column] for row in range(height)]) for column in range(width))
    return "".join(bits)


# MODE-3 SIZES
def largest_sizes(level_code):
    return LEVEL_SIZES[level_code][-1], RUN_SIZES[-1]


def level_size_bits(size, level_code):
    if size not in LEVEL_SIZES[level_code]:
        raise ValueError("level size %d has no code %d" % (size, level_code))
    if level_code == THREE_BIT:
        return format(size, "03b") if size < 8 else "000" + format(size - 8, "02b")
    return "0" * (size - 2) + "1" if size < 8 else "000000"


# STREAM AND COMMANDS
class Encoder:
    def __init__(self, table_set=None, rng=None):
        self.tables = table_set or load_tables()
        self.rng = rng or random.Random(0)
        self.writer = BitWriter()
        self.commands = []
        self.expected = []
        self.params = []
        self.active = RESET_SET
        self.escape_sizes = None
        self.next_escape_sizes = largest_sizes(RESET_SET.level_code)
        self.sequencer = Sequencer()
        self.next_tag = 0

    @property
    def position(self):
        return self.writer.length

    def _command(self, word, expected=None):
        self.commands.append(word)
        self.expected.append(expected)

    def random_bits(self, count):
        return self.rng.getrandbits(count) if count else 0

    # header reads
    def picture(self, parameter_set, escape_sizes=None, junk=0):
        """The first mode-3 escape of the picture writes escape_sizes, by default the largest that its code has."""
        self.params.append(parameter_set)
        self.active = parameter_set
        self.escape_sizes = None
        self.next_escape_sizes = escape_sizes or largest_sizes(parameter_set.level_code)
        level_size_bits(self.next_escape_sizes[0], parameter_set.level_code)
        if self.next_escape_sizes[1] not in RUN_SIZES:
            raise ValueError("run size %d has no code" % self.next_escape_sizes[1])
        self.sequencer.new_picture()
        self._command((op.PICTURE << 60) | junk, Expected("value", 0))

    def get(self, count, value=None, junk=0):
        value = self.random_bits(count) if value is None else value
        self.writer.write(value, count)
        self._command(op.header_word(op.GET, count) | junk, Expected("value", value))
        return value

    def show(self, count, junk=0):
        self._command(op.header_word(op.SHOW, count) | junk, Expected("show"))

    def skip(self, count, value=None, junk=0):
        self.writer.write(self.random_bits(count) if value is None else value, count)
        self._command(op.header_word(op.SKIP, count) | junk, Expected("value", 0))

    def align(self, junk=0):
        count = -self.position % 8
        self.writer.write(self.random_bits(count), count)
        self._command((op.ALIGN << 60) | junk, Expected("value", count))
        return count

    def unknown(self, code, junk=0):
        self._command((code << 60) | junk, Expected("value", op.UNKNOWN_RESULT))

    def status(self, counter, junk=0, clear=False):
        self._command(op.status_word(counter, clear) | junk, Expected("status"))

    def fill(self, count):
        self.writer.write(self.random_bits(count), count)

    # bitplanes
    def bitplane(self, plane, flags, imode, invert):
        width, height = self.active.width, self.active.height
        if plane == 3:
            self._command(op.bitplane_word(3), Expected("value", 0x80000000))
            return
        if imode and len(flags) != width * height:
            raise ValueError("plane holds %d flags, picture is %d x %d" % (len(flags), width, height))
        self.writer.write_bits(bitplane_bits(flags, width, height, imode, invert, self.tables.tile))
        result = (imode << 4) | (2 if imode == 0 else 0) | invert
        self._command(op.bitplane_word(plane), Expected("bitplane", result, flags=None if imode == 0 else list(flags)))

    def flag(self, plane, index):
        self._command(op.flag_word(plane, index), Expected("flag"))

    # blocks
    def _write_dc(self, value, quant, chroma, force_escape):
        code = self.tables.dc[(self.active.dc_set, int(chroma))]
        magnitude = abs(value)
        if value == 0 and not force_escape:
            self.writer.write_bits(code.code(0))
            return
        if quant == 1:
            index, extra, extra_bits = (magnitude + 3) // 4, (magnitude + 3) % 4, 2
        elif quant == 2:
            index, extra, extra_bits = (magnitude + 1) // 2, (magnitude + 1) % 2, 1
        else:
            index, extra, extra_bits = magnitude, 0, 0
        if force_escape or index > 118:
            self.writer.write_bits(code.code(ESCAPE))
            self.writer.write(magnitude, {1: 10, 2: 9}.get(quant, 8))
        else:
            self.writer.write_bits(code.code(index))
            self.writer.write(extra, extra_bits)
        self.writer.write(int(value < 0), 1)

    def _mode_for(self, table, run, level, last):
        if table.has(run, level, last):
            return "plain"
        largest = table.max_level.get((run, last))
        if largest is not None and table.has(run, level - largest, last):
            return "esc1"
        longest = table.max_run.get((level, last))
        if longest is not None and table.has(run - longest - 1, level, last):
            return "esc2"
        return "esc3"

    def _write_symbol(self, table, symbol):
        run, level, last = symbol.run, abs(symbol.level), symbol.last
        mode = symbol.mode
        if mode == "auto":
            mode = self._mode_for(table, run, level, last)
        write = self.writer.write_bits
        if mode == "plain":
            write(table.code((run, level, last)))
        elif mode in ("esc1", "esc1_esc"):
            write(table.code(ESCAPE) + "1")
            if mode == "esc1_esc":
                write(table.code(ESCAPE))
                return
            write(table.code((run, level - table.max_level[(run, last)], last)))
        elif mode in ("esc2", "esc2_esc"):
            write(table.code(ESCAPE) + "01")
            if mode == "esc2_esc":
                write(table.code(ESCAPE))
                return
            write(table.code((run - table.max_run[(level, last)] - 1, level, last)))
        elif mode == "esc3":
            write(table.code(ESCAPE) + "00")
            self.writer.write(last, 1)
            if self.escape_sizes is None:
                self.escape_sizes = self.next_escape_sizes
                write(level_size_bits(self.escape_sizes[0], self.active.level_code))
                self.writer.write(self.escape_sizes[1] - 3, 2)
            level_size, run_size = self.escape_sizes
            self.writer.write(run, run_size)
            self.writer.write(int(symbol.level < 0), 1)
            self.writer.write(level, level_size)
            return
        else:
            raise ValueError("unknown escape mode %s" % mode)
        self.writer.write(int(symbol.level < 0), 1)

    def block(self, command, spec):
        """Writes one block's syntax and its command, and returns (symbols, error)."""
        quant = command.quant or 1
        chroma = command.kind >= 4
        if command.intra:
            self._write_dc(spec.dc, quant, chroma, spec.dc_escape)
            table = self.tables.ac[("intra", self.active.ac_chroma if chroma else self.active.ac_luma)]
            position = 1
        else:
            table = self.tables.ac[("inter", self.active.ac_inter)]
            position = 0
        placed = 0
        error = False
        if command.coded:
            if not spec.symbols:
                raise ValueError("a coded block needs symbols")
            for number, symbol in enumerate(spec.symbols):
                self._write_symbol(table, symbol)
                if symbol.mode in ("esc1_esc", "esc2_esc") or position + symbol.run > 63:
                    error = True
                else:
                    placed += 1
                    position += symbol.run + 1
                ends = error or symbol.last
                if ends != (number == len(spec.symbols) - 1):
                    raise ValueError("block symbols go on past the block end")
        self._command(command.pack(), Expected("block", symbols=placed, error=error))
        return placed, error

    def take_tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) & 0xFF
        return tag

    def macroblock(self, mb_x, mb_y, quant, specs):
        for spec in specs:
            kind = min(spec.block, 5)
            block_quant = spec.quant if spec.quant is not None else quant
            if spec.intra:
                flags = list(self.sequencer.flags(mb_x, mb_y, kind))
                for index, override in enumerate((spec.left, spec.top, spec.corner)):
                    if override is not None:
                        flags[index] = override
            else:
                flags = [0, 0, 0]
            neighbour_quants = [self.sequencer.neighbour_quant(mb_x, mb_y, kind, dx, dy) if flag else 0
                                for flag, (dx, dy) in zip(flags, ((-1, 0), (0, -1), (-1, -1)))]
            coded = spec.coded if spec.coded is not None else bool(spec.symbols)
            command = BlockCommand(self.take_tag(), spec.block, int(spec.intra), int(coded), int(spec.acpred),
                                   mb_x, mb_y, block_quant, flags[0], flags[1], flags[2], *neighbour_quants)
            _, error = self.block(command, spec)
            self.sequencer.record(mb_x, mb_y, kind, spec.intra, error, flags[0], flags[1], block_quant or 1)
