import filecmp
import os
import random
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import commands as op  # noqa: E402
from model.bitplane import decode_bitplane  # noqa: E402
from model.bits import BitReader  # noqa: E402
from model.blocks import BlockSyntax, EscapeState, LEVEL_SIZES, RUN_SIZES, THREE_BIT, UNARY  # noqa: E402
from model.blocks import read_ac, read_dc  # noqa: E402
from model.casefile import finish  # noqa: E402
from model.commands import BlockCommand, ParameterSet  # noqa: E402
from model.encoder import AcSymbol, BlockSpec, Encoder, bitplane_bits, level_size_bits  # noqa: E402
from model.prediction import dc_step, inverse, scale_ac, scale_dc, choose_direction, LEFT, TOP  # noqa: E402
from model.puffin_model import AvailabilityError, PuffinModel  # noqa: E402
from model.tables import ESCAPE, tables  # noqa: E402

T = tables()
HM_INTRA = T.ac[("intra", 0)]
LM_LUMA = T.dc[(0, 0)]


def code(table, value):
    return table.code(value)


def run(bits, words, params=(), check=True):
    model = PuffinModel(T, check_availability=check)
    return model.run_segment(bits + "0" * 512, words, list(params))


def block_word(**fields):
    return BlockCommand(**fields).pack()


def coefficients(output, number):
    return output.blocks[number].coefficients


# TABLES
def test_table_sizes():
    sizes = {name: len(table.entries) + 1 for name, table in ((t.name, t) for t in T.ac.values())}
    assert sizes == {"ac_hm_intra.tbl": 128, "ac_hm_inter.tbl": 179, "ac_lm_intra.tbl": 91, "ac_lm_inter.tbl": 130,
                     "ac_mr_intra.tbl": 103, "ac_mr_inter.tbl": 103, "ac_hr_intra.tbl": 149, "ac_hr_inter.tbl": 156}
    for dc in T.dc.values():
        assert sorted(v for v in dc.values.values() if v != ESCAPE) == list(range(119))
    assert sorted(T.tile.values.values()) == list(range(64))


def test_table_profiles_are_contiguous():
    # escape modes 1 and 2 rely on levels 1..max for each run and runs 0..max for each level
    for table in T.ac.values():
        for (run, last), top in table.max_level.items():
            assert all(table.has(run, level, last) for level in range(1, top + 1))
        for (level, last), longest in table.max_run.items():
            assert all(table.has(run, level, last) for run in range(longest + 1))


def test_longest_dc_escape_is_37_bits():
    reader = BitReader(code(LM_LUMA, ESCAPE) + "1111111111" + "1")
    assert read_dc(reader, LM_LUMA, 1) == (-1023, True)
    assert reader.position == 37


# DC DIFFERENTIAL
@pytest.mark.parametrize("quant, tail, value, length", [
    (1, "10" + "1", -11, 3 + 3),   # 4*3 + 2 - 3
    (2, "1" + "0", 6, 3 + 2),      # 2*3 + 1 - 1
    (5, "1", -3, 3 + 1),
    (31, "0", 3, 3 + 1),
])
def test_dc_index_with_extra_bits(quant, tail, value, length):
    reader = BitReader(code(LM_LUMA, 3) + tail)
    assert read_dc(reader, LM_LUMA, quant) == (value, False)
    assert reader.position == length


def test_dc_index_zero_has_no_sign():
    reader = BitReader("000" + "1")
    assert read_dc(reader, LM_LUMA, 1) == (0, False)
    assert reader.position == 3


@pytest.mark.parametrize("quant, bits", [(1, 10), (2, 9), (3, 8), (30, 8)])
def test_dc_escape_sizes(quant, bits):
    reader = BitReader(code(LM_LUMA, ESCAPE) + format(200, "0%db" % bits) + "0")
    assert read_dc(reader, LM_LUMA, quant) == (200, True)
    assert reader.position == 26 + bits + 1


# AC SYMBOLS
def test_ac_plain_and_escape_modes():
    escape = code(HM_INTRA, ESCAPE)
    bits = (code(HM_INTRA, (0, 1, 0)) + "0"            # level 1 at position 1
            + escape + "1" + code(HM_INTRA, (1, 1, 0)) + "1"     # mode 1: level 1 + 10, run 1
            + escape + "01" + code(HM_INTRA, (0, 2, 0)) + "0"    # mode 2: run 0 + 11 + 1
            + escape + "00" + "1" + "00001" + "01" + "0101" + "0" + "101101")  # mode 3: sizes 6 and 4, run 5, level 45
    syntax = BlockSyntax()
    read_ac(BitReader(bits), HM_INTRA, 1, EscapeState(UNARY), syntax)
    got = [(s.run, s.level, s.last, s.mode, s.position) for s in syntax.symbols]
    assert got == [(0, 1, 0, 0, 1), (1, -11, 0, 1, 3), (12, 2, 0, 2, 16), (5, 45, 1, 3, 22)]


def test_mode3_sizes_hold_until_picture():
    escape = code(HM_INTRA, ESCAPE)
    first = escape + "00" + "1" + "001" + "00" + "001" + "1" + "0111"    # unary 4, run size 3: run 1, level -7
    again = escape + "00" + "1" + "010" + "0" + "1111"                   # no sizes: run 2, level 15
    fresh = escape + "00" + "1" + "00011" + "11" + "000000" + "0" + "00000000011"   # three-bit 11, run size 6
    dc = code(LM_LUMA, 0)
    word = block_word(block=0, coded=1, quant=5)
    output = run(dc + first + dc + again + dc + fresh, [word, word, op.PICTURE << 60, word],
                 [ParameterSet(level_code=THREE_BIT)])
    assert coefficients(output, 0)[T.scans["intra_zigzag"][2]] == -7
    assert coefficients(output, 1)[T.scans["intra_zigzag"][3]] == 15
    assert coefficients(output, 2)[1] == 3
    assert [block.syntax.symbols[0].header for block in output.blocks] == [True, False, True]


def test_escape_after_escape_is_an_error():
    escape = code(HM_INTRA, ESCAPE)
    dc = code(LM_LUMA, 0)
    bits = (dc + code(HM_INTRA, (0, 2, 0)) + "1" + escape + "1" + escape
            + dc + escape + "01" + escape
            + "1" * 16)
    words = [block_word(tag=7, block=0, coded=1, quant=4), block_word(tag=8, block=1, coded=1, quant=4),
             op.header_word(op.GET, 16), op.status_word(1), op.status_word(2)]
    output = run(bits, words)
    assert [value for value, _ in output.results] == [0x80070001, 0x80080000, 0xFFFF, 2, 2]
    assert coefficients(output, 0)[1] == -2


def test_run_past_63_is_dropped():
    dc = code(LM_LUMA, 0)
    escape = code(HM_INTRA, ESCAPE)
    bits = dc + escape + "00" + "0" + "000000" + "11" + "111110" + "0" + "00000101"   # sizes 8 and 6: run 62 to 63
    bits += escape + "00" + "0" + "000000" + "1" + "00000001"                          # position 64
    bits += "1" * 8
    output = run(bits, [block_word(tag=3, coded=1, quant=9), op.header_word(op.GET, 8)])
    assert output.results[0][0] == 0x80030001
    assert output.results[1][0] == 0xFF
    assert coefficients(output, 0)[63] == 5


# ESCLVLSZ codes of the VC-1 syntax
THREE_BIT_CODES = {1: "001", 2: "010", 3: "011", 4: "100", 5: "101", 6: "110", 7: "111",
                   8: "00000", 9: "00001", 10: "00010", 11: "00011"}
UNARY_CODES = {2: "1", 3: "01", 4: "001", 5: "0001", 6: "00001", 7: "000001", 8: "000000"}
LEVEL_CODES = {THREE_BIT: THREE_BIT_CODES, UNARY: UNARY_CODES}
HM_INTER = T.ac[("inter", 0)]


@pytest.mark.parametrize("level_code, level_size, run_size", [
    (level_code, level_size, run_size) for level_code, codes in LEVEL_CODES.items() for level_size in codes
    for run_size in (3, 4, 5, 6)])
def test_mode3_level_and_run_sizes(level_code, level_size, run_size):
    # the largest level after a run of 10...01, then a level of 10...01 that reads no sizes
    run_value = (1 << (run_size - 1)) + 1
    level_value = (1 << (level_size - 1)) | 1
    escape = code(HM_INTER, ESCAPE)
    bits = (escape + "00" + "0" + LEVEL_CODES[level_code][level_size] + format(run_size - 3, "02b")
            + format(run_value, "0%db" % run_size) + "1" + "1" * level_size
            + escape + "00" + "1" + "0" * run_size + "0" + format(level_value, "0%db" % level_size))
    reader = BitReader(bits + "1" * 16)
    syntax = BlockSyntax()
    read_ac(reader, HM_INTER, 0, EscapeState(level_code), syntax)
    got = [(s.run, s.level, s.last, s.mode, s.position, s.sizes, s.header) for s in syntax.symbols]
    largest = (1 << level_size) - 1
    assert got == [(run_value, -largest, 0, 3, run_value, (level_size, run_size), True),
                   (0, level_value, 1, 3, run_value + 1, (level_size, run_size), False)]
    assert reader.position == len(bits)


def test_level_size_bits_match_the_syntax():
    for level_code, codes in LEVEL_CODES.items():
        assert {size: level_size_bits(size, level_code) for size in LEVEL_SIZES[level_code]} == codes
    for level_code, size in ((THREE_BIT, 0), (THREE_BIT, 12), (UNARY, 1), (UNARY, 9)):
        with pytest.raises(ValueError):
            level_size_bits(size, level_code)
    with pytest.raises(ValueError):
        Encoder(T).picture(ParameterSet(), escape_sizes=(8, 7))


def test_coding_bit_16_selects_the_level_code():
    assert ParameterSet.from_words(0x00440078, 0x00011333) == ParameterSet(120, 68, 3, 3, 3, 1, THREE_BIT)
    assert ParameterSet(level_code=THREE_BIT).coding_word() == 0x00010000
    assert ParameterSet.from_words(0x00440078, 0) == ParameterSet()
    assert ParameterSet().level_code == UNARY


def test_mode3_escape_of_vc1():
    # after reset, CODING 0x00010000 and PICTURE, then the inter block of tag 7 at quantizer 5
    word = 0x607080000a000000
    assert word == block_word(tag=7, intra=0, coded=1, quant=5)
    escape = code(HM_INTER, ESCAPE)
    bits = escape + "00" + "1" + "101" + "01" + "0010" + "0" + "10011"
    output = run(bits, [op.PICTURE << 60, word, op.status_word(3)], [ParameterSet.from_words(0x00440078, 0x00010000)])
    expected = [0] * 64
    expected[1] = 19                                          # inter scan position 2, row 0, column 1
    assert T.scans["inter_8x8"][2] == 1
    assert coefficients(output, 0) == expected
    assert [value for value, _ in output.results] == [0, 0x00070001, len(escape) + 18]
    # with the unary code of the reset set, size 5 is 0001
    bits = escape + "00" + "1" + "0001" + "01" + "0010" + "0" + "10011"
    output = run(bits, [word, op.status_word(3)])
    assert coefficients(output, 0) == expected
    assert [value for value, _ in output.results] == [0x00070001, len(escape) + 19]


def test_core_reset_forgets_mode3_sizes():
    model = PuffinModel(T)
    escape = code(HM_INTER, ESCAPE)
    word = block_word(intra=0, coded=1, quant=5)
    first = model.run_segment(escape + "00" + "1" + "00011" + "11" + "000001" + "0" + "00000000111" + "0" * 256,
                              [op.PICTURE << 60, word], [ParameterSet(level_code=THREE_BIT)])
    second = model.run_segment(escape + "00" + "1" + "1" + "00" + "001" + "1" + "11" + "0" * 256, [word], [])
    assert first.blocks[0].syntax.symbols[0].sizes == (11, 6)
    symbol = second.blocks[0].syntax.symbols[0]
    assert (symbol.header, symbol.sizes, symbol.run, symbol.level) == (True, (2, 3), 1, -3)


def test_inter_block_reads_from_position_zero_and_nothing_when_uncoded():
    table = T.ac[("inter", 2)]
    bits = code(table, (0, 3, 0)) + "1" + code(table, (1, 1, 1)) + "0" + "101"
    words = [block_word(tag=1, intra=0, coded=1), block_word(tag=2, intra=0, coded=0), op.header_word(op.GET, 3)]
    output = run(bits, [op.PICTURE << 60] + words, [ParameterSet(ac_inter=2)])
    inter = T.scans["inter_8x8"]
    assert coefficients(output, 0)[inter[0]] == -3
    assert coefficients(output, 0)[inter[2]] == 1
    assert coefficients(output, 1) == [0] * 64
    assert [value for value, _ in output.results] == [0, 0x10002, 0x20000, 5]


def mode3(run, level, last, sizes=""):
    """A mode-3 escape with level size 11 and run size 6, whose sizes the three-bit code gives as 00011 11."""
    sign = "1" if level < 0 else "0"
    return code(HM_INTRA, ESCAPE) + "00" + str(last) + sizes + format(run, "06b") + sign + format(abs(level), "011b")


@pytest.mark.parametrize("sign, expected", [(1, 2047), (-1, -2048)])
def test_ac_sum_saturates(sign, expected):
    # Y0 puts 2047 at raster 8 (zigzag position 2), Y1 adds its own at vertical position 1 (raster 8)
    dc = code(LM_LUMA, 0)
    bits = dc + mode3(1, sign * 2047, 1, "00011" + "11") + dc + mode3(0, sign * 2047, 1)
    words = [op.PICTURE << 60, block_word(tag=0, block=0, coded=1, quant=9),
             block_word(tag=1, block=1, coded=1, quant=9, acpred=1, left=1, qleft=9)]
    output = run(bits, words, [ParameterSet(level_code=THREE_BIT)])
    assert coefficients(output, 0)[8] == sign * 2047
    assert coefficients(output, 1)[8] == expected


def test_dc_saturates_at_both_ends():
    words = [block_word(tag=0, block=0, quant=1),
             block_word(tag=1, block=1, quant=1, left=1, qleft=1),
             block_word(tag=2, block=2, quant=1, top=1, qtop=1),
             block_word(tag=3, block=3, quant=1, left=1, qleft=1, top=1, qtop=1, corner=1, qcorner=1)]
    escape = code(LM_LUMA, ESCAPE)
    for sign, low, high in (("0", 2046, 2047), ("1", -2046, -2048)):
        bits = (escape + "1111111111" + sign) * 4
        output = run(bits, words)
        assert [coefficients(output, n)[0] for n in range(4)] == [1023 if sign == "0" else -1023, low, low, high]


# PREDICTION ARITHMETIC
def test_dc_step_and_inverse():
    assert [dc_step(q) for q in (1, 2, 3, 4, 5, 6, 7, 8, 31)] == [2, 4, 8, 8, 8, 9, 9, 10, 21]
    assert inverse(8) == 32768
    assert inverse(9) == 29127
    assert inverse(15) == 17476


def test_scaling_examples():
    # -30 at step 8 to step 9 is -26.67, and the shift rounds it to -27
    assert scale_dc(-30, 5, 7) == -27
    assert scale_dc(100, 1, 31) == 10      # 100 * 2 / 21 = 9.52
    assert scale_dc(-30, 5, 5) == -30
    # 100 * 7 / 15 = 46.67
    assert scale_ac(100, 4, 8) == 47
    assert scale_ac(-100, 4, 8) == -47
    assert scale_ac(2047, 31, 1) == 2047 * 61


def test_direction_rule():
    assert choose_direction(10, 10, 30) == (TOP, 30)        # |B-A| 0 < |B-C| 20
    assert choose_direction(10, 30, 30) == (LEFT, 10)
    assert choose_direction(10, 20, 30) == (LEFT, 10)       # equal gradients go to the left
    assert choose_direction(3, None, -3) == (LEFT, 3)       # B is 0
    assert choose_direction(10, None, -5) == (LEFT, 10)     # B is 0: 10 > 5
    assert choose_direction(4, None, -5) == (TOP, -5)
    assert choose_direction(None, None, 7) == (TOP, 7)
    assert choose_direction(-4, None, None) == (LEFT, -4)
    assert choose_direction(None, 9, None) == (LEFT, 0)
    assert choose_direction(None, None, None) == (LEFT, 0)


def test_dc_and_ac_prediction_with_scaling():
    # Y0 at quant 4: DC 40, first row 1..7 all 20, first column 1..7 all -10
    y0 = [BlockSpec(0, dc=40, quant=4, symbols=[])]
    encoder = Encoder(T, random.Random(1))
    encoder.picture(ParameterSet())
    zigzag = T.scans["intra_zigzag"]
    row_positions = [zigzag.index(c) for c in range(1, 8)]
    column_positions = [zigzag.index(8 * r) for r in range(1, 8)]
    placed = sorted([(p, 20) for p in row_positions] + [(p, -10) for p in column_positions])
    symbols, previous = [], 0
    for position, value in placed:
        symbols.append(AcSymbol(position - previous - 1, value))
        previous = position
    symbols[-1].last = 1
    y0[0].symbols = symbols
    encoder.macroblock(0, 0, 4, y0)
    # Y1 at quant 10 predicts from the left with AC prediction: vertical scan
    encoder.macroblock(0, 0, 10, [BlockSpec(1, dc=1, acpred=True, symbols=[AcSymbol(0, 5, 1)])])
    output = finish(encoder).output
    y1 = output.blocks[1]
    assert y1.direction == LEFT
    # DC 40 at step 8 to step 11: 29.09, so 29 + 1
    assert y1.coefficients[0] == 30
    # column -10 at d 7 to d 19: -3.68 rounds to -4; the symbol lands at raster 8
    assert [y1.coefficients[8 * r] for r in range(1, 8)] == [5 - 4] + [-4] * 6
    assert y1.coefficients[1:8] == [0] * 7


def test_scan_by_direction():
    dc = code(LM_LUMA, 0)
    symbol = code(HM_INTRA, (3, 1, 1)) + "0"              # position 4
    left = block_word(tag=0, block=0, quant=3)
    words = [left, block_word(tag=1, block=1, coded=1, acpred=1, quant=3, left=1, qleft=3),
             block_word(tag=2, block=2, coded=1, acpred=1, quant=3, top=1, qtop=3),
             block_word(tag=3, block=3, coded=1, acpred=0, quant=3, left=1, qleft=3, top=1, qtop=3, corner=1,
                        qcorner=3)]
    output = run(dc + (dc + symbol) * 3, words)
    assert coefficients(output, 1)[T.scans["intra_vertical"][4]] == 1
    assert coefficients(output, 2)[T.scans["intra_horizontal"][4]] == 1
    assert coefficients(output, 3)[T.scans["intra_zigzag"][4]] == 1
    assert T.scans["intra_vertical"][4] == 1 and T.scans["intra_horizontal"][4] == 8


def test_no_neighbour_counts_as_left_without_addition():
    bits = code(LM_LUMA, 2) + "1" + code(HM_INTRA, (0, 1, 1)) + "0"
    output = run(bits, [block_word(coded=1, acpred=1, quant=7)])
    assert output.blocks[0].direction == LEFT
    assert coefficients(output, 0)[0] == -2
    assert coefficients(output, 0)[8] == 1                   # vertical scan position 1
    assert sum(value != 0 for value in coefficients(output, 0)) == 2


TIE_WORDS = [block_word(tag=0, block=0, quant=4), block_word(tag=1, block=1, coded=1, quant=4),
             block_word(tag=2, block=2, coded=1, quant=4), 0x6037c00009884200]
NO_NEIGHBOUR_WORD = 0x6001c00006000000


def test_tie_of_the_gradients_goes_to_the_left():
    assert TIE_WORDS[3] == block_word(tag=3, block=3, coded=1, acpred=1, quant=4, left=1, top=1, qleft=4, qtop=4,
                                      qcorner=4)
    bits = (code(LM_LUMA, 10) + "0"
            + code(LM_LUMA, 3) + "1" + code(HM_INTRA, (0, 1, 0)) + "0" + code(HM_INTRA, (0, 2, 1)) + "1"
            + code(LM_LUMA, 3) + "0" + code(HM_INTRA, (1, 1, 0)) + "1" + code(HM_INTRA, (0, 3, 1)) + "0"
            + code(LM_LUMA, 1) + "0" + code(HM_INTRA, (0, 1, 0)) + "0" + code(HM_INTRA, (0, 1, 1)) + "1")
    output = run(bits, [op.PICTURE << 60] + TIE_WORDS, [ParameterSet(4, 4)])
    y3 = output.blocks[3]
    assert (y3.neighbour_dcs, y3.direction) == ((3, None, -3), LEFT)
    assert [coefficients(output, 2)[8 * row] for row in range(8)] == [3, -1, 3, 0, 0, 0, 0, 0]
    # +1 and -1 at vertical positions 1 and 2 (raster 8 and 16), plus Y2's -1 and 3
    expected = [0] * 64
    expected[0] = 4
    expected[16] = 2
    assert y3.coefficients == expected


def test_first_block_after_reset_takes_the_vertical_scan():
    assert NO_NEIGHBOUR_WORD == block_word(coded=1, acpred=1, quant=3)
    bits = (code(LM_LUMA, 5) + "0" + code(HM_INTRA, (0, 1, 0)) + "0" + code(HM_INTRA, (0, 2, 0)) + "1"
            + code(HM_INTRA, (0, 3, 1)) + "0")
    output = run(bits, [NO_NEIGHBOUR_WORD])
    assert T.scans["intra_vertical"][1:4] == [8, 16, 24]
    expected = [0] * 64
    expected[0], expected[8], expected[16], expected[24] = 5, 1, -2, 3
    assert coefficients(output, 0) == expected
    assert output.results == [(0x00000003, 0xFFFFFFFF)]


def test_inter_block_leaves_no_predictor():
    words = [block_word(tag=0, block=0, quant=3), block_word(tag=1, block=0, intra=0, coded=0),
             block_word(tag=2, block=1, quant=3, left=1, qleft=3)]
    with pytest.raises(AvailabilityError):
        run("000" * 2, words)


# AVAILABILITY RULES
def test_availability_rules_accept_raster_order():
    encoder = Encoder(T, random.Random(3))
    encoder.picture(ParameterSet())
    for number in range(8):
        encoder.macroblock(number % 4, number // 4, 3 + number % 3,
                           [BlockSpec(block, dc=number - block) for block in range(6)])
    output = finish(encoder).output
    flags = [(b.command.left, b.command.top, b.command.corner) for b in output.blocks]
    assert flags[0:6] == [(0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 1), (0, 0, 0), (0, 0, 0)]
    assert flags[6:12] == [(1, 0, 0), (1, 0, 0), (1, 1, 1), (1, 1, 1), (1, 0, 0), (1, 0, 0)]
    assert flags[4 * 6:4 * 6 + 6] == [(0, 1, 0), (1, 1, 1), (0, 1, 0), (1, 1, 1), (0, 1, 0), (0, 1, 0)]
    assert flags[5 * 6:5 * 6 + 6] == [(1, 1, 1)] * 6


@pytest.mark.parametrize("case", [
    "left_of_y0_without_previous", "left_after_gap", "top_without_row_above", "corner_without_top",
    "wrong_quant", "inter_with_flags", "above_overwritten", "corner_of_y2_without_left",
])
def test_availability_rules_reject(case):
    y = lambda **f: block_word(quant=4, **f)  # noqa: E731
    mb = lambda x, yy: [y(block=b, mb_x=x, mb_y=yy) for b in range(6)]  # noqa: E731
    words = {
        "left_of_y0_without_previous": [y(block=0, mb_x=1, left=1, qleft=4)],
        "left_after_gap": mb(0, 0) + mb(2, 0) + [y(block=0, mb_x=1, left=1, qleft=4)],
        "top_without_row_above": mb(0, 0) + [y(block=0, mb_x=1, mb_y=1, top=1, qtop=4)],
        "corner_without_top": mb(0, 0) + [y(block=0, mb_x=1, corner=1, qcorner=4)],
        "wrong_quant": mb(0, 0) + [y(block=0, mb_x=1, left=1, qleft=5)],
        "inter_with_flags": mb(0, 0) + [block_word(block=0, mb_x=1, intra=0, left=1, qleft=4)],
        "above_overwritten": mb(0, 0) + mb(0, 2) + [y(block=0, mb_x=0, mb_y=1, top=1, qtop=4)],
        "corner_of_y2_without_left": mb(0, 0) + [y(block=0, mb_x=1), y(block=1, mb_x=1, left=1, qleft=4),
                                                 y(block=2, mb_x=1, corner=1, qcorner=4)],
    }[case]
    with pytest.raises(AvailabilityError):
        run("000" * len(words), words)
    run("000" * len(words), words, check=False)


def test_sequencer_flags_pass_the_checker_in_a_p_picture():
    rng = random.Random(11)
    encoder = Encoder(T, rng)
    encoder.picture(ParameterSet())
    for number in range(60):
        kind = rng.random()
        specs = [BlockSpec(block, intra=kind < 0.5 or (kind > 0.8 and block % 2 == 0), dc=rng.randint(-9, 9))
                 for block in range(6)]
        if kind < 0.9:
            encoder.macroblock(number % 10, number // 10, rng.randint(1, 31), specs)
    finish(encoder)


# HEADER READS AND STATUS
def test_header_reads():
    bits = "1011" + "0" * 31 + "1101" + "0" + "1" * 32 + "10100101"
    words = [op.header_word(op.SHOW, 4), op.header_word(op.GET, 4), op.header_word(op.SKIP, 31),
             op.header_word(op.GET, 4), op.ALIGN << 60, op.header_word(op.GET, 32), op.header_word(op.GET, 8),
             op.ALIGN << 60, op.status_word(3), op.status_word(0), op.status_word(1), 0xA << 60,
             (op.GET << 60) | (0x12345 << 8) | 3]
    output = run(bits, words)
    assert [value for value, _ in output.results] == [0b1011, 0b1011, 0, 0b1101, 1, 0xFFFFFFFF, 0xA5, 0, 80, 0, 0,
                                                      0xFFFFFFFF, 0]
    assert output.results[9] == (0, 0xFFFFFFFF)


def test_status_counters():
    escape = code(HM_INTRA, ESCAPE)
    dc = code(LM_LUMA, 0)
    bits = dc + dc + escape + "1" + escape
    words = [block_word(tag=1), block_word(tag=2, block=1, coded=1), op.status_word(1), op.status_word(2),
             op.status_word(3)]
    output = run(bits, words)
    assert [value for value, _ in output.results][2:] == [2, 1, len(bits)]


# READ-AND-CLEAR OF COUNTER 0
def test_counter_0_is_known_only_until_a_block_with_symbols():
    dc = code(LM_LUMA, 0)
    words = [op.status_word(0), op.status_word(0, True), block_word(tag=1, intra=0, coded=0), op.status_word(0),
             block_word(tag=2), op.status_word(0), op.status_word(0, True), op.status_word(0), op.status_word(0),
             block_word(tag=3, block=1), op.status_word(0, True), op.status_word(0)]
    output = run(dc + dc, words)
    masks = [mask for _, mask in output.results]
    assert [value for value, _ in output.results] == [0, 0, 0x10000, 0, 0x20000, 0, 0, 0, 0, 0x30000, 0, 0]
    assert masks == [0xFFFFFFFF] * 5 + [0, 0] + [0xFFFFFFFF] * 3 + [0, 0xFFFFFFFF]


def test_bit_2_is_ignored_for_counters_1_to_3():
    dc = code(LM_LUMA, 0)
    words = [block_word(tag=1), op.status_word(1, True), op.status_word(2, True), op.status_word(3, True),
             op.status_word(0), op.status_word(1)]
    output = run(dc, words)
    assert output.results[1:] == [(1, 0xFFFFFFFF), (0, 0xFFFFFFFF), (len(dc), 0xFFFFFFFF), (0, 0), (1, 0xFFFFFFFF)]


def test_read_and_clear_takes_ignored_fields_and_only_counter_0():
    assert op.status_word(0, True) == 0x9000000000000004
    assert op.status_word(3, True) == 0x9000000000000007
    assert op.clears_turnaround(0x9ABCDEF012345678 & ~7 | 4)
    assert not op.clears_turnaround(op.status_word(2, True))
    assert not op.clears_turnaround(op.status_word(0))
    assert not op.clears_turnaround((op.FLAG << 60) | 4)
    encoder = Encoder(T, random.Random(2))
    encoder.status(0, clear=True)
    encoder.status(1, junk=0x40, clear=True)
    assert encoder.commands == [0x9000000000000004, 0x9000000000000045]


def test_core_reset_makes_counter_0_known():
    model = PuffinModel(T)
    dc = code(LM_LUMA, 0)
    first = model.run_segment(dc + "0" * 256, [block_word(tag=1), op.status_word(0)], [])
    second = model.run_segment("0" * 256, [op.status_word(0), op.status_word(0, True)], [])
    assert first.results[1] == (0, 0)
    assert second.results == [(0, 0xFFFFFFFF), (0, 0xFFFFFFFF)]


def test_picture_switches_tables():
    second = T.ac[("intra", 3)]
    bits = code(T.dc[(1, 0)], 1) + "0" + code(second, (0, 2, 1)) + "0"
    output = run(bits, [op.PICTURE << 60, block_word(coded=1, quant=3)], [ParameterSet(ac_luma=3, dc_set=1)])
    assert coefficients(output, 0)[0:2] == [1, 2]


# BITPLANES
def bitplane_flags(width, height, bits):
    imode, invert, flags = decode_bitplane(BitReader(bits), width, height, T.tile)
    return imode, invert, flags


def test_norm2_odd_count():
    # 3 x 1, INVERT 0: flag 0 alone, then the pair "100" (1, 0)
    assert bitplane_flags(3, 1, "0" + "10" + "1" + "100") == (1, 0, [1, 1, 0])


def test_norm2_pairs_and_invert():
    assert bitplane_flags(2, 2, "1" + "10" + "0" + "11") == (1, 1, [1, 1, 0, 0])
    assert bitplane_flags(4, 1, "0" + "10" + "101" + "100") == (1, 0, [0, 1, 1, 0])


def test_diff2_prediction():
    # INVERT 1, D = 1 0 / 0 1 on 2 x 2: F0 = 1^1 = 0, F1 = 0^F0 = 0, F2 = 0^F0 = 0, F3 = 1^F2 (left == above) = 1
    assert bitplane_flags(2, 2, "1" + "001" + "100" + "101") == (2, 1, [0, 0, 0, 1])
    # left and above differ: prediction is INVERT
    _, _, flags = bitplane_flags(2, 2, "0" + "001" + "101" + "0")
    assert flags == [0, 1, 0, 0]


def test_norm6_three_by_two_with_residuals():
    # 4 x 5: tiles 3 wide and 2 high, one residual column and one residual row of three flags
    bits = "0" + "11" + code(T.tile, 5) + code(T.tile, 0) + "1" + "10110" + "1" + "011"
    _, _, flags = bitplane_flags(4, 5, bits)
    assert flags == [1, 0, 1, 1,
                     0, 1, 0, 1,
                     1, 0, 0, 0,
                     1, 0, 0, 0,
                     0, 0, 0, 0]


def test_norm6_two_by_three():
    # 5 x 3: height a multiple of 3 and width not, tiles 2 wide and 3 high, one residual column
    bits = "0" + "11" + code(T.tile, 1) + code(T.tile, 40) + "0"
    _, _, flags = bitplane_flags(5, 3, bits)
    # value 40 = bits 3 and 5: (1,1) and (2,1) of the second tile
    assert flags == [0, 1, 0, 0, 0,
                     0, 0, 0, 0, 1,
                     0, 0, 0, 0, 1]


def test_norm6_empty_residual_row_still_has_its_skip_bit():
    # 1 x 1: no tile, a residual column of one flag, and a residual row with no flags
    assert bitplane_flags(1, 1, "0" + "11" + "1" + "1" + "0") == (3, 0, [1])
    reader = BitReader("0" + "11" + "0" + "1" + "1")
    decode_bitplane(reader, 1, 1, T.tile)
    assert reader.position == 5


def test_rowskip_and_colskip():
    assert bitplane_flags(3, 2, "0" + "010" + "0" + "1101") == (5, 0, [0, 0, 0, 1, 0, 1])
    assert bitplane_flags(3, 2, "1" + "011" + "110" + "0" + "101") == (6, 1, [0, 1, 1, 1, 1, 0])


def test_raw_plane_and_flags():
    words = [op.flag_word(0, 3), op.bitplane_word(0), op.flag_word(0, 3), op.flag_word(0, 20),
             op.bitplane_word(0), op.flag_word(0, 3), op.flag_word(0, 12), op.flag_word(3, 0),
             op.bitplane_word(3), op.flag_word(1, 1)]
    bits = "1" + "0000" + "0" + "10" + "0" * 6
    output = run(bits, [op.PICTURE << 60] + words, [ParameterSet(4, 3)])
    values = [value for value, _ in output.results][1:]
    assert values == [0x80000000, 0x03, 2, 0x80000000, 0x10, 0, 0x80000000, 0x80000000, 0x80000000, 0x80000000]
    assert {mask for _, mask in output.results} == {0xFFFFFFFF}


def test_flags_belong_to_their_picture():
    # the example of the interface: words 0 to 254 hold the small plane, and nothing is read from them later
    rng = random.Random(5)
    small = [rng.randint(0, 1) for _ in range(60 * 34)]
    large = [rng.randint(0, 1) for _ in range(120 * 68)]
    encoder = Encoder(T, rng)
    encoder.picture(ParameterSet(60, 34))
    encoder.flag(0, 100)
    encoder.bitplane(0, small, 3, 0)
    encoder.flag(0, 100)
    encoder.picture(ParameterSet(120, 68))
    for index in (4000, 100):
        encoder.flag(0, index)
    encoder.bitplane(0, large, 1, 1)
    for index in (4000, 100):
        encoder.flag(0, index)
    values = [value for value, _ in finish(encoder).output.results]
    assert [values[1], values[3]] == [0x80000000, small[100]]
    assert values[5:7] == [0x80000000, 0x80000000]
    assert values[8:10] == [large[4000], large[100]]


def test_bitplane_error_keeps_the_planes_of_the_picture():
    words = [op.PICTURE << 60, op.bitplane_word(2), op.bitplane_word(3), op.flag_word(2, 5), op.flag_word(0, 5),
             op.flag_word(3, 5)]
    output = run("1" + "0000", words, [ParameterSet(4, 3)])
    assert [value for value, _ in output.results] == [0, 0x03, 0x80000000, 2, 0x80000000, 0x80000000]


def test_core_reset_clears_the_planes():
    model = PuffinModel(T)
    first = model.run_segment("0" + "0000" + "0" * 256, [op.bitplane_word(1), op.flag_word(1, 7)], [])
    second = model.run_segment("0" * 256, [op.flag_word(1, 7)], [])
    assert first.results[1] == (2, 0xFFFFFFFF)
    assert second.results == [(0x80000000, 0xFFFFFFFF)]


def revision_of_the_ties(text):
    value = 0
    for bit, output in re.findall(r"u_bit(\d)\s*\(\.HI\s*\((\S*)\s*\)", text):
        if output.startswith("revision"):
            value |= 1 << int(bit)
    return value


def test_id_matches_the_rtl_and_the_benches():
    with open(os.path.join(ROOT, "rtl/puffin_apb.v")) as source:
        upper = re.findall(r"ID_PART\s*=\s*24'h([0-9a-fA-F_]+)", source.read())
    assert len(upper) == 1
    upper = int(upper[0].replace("_", ""), 16)
    with open(os.path.join(ROOT, "rtl/sky130/puffin_revision.v")) as source:
        ties = source.read()
    assert len(re.findall(r"sky130_fd_sc_hd__conb_1 u_bit\d", ties)) == 8
    assert (upper << 8 | revision_of_the_ties(ties)) == op.ID_VALUE
    with open(os.path.join(ROOT, "rtl/ihp/puffin_revision.v")) as source:
        constant = re.findall(r"assign revision = 8'h([0-9a-fA-F]+);", source.read())
    assert [upper << 8 | int(value, 16) for value in constant] == [op.ID_VALUE]
    for path in ["tb/puffin_vld_tb.sv", "tb/puffin_vld_xcheck_tb.sv"]:
        with open(os.path.join(ROOT, path)) as source:
            found = re.findall(r"ID_VALUE = 32'h([0-9a-fA-F_]+)", source.read())
        assert [int(value.replace("_", ""), 16) for value in found] == [op.ID_VALUE], path


# ROUND TRIPS
def random_symbols(rng, start, level_limit, run_limit):
    symbols, position = [], start
    while True:
        run = min(run_limit, rng.choice((0, 0, 1, 2, 5, 12, 30)))
        level = min(level_limit, rng.choice((1, 1, 2, 3, 8, 20, 60, 300, 2000)))
        if position + run > 63:
            break
        symbols.append(AcSymbol(run, rng.choice((1, -1)) * level, 0, rng.choice(("auto",) * 4 + ("esc3",))))
        position += run + 1
        if rng.random() < 0.2:
            break
    if not symbols:
        symbols.append(AcSymbol(0, 1))
    symbols[-1].last = 1
    return symbols


@pytest.mark.parametrize("seed", range(8))
def test_block_round_trip(seed):
    rng = random.Random(seed)
    encoder = Encoder(T, rng)
    written = []
    for picture in range(4):
        level_code = rng.randint(0, 1)
        sizes = (rng.choice(LEVEL_SIZES[level_code]), rng.choice(RUN_SIZES))
        encoder.picture(ParameterSet(ac_luma=rng.randint(0, 3), ac_chroma=rng.randint(0, 3), ac_inter=rng.randint(0, 3),
                                     dc_set=rng.randint(0, 1), level_code=level_code), escape_sizes=sizes)
        for number in range(6):
            quant = rng.randint(1, 31)
            specs = []
            for block in range(6):
                intra = rng.random() < 0.7
                limit = {1: 1023, 2: 511}.get(quant, 255)
                symbols = random_symbols(rng, 1 if intra else 0, (1 << sizes[0]) - 1, (1 << sizes[1]) - 1)
                specs.append(BlockSpec(block, intra=intra, dc=rng.randint(-limit, limit),
                                       dc_escape=rng.random() < 0.2, symbols=symbols if rng.random() < 0.8 else [],
                                       acpred=rng.random() < 0.5))
            written.extend(specs)
            encoder.macroblock(number, picture, quant, specs)
    segment = finish(encoder)
    assert len(segment.output.blocks) == len(written)
    for spec, outcome in zip(written, segment.output.blocks):
        if outcome.command.intra:
            assert outcome.syntax.dc_diff == spec.dc
        got = [(s.run, s.level, s.last) for s in outcome.syntax.symbols]
        assert got == [(s.run, s.level, s.last) for s in spec.symbols]


@pytest.mark.parametrize("width, height", [(1, 1), (2, 1), (1, 2), (3, 3), (4, 3), (5, 6), (7, 5), (6, 9),
                                           (8, 7), (11, 4), (120, 68), (119, 67)])
def test_bitplane_round_trip(width, height):
    rng = random.Random(width * 131 + height)
    for imode in range(1, 7):
        for invert in (0, 1):
            flags = [int(rng.random() < 0.4) for _ in range(width * height)]
            bits = bitplane_bits(flags, width, height, imode, invert, T.tile)
            reader = BitReader(bits)
            assert decode_bitplane(reader, width, height, T.tile) == (imode, invert, flags)
            assert reader.position == len(bits)


# GENERATED CASES
def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(CASE_NAMES)
    assert names == sorted(n for n in os.listdir(committed) if os.path.isdir(os.path.join(committed, n)))
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        # the testbench records the cycle table, not the generator
        assert files == sorted(n for n in os.listdir(os.path.join(committed, name)) if n != CYCLE_TABLE)
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name), files,
                                                   shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def read_hex(folder, name):
    with open(os.path.join(folder, name)) as source:
        return [int(line, 16) for line in source if line.strip()]


def replay(name, usage=None):
    """Decodes a committed case from its files and checks every result and row against them."""
    folder = os.path.join(ROOT, "tests", "cases", name)
    counts = read_hex(folder, "counts.hex")
    beats = read_hex(folder, "stream.hex")
    words = read_hex(folder, "commands.hex")
    results = read_hex(folder, "results.hex")
    rows = read_hex(folder, "coefs.hex")
    params = read_hex(folder, "params.hex")
    starts = read_hex(folder, "segments.hex")
    assert counts == [len(beats), len(words), len(rows) // 2, len(params) // 2, len(starts) // 5]
    segments = [starts[index:index + 5] for index in range(0, len(starts), 5)]
    ends = segments[1:] + [[len(beats), len(words), len(words), len(rows) // 2, len(params) // 2]]
    outputs = []
    for start, end in zip(segments, ends):
        assert start[1] == start[2]
        bits = "".join(format(beat, "0128b") for beat in beats[start[0]:end[0]])
        sets = [ParameterSet.from_words(params[2 * n], params[2 * n + 1]) for n in range(start[4], end[4])]
        model = PuffinModel(T, usage=usage)
        output = model.run_segment(bits, words[start[1]:end[1]], sets)
        expected = [(results[2 * n], results[2 * n + 1]) for n in range(start[1], end[1])]
        assert output.results == expected
        got = [value for row in output.rows for value in (row.data, (row.tag << 8) | row.last)]
        assert got == rows[2 * start[3]:2 * end[3]]
        assert output.bits_needed + 256 <= len(bits)
        assert op.opcode(words[end[1] - 1]) == op.STATUS and words[end[1] - 1] & 3 == 0
        outputs.append((output, words[start[1]:end[1]], sets))
    return outputs


CASE_NAMES = ["workload", "headers", "tables", "escapes", "bitplane", "shortblk", "inter", "edges", "apb",
              "resets", "stalls", "timing"]
CYCLE_TABLE = "cycles.hex"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_decode(name):
    replay(name)


def test_tables_case_uses_every_code():
    usage = set()
    replay("tables", usage)
    for table in list(T.ac.values()) + list(T.dc.values()) + [T.tile]:
        missing = [code for code in table.values if (table.name, code) not in usage]
        assert not missing, (table.name, missing[:5])


def blocks_of(name):
    return [block for output, _, _ in replay(name) for block in output.blocks]


def dc_tail(block):
    """The index of a DC code and the bits after it, for a DC that is not an escape."""
    quant = max(block.command.quant, 1)
    magnitude = abs(block.syntax.dc_diff)
    negative = int(block.syntax.dc_diff < 0)
    if magnitude == 0:
        return 0, ""
    if quant == 1:
        return (magnitude + 3) // 4, format((magnitude + 3) % 4, "02b") + str(negative)
    if quant == 2:
        return (magnitude + 1) // 2, format((magnitude + 1) % 2, "b") + str(negative)
    return magnitude, str(negative)


def test_tables_case_sweeps_dc_extra_bits():
    seen = set()
    for block in blocks_of("tables"):
        if block.command.intra and not block.syntax.dc_escape and block.command.quant in (1, 2):
            index, tail = dc_tail(block)
            seen.add((block.dc_table, block.command.quant, index, tail))
    for table in T.dc.values():
        for quant, width in ((1, 3), (2, 2)):
            for index in range(1, 119):
                for tail in ("0" * width, "1" * width):
                    assert (table.name, quant, index, tail) in seen, (table.name, quant, index, tail)


def test_escapes_case_covers_modes_and_dc_escapes():
    seen = set()
    for block in blocks_of("escapes"):
        for symbol in block.syntax.symbols:
            seen.add((block.ac_table, symbol.mode))
        if block.syntax.dc_escape:
            quant = min(max(block.command.quant, 1), 3)
            seen.add((block.dc_table, quant, block.syntax.dc_diff < 0))
            if block.dc_table == "dc_lm_luma.tbl" and quant == 1 and abs(block.syntax.dc_diff) == 1023:
                seen.add("longest")
    for table in T.ac.values():
        assert {(table.name, mode) for mode in (1, 2, 3)} <= seen, table.name
    for table in T.dc.values():
        assert {(table.name, quant, negative) for quant in (1, 2, 3) for negative in (False, True)} <= seen
    assert "longest" in seen


def mode3_pictures(name):
    """The level code and the mode-3 symbols, with their block numbers, of each picture and of each stretch
    from a core reset to the first PICTURE."""
    pictures = []
    for output, words, sets in replay(name):
        codes = iter(parameter_set.level_code for parameter_set in sets)
        symbols = []
        pictures.append((UNARY, symbols))
        number = 0
        for word in words:
            if op.opcode(word) == op.PICTURE:
                symbols = []
                pictures.append((next(codes), symbols))
            elif op.opcode(word) == op.BLOCK:
                symbols.extend((number, symbol) for symbol in output.blocks[number].syntax.symbols if symbol.mode == 3)
                number += 1
    return pictures


def test_escapes_case_sweeps_mode3_sizes():
    seen, largest = set(), set()
    held = 0
    for level_code, symbols in mode3_pictures("escapes"):
        if not symbols:
            continue
        first = symbols[0][1]
        assert first.header and not any(symbol.header for _, symbol in symbols[1:])
        level_size, run_size = first.sizes
        seen.add((level_code, level_size, run_size))
        held += len({number for number, _ in symbols}) > 2
        for _, symbol in symbols:
            if abs(symbol.level) == (1 << level_size) - 1:
                largest.add((level_code, level_size, "level"))
            if symbol.run == (1 << run_size) - 1:
                largest.add((level_code, run_size, "run"))
    assert {(code, size) for code, size, _ in seen} == {(code, size) for code in LEVEL_CODES
                                                        for size in LEVEL_SIZES[code]}
    assert {(code, size) for code, _, size in seen} == {(code, size) for code in LEVEL_CODES for size in RUN_SIZES}
    assert {(code, size, "level") for code in LEVEL_CODES for size in LEVEL_SIZES[code]} <= largest
    assert {(code, size, "run") for code in LEVEL_CODES for size in RUN_SIZES} <= largest
    assert held >= 18


def test_escapes_case_reads_sizes_after_picture_and_reset():
    segments = replay("escapes")
    output, words, sets = segments[1]
    assert words[:2] == [op.PICTURE << 60, 0x607080000a000000]
    assert (sets[0].size_word(), sets[0].coding_word()) == (0x00440078, 0x00010000)
    assert output.results[1] == (0x00070001, 0xFFFFFFFF)
    start, end = output.spans[1]
    assert end - start == len(code(HM_INTER, ESCAPE)) + 18
    assert output.blocks[0].coefficients == [0, 19] + [0] * 62
    held = output.blocks[-1].syntax.symbols[0].sizes
    # the next segment, from a core reset, reads other sizes with the unary code before its PICTURE
    output, words, _ = segments[2]
    assert op.opcode(words[0]) == op.BLOCK
    symbol = output.blocks[0].syntax.symbols[0]
    assert symbol.header and symbol.sizes != held and symbol.sizes[0] == 8


def test_headers_case_covers_counts_and_offsets():
    (output, words, _), = replay("headers")
    reads = {(op.opcode(word), (word & 0x1F) + 1) for word in words}
    for code in (op.GET, op.SHOW, op.SKIP):
        assert {(code, count) for count in range(1, 33)} <= reads
    aligns = {value for word, (value, _) in zip(words, output.results) if op.opcode(word) == op.ALIGN}
    assert aligns == set(range(8))
    assert {op.opcode(word) for word in words} >= {0x0, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF}
    pairs = list(zip(words, words[1:]))
    assert (op.header_word(op.GET, 32), op.header_word(op.GET, 8)) in pairs
    assert (op.header_word(op.SKIP, 32), op.header_word(op.SHOW, 8)) in pairs


def test_bitplane_case_covers_modes_and_shapes():
    (output, words, sets), _ = replay("bitplane")
    seen = set()
    sizes = iter([ParameterSet()] + sets)
    size = next(sizes)
    planes = iter(output.planes)
    for word, (value, _) in zip(words, output.results):
        code = op.opcode(word)
        if code == op.PICTURE:
            size = next(sizes)
        elif code == op.BITPLANE and word & 3 == 3:
            seen.add("plane 3")
        elif code == op.BITPLANE:
            _, imode, invert, _ = next(planes)
            width, height = size.width, size.height
            seen.add((imode, invert, width * height % 2))
            if imode in (3, 4):
                shape = (2, 3) if height % 3 == 0 and width % 3 else (3, 2)
                seen.add((shape, width % shape[0] > 0, height % shape[1] > 0))
            seen.add((width, height))
        elif code == op.FLAG and value == 0x80000000:
            seen.add("out of range")
        elif code == op.FLAG and not value & 2:
            seen.add(("flag", word & 3, value & 1))
    assert {(imode, invert, odd) for imode in range(7) for invert in (0, 1) for odd in (0, 1)} - seen == set()
    assert {((3, 2), True, True), ((2, 3), True, False), ((3, 2), False, False)} <= seen
    assert {(1, 1), (120, 68), "plane 3", "out of range"} <= seen
    assert {("flag", plane, value) for plane in range(3) for value in (0, 1)} <= seen


def flag_reads(name):
    """FLAGs of planes 0 to 2 inside the active size, with the state of the plane and the last other command."""
    reads = []
    for number, (output, words, sets) in enumerate(replay(name)):
        sizes = iter(sets)
        width, height = 120, 68
        picture = 0
        decoded = {}
        previous = (None, None)
        behind = False
        for word, (value, _) in zip(words, output.results):
            code = op.opcode(word)
            plane = word & 3
            if code == op.PICTURE:
                size = next(sizes)
                width, height = size.width, size.height
                picture += 1
            elif code == op.BITPLANE and plane < 3:
                decoded[plane] = picture
            elif code == op.FLAG and plane < 3 and (word >> 16) & 0x1FFF < width * height:
                if plane not in decoded:
                    state = "not decoded"
                elif decoded[plane] < picture:
                    state = "earlier picture"
                else:
                    state = "this picture"
                reads.append((number, plane, (word >> 16) & 0x1FFF, (width, height), state, value, previous, behind))
            behind = False
            if code != op.FLAG:
                previous = (word, value)
                behind = True
    return reads


def test_bitplane_case_reads_planes_of_earlier_pictures_and_resets():
    reads = flag_reads("bitplane")
    for _, _, _, _, state, value, _, _ in reads:
        assert (value == 0x80000000) == (state != "this picture")
    first = reads[:3]
    assert {(number, plane, state) for number, plane, _, _, state, _, _, _ in first} == \
        {(0, plane, "not decoded") for plane in range(3)}
    earlier = {plane for _, plane, _, _, state, _, _, _ in reads if state == "earlier picture"}
    assert earlier == {0, 1, 2}
    # a plane of 60 x 34 read inside and past its old end after a PICTURE of 120 x 68
    after_growth = {index for _, plane, index, size, state, _, _, _ in reads
                    if plane == 0 and size == (120, 68) and state == "earlier picture"}
    assert {index < 2040 for index in after_growth} == {True, False}
    # every mode, raw included, with a FLAG of the same plane right behind, and FLAGs after a BITPLANE error
    modes = {(previous[1] >> 4) & 7 for _, plane, _, _, _, _, previous, behind in reads
             if behind and op.opcode(previous[0]) == op.BITPLANE and previous[0] & 3 == plane}
    assert modes == set(range(7))
    after_error = {(plane, state) for _, plane, _, _, state, _, previous, _ in reads
                   if previous[0] == op.bitplane_word(3)}
    assert {state for _, state in after_error} == {"this picture", "earlier picture"}
    assert {plane for plane, _ in after_error} == {0, 1, 2}
    # a PICTURE that clears the planes while the bitplane unit is idle, then a FLAG
    (first_output, first_words, _), (_, words, _) = replay("bitplane")
    assert any(op.opcode(first_words[n]) == op.PICTURE and op.opcode(first_words[n + 1]) == op.STATUS
               and op.opcode(first_words[n + 2]) == op.FLAG and first_output.results[n + 2][0] == 0x80000000
               for n in range(len(first_words) - 2))
    # the second segment opens with FLAGs of the plane cut by the core reset and of one decoded before it
    cut = [word for word in first_words if op.opcode(word) == op.BITPLANE][-1] & 3
    assert op.opcode(words[0]) == op.FLAG and words[0] & 3 == cut
    assert [state for number, _, _, _, state, _, _, _ in reads if number == 1][:2] == ["not decoded"] * 2


def test_edges_case_saturates_and_errors():
    blocks = blocks_of("edges")
    values = {value for block in blocks for value in block.coefficients}
    assert {2047, -2048} <= values
    errors = {block.syntax.error for block in blocks}
    assert {"run past 63", "escape after escape"} <= errors
    turned = [block for block in blocks if block.command.block == 3 and block.command.quant not in
              (block.command.qleft, block.command.qtop, block.command.qcorner)]
    assert turned


def test_edges_case_sends_top_neighbours_close_behind():
    # a top neighbour fewer than four blocks back is still held by the design when the block arrives
    close = set()
    for output, words, sets in replay("edges"):
        sizes = iter(sets)
        width = None
        recent = []
        for word in words:
            if op.opcode(word) == op.PICTURE:
                width = next(sizes).width
                recent = []
            if op.opcode(word) != op.BLOCK:
                continue
            command = BlockCommand.unpack(word)
            if command.intra and command.top and command.kind in (0, 1, 4, 5):
                source = {0: 2, 1: 3}.get(command.kind, command.kind)
                above = (command.mb_x, command.mb_y - 1, source)
                if above in recent[-3:]:
                    close.add((width, command.kind, command.acpred == 1 and command.qtop != command.quant))
            recent.append((command.mb_x, command.mb_y, command.kind))
    for width in (1, 2):
        assert {kind for w, kind, _ in close if w == width} == {0, 1, 4, 5}, width
    assert (1, 4, True) in close and (2, 4, True) in close


def test_edges_case_opens_segments_with_the_tie_and_the_lone_block():
    segments = replay("edges")
    output, words, sets = segments[1]
    assert words[:5] == [op.PICTURE << 60] + TIE_WORDS and sets[0] == ParameterSet(4, 4)
    assert output.blocks[3].coefficients[0:17:8] == [4, 0, 2] and output.blocks[3].direction == LEFT
    output, words, sets = segments[2]
    assert words[0] == NO_NEIGHBOUR_WORD
    assert output.blocks[0].coefficients[0:25:8] == [5, 1, -2, 3]


def test_edges_case_ties_and_blocks_without_neighbours():
    # ties as (corner, equal DCs, a neighbour quantizer differs, chroma), lone blocks as (chroma, first after a core
    # reset, behind an inter block of the macroblock)
    ties, lone = set(), set()
    for number, (output, _, _) in enumerate(replay("edges")):
        for index, block in enumerate(output.blocks):
            command = block.command
            if not (command.intra and command.acpred):
                continue
            left, corner, top = block.neighbour_dcs
            base = corner or 0
            if left is not None and top is not None and abs(base - left) == abs(base - top):
                quants = [command.qleft, command.qtop] + ([command.qcorner] if command.corner else [])
                ties.add((command.corner, left == top, any(q != command.quant for q in quants), command.kind >= 4))
            if block.neighbour_dcs == (None, None, None) and block.syntax.symbols:
                before = output.blocks[index - 1].command if index else None
                behind_inter = before is not None and not before.intra and before.position == command.position
                lone.add((command.kind >= 4, index == 0 and number > 0, behind_inter))
    assert {(0, False, False, False), (1, False, False, False), (1, True, False, False), (1, False, True, False),
            (0, False, False, True)} <= ties
    assert {(False, True, False), (False, False, True), (True, False, False)} <= lone


def test_inter_case_covers_every_set():
    seen = {(block.ac_table, bool(block.syntax.symbols)) for block in blocks_of("inter") if not block.command.intra}
    for index in range(4):
        name = T.ac[("inter", index)].name
        assert {(name, True), (name, False)} <= seen


def test_workload_case_shape():
    (output, words, _), = replay("workload")
    blocks = output.blocks
    assert len(blocks) == 900 and all(block.command.intra for block in blocks)
    assert {(block.command.mb_x, block.command.mb_y) for block in blocks} == \
        {(n % 120, n // 120) for n in range(150)}
    first = next(n for n, word in enumerate(words) if op.opcode(word) == op.BLOCK)
    start = output.spans[first - 3][0]
    end = output.spans[len(words) - 5][1]
    assert 162.5 <= (end - start) / 150 <= 163.5


def test_stalls_case_ends_with_long_blocks():
    (output, words, sets), = replay("stalls")
    last = max(n for n, word in enumerate(words) if op.opcode(word) == op.PICTURE)
    first_block = sum(1 for word in words[:last] if op.opcode(word) == op.BLOCK)
    blocks = output.blocks[first_block:]
    assert len(blocks) >= 120
    assert all(8 <= len(block.syntax.symbols) <= 40 for block in blocks)


def test_resets_case_segments_start_with_a_picture():
    segments = replay("resets")
    assert len(segments) >= 48
    plane = None
    for number, (output, words, sets) in enumerate(segments):
        # every fourth segment from 3 on first reads the plane decoded before its core reset
        results = output.results
        if number % 4 == 3:
            assert op.opcode(words[0]) == op.FLAG and words[0] & 3 == plane
            assert results[0] == (0x80000000, 0xFFFFFFFF)
            words, results = words[1:], results[1:]
        # a read-and-clear before any turnaround reads 0
        assert op.clears_turnaround(words[0]) and results[0] == (0, 0xFFFFFFFF)
        assert op.opcode(words[1]) == op.PICTURE and sets
        plane = [word for word in words if op.opcode(word) == op.BITPLANE][-1] & 3


def turnaround_reads(output, words):
    """Reads of counter 0 as (command, clears, result, blocks with symbols since the last read)."""
    reads = []
    blocks = 0
    for number, (word, result) in enumerate(zip(words, output.results)):
        if op.opcode(word) == op.BLOCK and (word >> 47) & 3:
            blocks += 1
        elif op.opcode(word) == op.STATUS and word & 3 == 0:
            reads.append((number, op.clears_turnaround(word), result, blocks))
            blocks = 0
    return reads


def symbol_block(word):
    return op.opcode(word) == op.BLOCK and (word >> 47) & 3 != 0


def test_workload_case_clears_once_a_picture():
    (output, words, _), = replay("workload")
    pictures = [n for n, word in enumerate(words) if op.opcode(word) == op.PICTURE] + [len(words)]
    for start, end in zip(pictures, pictures[1:]):
        clears = [n for n in range(start, end) if op.clears_turnaround(words[n])]
        last_block = max(n for n in range(start, end) if op.opcode(words[n]) == op.BLOCK)
        assert len(clears) == 1 and clears[0] > last_block
        assert output.results[clears[0]][1] == 0
    assert output.results[-1] == (0, 0xFFFFFFFF)


def test_shortblk_case_reads_and_clears():
    segments = replay("shortblk")
    (output, words, _) = segments[0]
    reads = turnaround_reads(output, words)
    # before any turnaround, and between two blocks of one macroblock
    assert reads[0][1] and reads[0][2] == (0, 0xFFFFFFFF) and reads[0][0] < min(
        n for n, word in enumerate(words) if op.opcode(word) == op.BLOCK)
    assert any(op.clears_turnaround(words[n]) and symbol_block(words[n - 1]) and symbol_block(words[n + 1])
               and BlockCommand.unpack(words[n - 1]).position == BlockCommand.unpack(words[n + 1]).position
               for n in range(1, len(words) - 1))
    # bit 2 on counters 1 to 3 between two reads of counter 0 with no block between
    other = [op.status_word(counter, True) for counter in (1, 2, 3)]
    assert any(words[n:n + 5] == [op.status_word(0)] + other + [op.status_word(0)] for n in range(len(words)))
    # from a core reset: adjacent blocks, a read-and-clear, a block of the same shape, a read-and-clear
    shape = ~((0xFF << 52) | (0x3FFF << 30))
    assert len(segments) >= 3
    for output, words, _ in segments[1:]:
        blocks = [n for n, word in enumerate(words) if symbol_block(word)]
        first, second, third = blocks[:3]
        assert second == first + 1 and op.clears_turnaround(words[second + 1]) and third == second + 2
        assert op.clears_turnaround(words[third + 1])
        assert len({words[n] & shape for n in (first, second, third)}) == 1
        assert [read[3] for read in turnaround_reads(output, words)] == [0, 2, 1, 0]


def test_resets_case_clears_ahead_of_resets():
    cleared = 0
    for number, (output, words, _) in enumerate(replay("resets")):
        reads = turnaround_reads(output, words)
        last_block = max(n for n, word in enumerate(words) if symbol_block(word))
        late = [read for read in reads if read[1] and read[0] > last_block]
        assert bool(late) == (number % 8 < 2)
        if late:
            cleared += 1
            assert reads[-1][0] > late[0][0] and reads[-1][2] == (0, 0xFFFFFFFF)
    assert cleared == 12


def test_apb_case_clears_around_the_apb_reset():
    (output, words, _), = replay("apb")
    behind = [n for n in range(len(words) - 1) if op.opcode(words[n]) == op.BITPLANE
              and op.opcode(words[n + 1]) == op.FLAG and words[n] & 3 == words[n + 1] & 3][-1]
    assert op.clears_turnaround(words[behind - 1]) and output.results[behind - 1][1] == 0
    after = next(n for n in range(behind + 1, len(words)) if op.opcode(words[n]) != op.FLAG)
    assert op.clears_turnaround(words[after]) and output.results[after] == (0, 0xFFFFFFFF)


def test_stalls_case_clears_before_the_last_picture():
    (output, words, _), = replay("stalls")
    clears = [n for n, word in enumerate(words) if op.clears_turnaround(word)]
    last = max(n for n, word in enumerate(words) if op.opcode(word) == op.PICTURE)
    assert max(clears) < last
    between = [n for n in clears if op.opcode(words[n - 1]) == op.BLOCK and op.opcode(words[n + 1]) == op.BLOCK]
    behind = [n for n in clears if words[n - 4:n] == [op.status_word(counter) for counter in range(4)]]
    assert len(between) >= 4 and len(behind) >= 4 and len(between) + len(behind) == len(clears)
    assert sum(symbol_block(words[n - 1]) and symbol_block(words[n + 1]) for n in between) >= 2


# CYCLE TIMING
def test_timing_case_segments_open_with_their_only_picture():
    segments = replay("timing")
    assert len(segments) >= 20
    for output, words, sets in segments:
        assert op.opcode(words[0]) == op.PICTURE and len(sets) == 1
        assert sum(op.opcode(word) == op.PICTURE for word in words) == 1


def test_timing_case_scales_each_neighbour_and_sends_empty_blocks():
    blocks = [block for output, _, _ in replay("timing") for block in output.blocks]
    scaled = set()
    for block in blocks:
        command = block.command
        for name, available, neighbour in (("left", command.left, command.qleft), ("top", command.top, command.qtop),
                                           ("corner", command.corner, command.qcorner)):
            if command.intra and available:
                scaled.add((name, neighbour != command.quant, command.acpred == 1))
    assert scaled == {(name, differs, acpred) for name in ("left", "top", "corner")
                      for differs in (False, True) for acpred in (False, True)}
    assert any(not block.command.intra and not block.syntax.symbols for block in blocks)


def test_timing_cycle_table_matches_the_case():
    folder = os.path.join(ROOT, "tests", "cases", "timing")
    with open(os.path.join(folder, CYCLE_TABLE)) as source:
        lines = source.read().splitlines()
    assert lines[0].startswith("// generated by make cycle-table")
    counts = read_hex(folder, "counts.hex")
    assert len(lines) - 1 == 2 * (counts[1] + 1) + counts[2]
    assert all(re.fullmatch("[0-9a-f]{8}", line) for line in lines[1:])
