from dataclasses import dataclass, field

from .tables import ESCAPE

RUN_ERROR = "run past 63"
ESCAPE_ERROR = "escape after escape"
UNARY = 0
THREE_BIT = 1
LEVEL_SIZES = {THREE_BIT: range(1, 12), UNARY: range(2, 9)}
RUN_SIZES = range(3, 7)


@dataclass
class Symbol:
    run: int
    level: int
    last: int
    mode: int = 0
    position: int = -1
    sizes: tuple = None                 # mode-3 level and run sizes
    header: bool = False                # mode 3 with ESCLVLSZ and ESCRUNSZ


class EscapeState:
    """Mode-3 sizes of the picture, and the ESCLVLSZ code of its parameter set."""

    def __init__(self, level_code=UNARY):
        self.level_code = level_code
        self.sizes = None


@dataclass
class BlockSyntax:
    dc_diff: int = 0
    dc_escape: bool = False
    symbols: list = field(default_factory=list)
    error: str = None


def read_dc(reader, code, quant):
    index = reader.read_code(code)
    if index == ESCAPE:
        magnitude = reader.read({1: 10, 2: 9}.get(quant, 8))
        return (-magnitude if reader.read(1) else magnitude), True
    if index == 0:
        return 0, False
    if quant == 1:
        magnitude = 4 * index + reader.read(2) - 3
    elif quant == 2:
        magnitude = 2 * index + reader.read(1) - 1
    else:
        magnitude = index
    return (-magnitude if reader.read(1) else magnitude), False


def read_level_size(reader, code):
    if code == THREE_BIT:
        size = reader.read(3)
        return size if size else 8 + reader.read(2)
    for size in range(2, 8):
        if reader.read(1):
            return size
    return 8


def read_symbol(reader, table, escape_state):
    """One AC symbol, or None for an escape after escape."""
    entry = reader.read_code(table)
    if entry != ESCAPE:
        run, level, last = entry
        return Symbol(run, -level if reader.read(1) else level, last)

    if reader.read(1):
        mode = 1
    elif reader.read(1):
        mode = 2
    else:
        mode = 3

    if mode == 3:
        last = reader.read(1)
        header = escape_state.sizes is None
        if header:
            level_size = read_level_size(reader, escape_state.level_code)
            escape_state.sizes = (level_size, 3 + reader.read(2))
        level_size, run_size = escape_state.sizes
        run = reader.read(run_size)
        negative = reader.read(1)
        level = reader.read(level_size)
        return Symbol(run, -level if negative else level, last, 3, sizes=escape_state.sizes, header=header)

    entry = reader.read_code(table)
    if entry == ESCAPE:
        return None
    run, level, last = entry
    negative = reader.read(1)
    if mode == 1:
        level += table.max_level[(run, last)]
    else:
        run += table.max_run[(level, last)] + 1
    return Symbol(run, -level if negative else level, last, mode)


def read_ac(reader, table, start, escape_state, syntax):
    position = start
    while True:
        symbol = read_symbol(reader, table, escape_state)
        if symbol is None:
            syntax.error = ESCAPE_ERROR
            return
        if position + symbol.run > 63:
            syntax.error = RUN_ERROR
            return
        symbol.position = position + symbol.run
        syntax.symbols.append(symbol)
        position += symbol.run + 1
        if symbol.last:
            return
