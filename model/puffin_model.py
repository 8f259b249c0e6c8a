from dataclasses import dataclass, field

from . import commands as op
from .bitplane import RAW, decode_bitplane
from .bits import BitReader
from .blocks import BlockSyntax, EscapeState, read_ac, read_dc
from .commands import BlockCommand, RESET_SET
from .prediction import LEFT, TOP, choose_direction, effective_quant, saturate, scale_ac, scale_dc
from .tables import tables as load_tables

FULL_MASK = 0xFFFFFFFF

# matching block of the left, top and corner neighbour for each block kind,
# and whether that neighbour lies in the same macroblock
LEFT_SOURCE = {0: (1, False), 1: (0, True), 2: (3, False), 3: (2, True), 4: (4, False), 5: (5, False)}
TOP_SOURCE = {0: (2, False), 1: (3, False), 2: (0, True), 3: (1, True), 4: (4, False), 5: (5, False)}


class AvailabilityError(AssertionError):
    pass


class SpecificationGap(Exception):
    """The case depends on behaviour that the specification leaves open."""


@dataclass
class Predictor:
    dc: int
    row: list
    column: list
    quant: int
    error: bool


@dataclass
class Row:
    data: int
    tag: int
    last: int


@dataclass
class BlockOutcome:
    command: BlockCommand
    syntax: BlockSyntax
    coefficients: list
    direction: str = None
    predicted_dc: int = 0
    neighbour_dcs: tuple = None         # scaled left, corner and top DC, None where unavailable
    ac_table: str = None
    dc_table: str = None


@dataclass
class SegmentOutput:
    results: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    planes: list = field(default_factory=list)
    spans: list = field(default_factory=list)
    bits_needed: int = 0


def block_key(command):
    kind = command.kind
    if kind < 4:
        return 0, 2 * command.mb_x + (kind & 1), 2 * command.mb_y + (kind >> 1)
    return kind - 3, command.mb_x, command.mb_y


def pack_row(values):
    data = 0
    for column, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * column)
    return data


class Visit:
    """The BLOCK commands of one macroblock, sent back to back."""

    def __init__(self, position):
        self.position = position
        self.blocks = {}

    def sent_intra(self, kind):
        record = self.blocks.get(kind)
        return record is not None and record.intra and not record.error


@dataclass
class VisitRecord:
    intra: bool
    error: bool
    left: int
    top: int
    corner: int


class AvailabilityChecker:
    """Holds the availability flags of each BLOCK to the sequencer's rules."""

    def __init__(self):
        self.new_picture()

    def new_picture(self):
        self.visits = []

    def _visits_for(self, command):
        if self.visits and self.visits[-1].position == command.position:
            return self.visits[-1], (self.visits[-2] if len(self.visits) > 1 else None), len(self.visits) - 1
        return None, (self.visits[-1] if self.visits else None), len(self.visits)

    def _above(self, command, before):
        x, y = command.position
        for visit in reversed(self.visits[:before]):
            if visit.position[0] == x:
                return visit if visit.position[1] == y - 1 else None
        return None

    def check(self, command):
        def fail(text):
            raise AvailabilityError("BLOCK tag %d, block %d at (%d, %d): %s"
                                    % (command.tag, command.block, command.mb_x, command.mb_y, text))

        if not command.intra:
            if command.left or command.top or command.corner:
                fail("inter block with availability flags")
            return

        kind = command.kind
        current, previous, index = self._visits_for(command)
        x, y = command.position
        left_neighbour = previous is not None and previous.position == (x - 1, y)

        if command.left:
            source, inside = LEFT_SOURCE[kind]
            if inside:
                if current is None or not current.sent_intra(source):
                    fail("left set but block %d of this macroblock was not sent as intra" % source)
            elif not left_neighbour or not previous.sent_intra(source):
                fail("left set but the previous macroblock is not the left neighbour with intra block %d" % source)

        if command.top:
            source, inside = TOP_SOURCE[kind]
            if inside:
                if current is None or not current.sent_intra(source):
                    fail("top set but block %d of this macroblock was not sent as intra" % source)
            else:
                above = self._above(command, index)
                if above is None or not above.sent_intra(source):
                    fail("top set but the macroblock above did not send intra block %d" % source)

        if command.corner:
            if kind in (0, 4, 5):
                source = 1 if kind == 0 else kind
                record = previous.blocks.get(source) if left_neighbour else None
                if record is None or not record.top:
                    fail("corner set but the left neighbour's block %d had no top" % source)
            elif kind == 1:
                record = current.blocks.get(0) if current else None
                if record is None or not record.top:
                    fail("corner set but Y0 of this macroblock had no top")
            elif kind == 2:
                record = current.blocks.get(0) if current else None
                if record is None or not record.left:
                    fail("corner set but Y0 of this macroblock had no left")
            elif current is None or not current.sent_intra(0):
                fail("corner set but Y0 of this macroblock was not sent as intra")

    def record(self, command, error):
        current, _, _ = self._visits_for(command)
        if current is None:
            current = Visit(command.position)
            self.visits.append(current)
        current.blocks[command.kind] = VisitRecord(bool(command.intra), error, command.left, command.top, command.corner)


class PuffinModel:
    def __init__(self, table_set=None, check_availability=True, usage=None):
        self.tables = table_set or load_tables()
        self.check_availability = check_availability
        self.usage = usage
        self.reset()

    # RESET
    # The core reset. The APB reset alone does not reach the core, which keeps
    # its sets and flag planes, so the model has nothing for it.
    def reset(self):
        self.active = RESET_SET
        self.escape = EscapeState(RESET_SET.level_code)
        self.counters = [0, 0, 0, 0]
        self.turnaround_known = True
        self.planes = [None, None, None]
        self.predictors = {}
        self.checker = AvailabilityChecker()
        self.reader = None
        self.bits_needed = 0

    def run_segment(self, bits, command_words, parameter_sets):
        self.reset()
        self.reader = BitReader(bits, self.usage)
        output = SegmentOutput()
        pending = list(parameter_sets)
        for word in command_words:
            start = self.reader.position
            code = op.opcode(word)
            if code == op.PICTURE:
                if not pending:
                    raise ValueError("PICTURE without a parameter set")
                self._picture(pending.pop(0))
                result = (0, FULL_MASK)
            elif code == op.BLOCK:
                result = self._block(word, output)
            else:
                result = self._header(code, word, output)
            output.results.append(result)
            output.spans.append((start, self.reader.position))
            self.bits_needed = max(self.bits_needed, self.reader.position)
        if pending:
            raise ValueError("%d parameter sets were not used" % len(pending))
        output.bits_needed = self.bits_needed
        return output

    def _picture(self, parameter_set):
        self.active = parameter_set
        self.escape = EscapeState(parameter_set.level_code)
        self.planes = [None, None, None]
        self.predictors = {}
        self.checker.new_picture()

    # HEADER READS, BITPLANES, FLAGS, STATUS
    def _header(self, code, word, output):
        count = (word & 0x1F) + 1
        reader = self.reader
        if code == op.GET:
            return reader.read(count), FULL_MASK
        if code == op.SHOW:
            self.bits_needed = max(self.bits_needed, reader.position + count)
            return reader.peek(count), FULL_MASK
        if code == op.SKIP:
            reader.read(count)
            return 0, FULL_MASK
        if code == op.ALIGN:
            skipped = -reader.position % 8
            reader.read(skipped)
            return skipped, FULL_MASK
        if code == op.BITPLANE:
            return self._bitplane(word & 3, output), FULL_MASK
        if code == op.FLAG:
            return self._flag(word & 3, (word >> 16) & 0x1FFF)
        if code == op.STATUS:
            return self._status(word)
        return op.UNKNOWN_RESULT, FULL_MASK

    # Counter 0 is timing, which the model does not know. It reads 0 only while
    # no block with symbols has been decoded since the core reset or the last
    # read-and-clear, since the first symbol of such a block may count the
    # turnaround ahead of it, across the read-and-clear too.
    def _status(self, word):
        counter = word & 3
        self.counters[3] = self.reader.position & 0xFFFFFFFF
        if counter != 0:
            return self.counters[counter], FULL_MASK
        result = (0, FULL_MASK) if self.turnaround_known else (0, 0)
        if op.clears_turnaround(word):
            self.turnaround_known = True
        return result

    def _bitplane(self, plane, output):
        if plane == 3:
            return 0x80000000
        width, height = self.active.width, self.active.height
        if not (1 <= width <= 120 and 1 <= height <= 68):
            raise SpecificationGap("bitplane of %d x %d is undefined" % (width, height))
        imode, invert, flags = decode_bitplane(self.reader, width, height, self.tables.tile)
        self.planes[plane] = "raw" if imode == RAW else flags
        output.planes.append((plane, imode, invert, flags))
        return (imode << 4) | (2 if imode == RAW else 0) | invert

    # A plane not decoded since the last PICTURE or core reset reads as out
    # of range.
    def _flag(self, plane, index):
        stored = self.planes[plane] if plane < 3 else None
        if stored is None or index >= self.active.width * self.active.height:
            return op.FLAG_RANGE_RESULT, FULL_MASK
        if stored == "raw":
            return 2, FULL_MASK
        return stored[index], FULL_MASK

    # BLOCKS
    def _neighbour(self, command, flag, quant_field, dx, dy):
        if not getattr(command, flag):
            return None
        plane, x, y = block_key(command)
        entry = self.predictors.get((plane, x + dx, y + dy))
        neighbour_quant = effective_quant(quant_field)
        if self.check_availability:
            if entry is None or entry.error:
                raise AvailabilityError("BLOCK tag %d: %s neighbour was not decoded as intra in this picture"
                                        % (command.tag, flag))
            if entry.quant != neighbour_quant:
                raise AvailabilityError("BLOCK tag %d: %s quantizer %d, neighbour was decoded with %d"
                                        % (command.tag, flag, neighbour_quant, entry.quant))
        if entry is None:
            return None
        return entry, neighbour_quant

    def _block(self, word, output):
        command = BlockCommand.unpack(word)
        quant = effective_quant(command.quant)
        chroma = command.kind >= 4
        if self.check_availability:
            self.checker.check(command)

        syntax = BlockSyntax()
        scans = self.tables.scans
        direction = None
        predicted = 0
        neighbour = None
        dc_code = None
        scaled = None
        if command.intra:
            table = self.tables.ac[("intra", self.active.ac_chroma if chroma else self.active.ac_luma)]
            dc_code = self.tables.dc[(self.active.dc_set, int(chroma))]
            syntax.dc_diff, syntax.dc_escape = read_dc(self.reader, dc_code, quant)

            left = self._neighbour(command, "left", command.qleft, -1, 0)
            corner = self._neighbour(command, "corner", command.qcorner, -1, -1)
            top = self._neighbour(command, "top", command.qtop, 0, -1)
            scaled = tuple(scale_dc(item[0].dc, item[1], quant) if item else None for item in (left, corner, top))
            direction, predicted = choose_direction(*scaled)
            neighbour = left if direction == LEFT else top

            if not command.acpred:
                scan = scans["intra_zigzag"]
            elif direction == LEFT:
                scan = scans["intra_vertical"]
            else:
                scan = scans["intra_horizontal"]
            if command.coded:
                read_ac(self.reader, table, 1, self.escape, syntax)
        else:
            table = self.tables.ac[("inter", self.active.ac_inter)]
            scan = scans["inter_8x8"]
            if command.coded:
                read_ac(self.reader, table, 0, self.escape, syntax)

        coefficients = [0] * 64
        for symbol in syntax.symbols:
            coefficients[scan[symbol.position]] = saturate(symbol.level)

        key = block_key(command)
        error = syntax.error is not None
        if command.intra:
            coefficients[0] = saturate(predicted + syntax.dc_diff)
            if command.acpred and neighbour is not None:
                entry, neighbour_quant = neighbour
                for step in range(1, 8):
                    index = step if direction == TOP else 8 * step
                    source = entry.row[step] if direction == TOP else entry.column[step]
                    coefficients[index] = saturate(coefficients[index] + scale_ac(source, neighbour_quant, quant))
            self.predictors[key] = Predictor(coefficients[0], coefficients[0:8], coefficients[0::8], quant, error)
        else:
            self.predictors.pop(key, None)
        self.checker.record(command, error)

        if command.intra or command.coded:
            self.turnaround_known = False
        self.counters[1] = (self.counters[1] + 1) & 0xFFFFFFFF
        if error:
            self.counters[2] = (self.counters[2] + 1) & 0xFFFFFFFF
        for row in range(8):
            output.rows.append(Row(pack_row(coefficients[8 * row:8 * row + 8]), command.tag, int(row == 7)))
        output.blocks.append(BlockOutcome(command, syntax, coefficients, direction, predicted, scaled, table.name,
                                          dc_code.name if dc_code else None))
        return (int(error) << 31) | (command.tag << 16) | len(syntax.symbols), FULL_MASK

