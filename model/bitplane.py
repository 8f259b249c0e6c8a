from .tables import PrefixCode

RAW, NORM2, DIFF2, NORM6, DIFF6, ROWSKIP, COLSKIP = range(7)
IMODE_NAMES = ("raw", "norm2", "diff2", "norm6", "diff6", "rowskip", "colskip")
IMODE_CODE = PrefixCode("IMODE", [("0000", RAW), ("10", NORM2), ("001", DIFF2), ("11", NORM6),
                                  ("0001", DIFF6), ("010", ROWSKIP), ("011", COLSKIP)])
PAIR_CODE = PrefixCode("pair", [("0", (0, 0)), ("100", (1, 0)), ("101", (0, 1)), ("11", (1, 1))])


def tile_shape(width, height):
    """Tile (width, height) for a plane."""
    if height % 3 == 0 and width % 3 != 0:
        return 2, 3
    return 3, 2


def _skip_lines(reader, plane, cells):
    for line in cells:
        if reader.read(1):
            for row, column in line:
                plane[row][column] = reader.read(1)


def _pairs(reader, plane, width, height):
    count = width * height
    index = 0
    if count % 2:
        plane[0][0] = reader.read(1)
        index = 1
    while index < count:
        first, second = reader.read_code(PAIR_CODE)
        plane[index // width][index % width] = first
        plane[(index + 1) // width][(index + 1) % width] = second
        index += 2


def _tiles(reader, plane, width, height, tile_code):
    tile_width, tile_height = tile_shape(width, height)
    residual_columns = width % tile_width
    residual_rows = height % tile_height
    for top in range(residual_rows, height, tile_height):
        for left in range(residual_columns, width, tile_width):
            value = reader.read_code(tile_code)
            for bit in range(6):
                plane[top + bit // tile_width][left + bit % tile_width] = (value >> bit) & 1
    _skip_lines(reader, plane, [[(row, column) for row in range(height)] for column in range(residual_columns)])
    _skip_lines(reader, plane, [[(row, column) for column in range(residual_columns, width)] for row in range(residual_rows)])


def undo_differential(plane, width, height, invert):
    for row in range(height):
        for column in range(width):
            if row == 0 and column == 0:
                predicted = invert
            elif row == 0:
                predicted = plane[0][column - 1]
            elif column == 0:
                predicted = plane[row - 1][0]
            elif plane[row][column - 1] == plane[row - 1][column]:
                predicted = plane[row][column - 1]
            else:
                predicted = invert
            plane[row][column] ^= predicted


def decode_bitplane(reader, width, height, tile_code):
    """Returns (imode, invert, flags in raster order or None for a raw plane)."""
    invert = reader.read(1)
    imode = reader.read_code(IMODE_CODE)
    if imode == RAW:
        return imode, invert, None

    plane = [[0] * width for _ in range(height)]
    if imode in (NORM2, DIFF2):
        _pairs(reader, plane, width, height)
    elif imode in (NORM6, DIFF6):
        _tiles(reader, plane, width, height, tile_code)
    elif imode == ROWSKIP:
        _skip_lines(reader, plane, [[(row, column) for column in range(width)] for row in range(height)])
    else:
        _skip_lines(reader, plane, [[(row, column) for row in range(height)] for column in range(width)])

    if imode in (DIFF2, DIFF6):
        undo_differential(plane, width, height, invert)
    else:
        plane = [[flag ^ invert for flag in line] for line in plane]
    return imode, invert, [flag for line in plane for flag in line]
