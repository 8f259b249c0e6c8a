from dataclasses import dataclass, field

from .tables import ESCAPE

RUN_ERROR = "run past 63"
ESCAPE_ERROR = "escape after escape"


@dataclass
class Symbol:
    run: int
    level: int
    last: int
    mode: int = 0
    position: int = -1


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


def read_symbol(reader, table, escape_state):
    """One AC symbol as (run, signed level, last, mode), or None for an escape after escape."""
    entry = reader.read_code(table)
    if entry != ESCAPE:
        run, level, last = entry
        return run, -level if reader.read(1) else level, last, 0

    if reader.read(1):
        mode = 1
    elif reader.read(1):
        mode = 2
    else:
        mode = 3

    if mode == 3:
        if escape_state.sizes is None:
            level_size = reader.read(3) + 4
            run_size = reader.read(2) + 3
            escape_state.sizes = (level_size, run_size)
        level_size, run_size = escape_state.sizes
        last = reader.read(1)
        run = reader.read(run_size)
        negative = reader.read(1)
        level = reader.read(level_size)
        return run, -level if negative else level, last, 3

    entry = reader.read_code(table)
    if entry == ESCAPE:
        return None
    run, level, last = entry
    negative = reader.read(1)
    if mode == 1:
        level += table.max_level[(run, last)]
    else:
        run += table.max_run[(level, last)] + 1
    return run, -level if negative else level, last, mode


def read_ac(reader, table, start, escape_state, syntax):
    position = start
    while True:
        symbol = read_symbol(reader, table, escape_state)
        if symbol is None:
            syntax.error = ESCAPE_ERROR
            return
        run, level, last, mode = symbol
        if position + run > 63:
            syntax.error = RUN_ERROR
            return
        syntax.symbols.append(Symbol(run, level, last, mode, position + run))
        position += run + 1
        if last:
            return
