import os

ESCAPE = "ESC"
AC_SETS = ("hm", "lm", "mr", "hr")
DC_SETS = ("lm", "hm")
TABLE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tables")


class PrefixCode:
    def __init__(self, name, pairs):
        self.name = name
        self.values = {}
        self.codes = {}
        for code, value in pairs:
            if code in self.values:
                raise ValueError("%s: code %s appears twice" % (name, code))
            self.values[code] = value
            self.codes[value] = code
        self.longest = max(len(code) for code in self.values)
        self._check_prefix_free()

    def _check_prefix_free(self):
        ordered = sorted(self.values)
        for first, second in zip(ordered, ordered[1:]):
            if second.startswith(first):
                raise ValueError("%s: %s is a prefix of %s" % (self.name, first, second))

    def code(self, value):
        return self.codes[value]


class AcTable(PrefixCode):
    def __init__(self, name, pairs):
        super().__init__(name, pairs)
        self.entries = [value for value in self.values.values() if value != ESCAPE]
        self.max_level = {}
        self.max_run = {}
        for run, level, last in self.entries:
            self.max_level[(run, last)] = max(level, self.max_level.get((run, last), 0))
            self.max_run[(level, last)] = max(run, self.max_run.get((level, last), -1))

    def has(self, run, level, last):
        return (run, level, last) in self.codes


def _lines(path):
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].split()
            if line:
                yield line


def load_ac(path):
    pairs = []
    for fields in _lines(path):
        if fields[1:] == [ESCAPE]:
            pairs.append((fields[0], ESCAPE))
        else:
            run, level, last = (int(field) for field in fields[1:4])
            pairs.append((fields[0], (run, level, last)))
    return AcTable(os.path.basename(path), pairs)


def load_dc(path):
    pairs = []
    for fields in _lines(path):
        pairs.append((fields[0], ESCAPE if fields[1] == ESCAPE else int(fields[1])))
    return PrefixCode(os.path.basename(path), pairs)


def load_tile(path):
    return PrefixCode(os.path.basename(path), [(fields[0], int(fields[1])) for fields in _lines(path)])


def load_scans(path):
    scans = {}
    for fields in _lines(path):
        order = [int(field) for field in fields[1:]]
        if sorted(order) != list(range(64)):
            raise ValueError("scan %s is not a permutation of 0 to 63" % fields[0])
        scans[fields[0]] = order
    return scans


class Tables:
    def __init__(self, directory=TABLE_DIR):
        self.ac = {}
        for set_index, set_name in enumerate(AC_SETS):
            for kind in ("intra", "inter"):
                self.ac[(kind, set_index)] = load_ac(os.path.join(directory, "ac_%s_%s.tbl" % (set_name, kind)))
        self.dc = {}
        for set_index, set_name in enumerate(DC_SETS):
            for chroma, kind in enumerate(("luma", "chroma")):
                self.dc[(set_index, chroma)] = load_dc(os.path.join(directory, "dc_%s_%s.tbl" % (set_name, kind)))
        self.tile = load_tile(os.path.join(directory, "tile6.tbl"))
        self.scans = load_scans(os.path.join(directory, "scans.tbl"))


_cache = {}


def tables(directory=TABLE_DIR):
    if directory not in _cache:
        _cache[directory] = Tables(directory)
    return _cache[directory]
