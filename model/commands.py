from dataclasses import dataclass

GET = 0x1
SHOW = 0x2
SKIP = 0x3
ALIGN = 0x4
PICTURE = 0x5
BLOCK = 0x6
BITPLANE = 0x7
FLAG = 0x8
STATUS = 0x9
UNKNOWN_RESULT = 0xFFFFFFFF
FLAG_RANGE_RESULT = 0x80000000
ID_VALUE = 0x50560103                   # APB register ID


def opcode(word):
    return (word >> 60) & 0xF


def header_word(code, count=None):
    word = code << 60
    if count is not None:
        if not 1 <= count <= 32:
            raise ValueError("bit count %d is out of range" % count)
        word |= count - 1
    return word


def bitplane_word(plane):
    return (BITPLANE << 60) | (plane & 3)


def flag_word(plane, index):
    return (FLAG << 60) | ((index & 0x1FFF) << 16) | (plane & 3)


def status_word(counter, clear=False):
    return (STATUS << 60) | (4 if clear else 0) | (counter & 3)


def clears_turnaround(word):
    """A STATUS of counter 0 with bit 2 set, which clears the counter as it leaves the queue."""
    return opcode(word) == STATUS and word & 7 == 4


# BLOCK FIELDS
# name, low bit, width
BLOCK_LAYOUT = (
    ("tag", 52, 8),
    ("block", 49, 3),
    ("intra", 48, 1),
    ("coded", 47, 1),
    ("acpred", 46, 1),
    ("mb_x", 37, 7),
    ("mb_y", 30, 7),
    ("quant", 25, 5),
    ("left", 24, 1),
    ("top", 23, 1),
    ("corner", 22, 1),
    ("qleft", 17, 5),
    ("qtop", 12, 5),
    ("qcorner", 7, 5),
)


@dataclass
class BlockCommand:
    tag: int = 0
    block: int = 0
    intra: int = 1
    coded: int = 0
    acpred: int = 0
    mb_x: int = 0
    mb_y: int = 0
    quant: int = 1
    left: int = 0
    top: int = 0
    corner: int = 0
    qleft: int = 0
    qtop: int = 0
    qcorner: int = 0

    def pack(self):
        word = BLOCK << 60
        for name, low, width in BLOCK_LAYOUT:
            value = int(getattr(self, name))
            if not 0 <= value < (1 << width):
                raise ValueError("BLOCK field %s = %d does not fit" % (name, value))
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in BLOCK_LAYOUT})

    @property
    def position(self):
        return (self.mb_x, self.mb_y)

    @property
    def kind(self):
        return min(self.block, 5)


# PARAMETER SETS
@dataclass(frozen=True)
class ParameterSet:
    width: int = 120
    height: int = 68
    ac_luma: int = 0
    ac_chroma: int = 0
    ac_inter: int = 0
    dc_set: int = 0
    level_code: int = 0                 # ESCLVLSZ code, 1 three-bit, 0 unary

    def size_word(self):
        return (self.height << 16) | self.width

    def coding_word(self):
        return (self.ac_luma | (self.ac_chroma << 4) | (self.ac_inter << 8) | (self.dc_set << 12)
                | (self.level_code << 16))

    @classmethod
    def from_words(cls, size, coding):
        return cls(size & 0x7F, (size >> 16) & 0x7F, coding & 3, (coding >> 4) & 3, (coding >> 8) & 3,
                   (coding >> 12) & 1, (coding >> 16) & 1)


RESET_SET = ParameterSet()
