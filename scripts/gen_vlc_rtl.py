#!/usr/bin/env python3
"""Write the VLC match modules rtl/puffin_vlc_tables*.v from the table files."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Table order fixes the bit of each one-hot select.
AC_TABLES = [(coding, kind) for coding in ("hm", "lm", "mr", "hr") for kind in ("intra", "inter")]
DC_TABLES = [(dc_set, kind) for dc_set in ("lm", "hm") for kind in ("luma", "chroma")]

# DC extra bits for quantizer classes 1, 2 and 3 or more, and escape magnitude bits
DC_EXTRA = (2, 1, 0)
DC_ESCAPE_BITS = (10, 9, 8)

# Mode-3 escape at its widest: last, the unary level size code and the run
# size in the header, then a run of 6, sign and a level of 11
MODE3_HEADER_BITS = 1 + 6 + 2
MODE3_FIELD_BITS = 6 + 1 + 11

WINDOW_USED = 32
RUN_BITS = 6
LEVEL_BITS = 6
RUN2_BITS = 7
LEVEL1_BITS = 7


class TableError(Exception):
    pass


def read_table(path, kind):
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            code = fields[0]
            if not code or set(code) - {"0", "1"}:
                raise TableError("%s:%d: bad code %r" % (path, number, code))
            if fields[1:] == ["ESC"]:
                entries.append({"code": code, "esc": True})
            elif kind == "ac" and len(fields) == 4:
                run, level, last = (int(value) for value in fields[1:])
                if run < 0 or level < 1 or last not in (0, 1):
                    raise TableError("%s:%d: bad symbol" % (path, number))
                entries.append({"code": code, "esc": False, "run": run, "level": level, "last": last})
            elif kind == "dc" and len(fields) == 2:
                index = int(fields[1])
                if not 0 <= index <= 118:
                    raise TableError("%s:%d: DC index out of range" % (path, number))
                entries.append({"code": code, "esc": False, "index": index})
            else:
                raise TableError("%s:%d: bad line" % (path, number))
    check_code(path, entries)
    return entries


def check_code(path, entries):
    escapes = [entry for entry in entries if entry["esc"]]
    if len(escapes) != 1:
        raise TableError("%s: %d escape codes, expected 1" % (path, len(escapes)))
    codes = sorted(entry["code"] for entry in entries)
    for first, second in zip(codes, codes[1:]):
        if second.startswith(first):
            raise TableError("%s: %s is a prefix of %s" % (path, first, second))
    longest = max(len(code) for code in codes)
    kraft = sum(1 << (longest - len(code)) for code in codes)
    if kraft != 1 << longest:
        raise TableError("%s: the code is not complete" % path)


def fit(path, what, bits, limit=WINDOW_USED):
    if bits > limit:
        raise TableError("%s: %s takes %d bits, more than %d" % (path, what, bits, limit))


def escape_deltas(entries):
    largest_level = {}
    largest_run = {}
    for entry in entries:
        if entry["esc"]:
            continue
        key = (entry["run"], entry["last"])
        largest_level[key] = max(largest_level.get(key, 0), entry["level"])
        key = (entry["level"], entry["last"])
        largest_run[key] = max(largest_run.get(key, 0), entry["run"])
    for entry in entries:
        if entry["esc"]:
            continue
        entry["level1"] = entry["level"] + largest_level[(entry["run"], entry["last"])]
        entry["run2"] = entry["run"] + largest_run[(entry["level"], entry["last"])] + 1


def check_ac(path, entries):
    for entry in entries:
        code = len(entry["code"])
        if entry["esc"]:
            fit(path, "escape code, mode and mode-3 header", code + 2 + MODE3_HEADER_BITS)
            continue
        fit(path, "code %s and sign" % entry["code"], code + 1)
        for field, width in (("run", RUN_BITS), ("level", LEVEL_BITS), ("run2", RUN2_BITS), ("level1", LEVEL1_BITS)):
            if entry[field] >= 1 << width:
                raise TableError("%s: %s %d of code %s needs more than %d bits" % (path, field, entry[field], entry["code"], width))
    fit(path, "mode-3 fields", MODE3_FIELD_BITS)


def dc_lengths(entry):
    code = len(entry["code"])
    if entry["esc"] or entry["index"] == 0:
        return (code, code, code)
    return tuple(code + extra + 1 for extra in DC_EXTRA)


def check_dc(path, entries):
    for entry in entries:
        if entry["esc"]:
            fit(path, "escape code", len(entry["code"]))
            for bits in DC_ESCAPE_BITS:
                fit(path, "escape magnitude and sign", bits + 1)
            continue
        for quant_class, length in enumerate(dc_lengths(entry), 1):
            fit(path, "code %s with extra bits and sign at class %d" % (entry["code"], quant_class), length)
        fit(path, "code %s and the three bits after it" % entry["code"], len(entry["code"]) + 3)


def cover(entries, chosen):
    """Fewest code prefixes whose codes all satisfy chosen, together matching exactly those codes."""
    codes = [entry["code"] for entry in entries]
    picked = {entry["code"] for entry in entries if chosen(entry)}
    prefixes = []

    def walk(prefix):
        under = [code for code in codes if code.startswith(prefix)]
        if not under:
            return
        if all(code in picked for code in under):
            prefixes.append(prefix)
        elif prefix not in codes:
            walk(prefix + "0")
            walk(prefix + "1")

    walk("")
    return prefixes


def check_cover(path, entries, chosen, prefixes):
    # The code is complete and prefix-free, so a word matches a prefix exactly
    # when its own code lies under that prefix.
    for entry in entries:
        code = entry["code"]
        if any(prefix.startswith(code) and prefix != code for prefix in prefixes):
            raise TableError("%s: a prefix runs past the code %s" % (path, code))
        if any(code.startswith(prefix) for prefix in prefixes) != bool(chosen(entry)):
            raise TableError("%s: the cover is wrong for the code %s" % (path, code))


def match(prefix):
    if not prefix:
        return "1'b1"
    top = WINDOW_USED - 1
    return "(bits[%d:%d] == %d'b%s)" % (top, top - len(prefix) + 1, len(prefix), prefix)


def or_of_prefixes(path, entries, chosen):
    prefixes = cover(entries, chosen)
    check_cover(path, entries, chosen, prefixes)
    if not prefixes:
        return "1'b0"
    return " |\n        ".join(match(prefix) for prefix in prefixes)


def field_lines(path, entries, name, width, value_of):
    """One flat OR of code prefixes for each bit of a field."""
    lines = []
    for bit in range(width):
        head = "    assign %s[%d] = " % (name, bit)
        chosen = lambda entry, bit=bit: value_of(entry) >> bit & 1
        lines.append(head + or_of_prefixes(path, entries, chosen) + ";")
    return lines


def length_group_lines(path, entries):
    """One wire for each code length, high when the matched code has that length."""
    lines = []
    lengths = sorted({len(entry["code"]) for entry in entries})
    for length in lengths:
        head = "    wire code_len_%d = " % length
        chosen = lambda entry, length=length: len(entry["code"]) == length
        lines.append(head + or_of_prefixes(path, entries, chosen) + ";")
    return lines, lengths


def write_ac(path, coding, kind, entries):
    module = "puffin_vlc_tables_ac_%s_%s" % (coding, kind)
    escape = next(number for number, entry in enumerate(entries) if entry["esc"])
    out = []
    out.append("// Generated by scripts/gen_vlc_rtl.py from tables/ac_%s_%s.tbl." % (coding, kind))
    out.append("module %s (" % module)
    out.append("    input  wire [%d:0] bits," % (WINDOW_USED - 1))
    out.append("    output wire [5:0]  len,")
    out.append("    output wire        esc,")
    out.append("    output wire [%d:0]  run," % (RUN_BITS - 1))
    out.append("    output wire [%d:0]  level," % (LEVEL_BITS - 1))
    out.append("    output wire [%d:0]  level_minus," % (LEVEL_BITS - 1))
    out.append("    output wire        last,")
    out.append("    output wire [%d:0]  run2," % (RUN2_BITS - 1))
    out.append("    output wire [%d:0]  level1," % (LEVEL1_BITS - 1))
    out.append("    output wire [%d:0]  level1_minus," % (LEVEL1_BITS - 1))
    out.append("    output wire        sign")
    out.append(");")
    out.append("")
    # Every output bit is a flat OR of code prefixes, which keeps the length
    # short in the bit-pointer loop. An escape gives 0 in every field. Each
    # level also comes less one, so that its negation is a plain inversion.
    out.append("    // CODE LENGTHS")
    group_lines, lengths = length_group_lines(path, entries)
    out.extend(group_lines)
    out.append("")
    out.append("    // SYMBOL")
    out.append("    assign esc = %s;" % match(entries[escape]["code"]))
    out.extend(field_lines(path, entries, "len", 6, lambda entry: 0 if entry["esc"] else len(entry["code"]) + 1))
    for field, width in (("run", RUN_BITS), ("level", LEVEL_BITS), ("run2", RUN2_BITS), ("level1", LEVEL1_BITS)):
        out.extend(field_lines(path, entries, field, width, lambda entry, field=field: 0 if entry["esc"] else entry[field]))
    for field, width in (("level", LEVEL_BITS), ("level1", LEVEL1_BITS)):
        out.extend(field_lines(path, entries, field + "_minus", width, lambda entry, field=field: 0 if entry["esc"] else entry[field] - 1))
    out.append("    assign last = %s;" % or_of_prefixes(path, entries, lambda entry: not entry["esc"] and entry["last"]))
    signs = " |\n        ".join("(code_len_%d & bits[%d])" % (length, WINDOW_USED - 1 - length) for length in lengths)
    out.append("    assign sign = %s;" % signs)
    out.append("")
    out.append("endmodule")
    return module, "\n".join(out) + "\n"


def write_dc(path, dc_set, kind, entries):
    module = "puffin_vlc_tables_dc_%s_%s" % (dc_set, kind)
    escape = next(number for number, entry in enumerate(entries) if entry["esc"])
    out = []
    out.append("// Generated by scripts/gen_vlc_rtl.py from tables/dc_%s_%s.tbl." % (dc_set, kind))
    out.append("module %s (" % module)
    out.append("    input  wire [%d:0] bits," % (WINDOW_USED - 1))
    out.append("    output wire [5:0]  len1,       // quantizer 1")
    out.append("    output wire [5:0]  len2,       // quantizer 2")
    out.append("    output wire [5:0]  len3,       // quantizer 3 or more")
    out.append("    output wire        esc,")
    out.append("    output wire [6:0]  index,")
    out.append("    output wire [6:0]  index_minus, // index less one, 0 at index 0")
    out.append("    output wire [2:0]  tail        // the three bits after the code")
    out.append(");")
    out.append("")
    out.append("    // CODE LENGTHS")
    group_lines, lengths = length_group_lines(path, entries)
    out.extend(group_lines)
    out.append("")
    out.append("    // SYMBOL")
    out.append("    assign esc = %s;" % match(entries[escape]["code"]))
    for quant_class in range(3):
        out.extend(field_lines(path, entries, "len%d" % (quant_class + 1), 6, lambda entry, quant_class=quant_class: dc_lengths(entry)[quant_class]))
    out.extend(field_lines(path, entries, "index", 7, lambda entry: 0 if entry["esc"] else entry["index"]))
    out.extend(field_lines(path, entries, "index_minus", 7, lambda entry: 0 if entry["esc"] or entry["index"] == 0 else entry["index"] - 1))
    for bit in range(3):
        terms = " |\n        ".join("(code_len_%d & bits[%d])" % (length, WINDOW_USED - 1 - length - bit) for length in lengths)
        out.append("    assign tail[%d] = %s;" % (2 - bit, terms))
    out.append("")
    out.append("endmodule")
    return module, "\n".join(out) + "\n"


def write_select(ac_info, dc_info):
    out = []
    out.append("// Generated by scripts/gen_vlc_rtl.py: one-hot table select over every AC and DC table.")
    out.append("module puffin_vlc_tables (")
    out.append("    input  wire [%d:0] bits," % (WINDOW_USED - 1))
    out.append("    input  wire [%d:0]  sel_ac,     // %s" % (len(AC_TABLES) - 1, ", ".join("%s_%s" % table for table in AC_TABLES)))
    out.append("    input  wire [%d:0] sel_dc,     // %s, each at quantizer class 1, 2, 3" % (3 * len(DC_TABLES) - 1, ", ".join("%s_%s" % table for table in DC_TABLES)))
    out.append("    output wire [5:0]  len,        // plain code with sign and extra bits, 0 for an escape")
    out.append("    output wire [4:0]  esc_len,    // escape code length of the selected table")
    out.append("    output wire        ac_esc,")
    out.append("    output wire [%d:0]  run," % (RUN_BITS - 1))
    out.append("    output wire [%d:0]  level," % (LEVEL_BITS - 1))
    out.append("    output wire [%d:0]  level_minus," % (LEVEL_BITS - 1))
    out.append("    output wire        last,")
    out.append("    output wire [%d:0]  run2," % (RUN2_BITS - 1))
    out.append("    output wire [%d:0]  level1," % (LEVEL1_BITS - 1))
    out.append("    output wire [%d:0]  level1_minus," % (LEVEL1_BITS - 1))
    out.append("    output wire        sign,")
    out.append("    output wire        dc_esc,")
    out.append("    output wire [6:0]  index,")
    out.append("    output wire [6:0]  index_minus,")
    out.append("    output wire [2:0]  tail")
    out.append(");")
    out.append("")
    fields = [("len", 6), ("esc", 1), ("run", RUN_BITS), ("level", LEVEL_BITS), ("level_minus", LEVEL_BITS), ("last", 1),
              ("run2", RUN2_BITS), ("level1", LEVEL1_BITS), ("level1_minus", LEVEL1_BITS), ("sign", 1)]
    dc_fields = [("len1", 6), ("len2", 6), ("len3", 6), ("esc", 1), ("index", 7), ("index_minus", 7), ("tail", 3)]
    for number, (coding, kind) in enumerate(AC_TABLES):
        for field, width in fields:
            out.append("    wire %-7s ac%d_%s;" % ("[%d:0]" % (width - 1) if width > 1 else "", number, field))
    for number, (dc_set, kind) in enumerate(DC_TABLES):
        for field, width in dc_fields:
            out.append("    wire %-7s dc%d_%s;" % ("[%d:0]" % (width - 1) if width > 1 else "", number, field))
    out.append("    wire [%d:0] sel_dc_table;" % (len(DC_TABLES) - 1))
    out.append("")
    out.append("    // AC TABLES")
    for number, (coding, kind) in enumerate(AC_TABLES):
        out.append("    puffin_vlc_tables_ac_%s_%s u_ac_%s_%s (" % (coding, kind, coding, kind))
        out.append("        .bits         (bits),")
        for field, width in fields:
            sep = "," if field != "sign" else ""
            out.append("        .%-12s (ac%d_%s)%s" % (field, number, field, sep))
        out.append("    );")
        out.append("")
    out.append("    // DC TABLES")
    for number, (dc_set, kind) in enumerate(DC_TABLES):
        out.append("    puffin_vlc_tables_dc_%s_%s u_dc_%s_%s (" % (dc_set, kind, dc_set, kind))
        out.append("        .bits        (bits),")
        for field, width in dc_fields:
            sep = "," if field != "tail" else ""
            out.append("        .%-11s (dc%d_%s)%s" % (field, number, field, sep))
        out.append("    );")
        out.append("")
    out.append("    // SELECT")
    for number in range(len(DC_TABLES)):
        out.append("    assign sel_dc_table[%d] = |sel_dc[%d:%d];" % (number, 3 * number + 2, 3 * number))
    len_terms = ["({6{sel_ac[%d]}} & ac%d_len)" % (number, number) for number in range(len(AC_TABLES))]
    for number in range(len(DC_TABLES)):
        for quant_class in range(3):
            len_terms.append("({6{sel_dc[%d]}} & dc%d_len%d)" % (3 * number + quant_class, number, quant_class + 1))
    out.append("    assign len = %s;" % " |\n        ".join(len_terms))
    esc_terms = ["({5{sel_ac[%d]}} & 5'd%d)" % (number, ac_info[number]) for number in range(len(AC_TABLES))]
    out.append("    assign esc_len = %s;" % " |\n        ".join(esc_terms))
    for field, width in fields[1:]:
        name = "ac_esc" if field == "esc" else field
        if width == 1:
            terms = ["(sel_ac[%d] & ac%d_%s)" % (number, number, field) for number in range(len(AC_TABLES))]
        else:
            terms = ["({%d{sel_ac[%d]}} & ac%d_%s)" % (width, number, number, field) for number in range(len(AC_TABLES))]
        out.append("    assign %s = %s;" % (name, " |\n        ".join(terms)))
    for field, width in dc_fields[3:]:
        name = "dc_esc" if field == "esc" else field
        if width == 1:
            terms = ["(sel_dc_table[%d] & dc%d_%s)" % (number, number, field) for number in range(len(DC_TABLES))]
        else:
            terms = ["({%d{sel_dc_table[%d]}} & dc%d_%s)" % (width, number, number, field) for number in range(len(DC_TABLES))]
        out.append("    assign %s = %s;" % (name, " |\n        ".join(terms)))
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def build(table_dir):
    files = {}
    escape_lengths = []
    for coding, kind in AC_TABLES:
        path = os.path.join(table_dir, "ac_%s_%s.tbl" % (coding, kind))
        entries = read_table(path, "ac")
        escape_deltas(entries)
        check_ac(path, entries)
        escape_lengths.append(len(next(entry["code"] for entry in entries if entry["esc"])))
        module, text = write_ac(path, coding, kind, entries)
        files[module + ".v"] = text
    for dc_set, kind in DC_TABLES:
        path = os.path.join(table_dir, "dc_%s_%s.tbl" % (dc_set, kind))
        entries = read_table(path, "dc")
        check_dc(path, entries)
        module, text = write_dc(path, dc_set, kind, entries)
        files[module + ".v"] = text
    files["puffin_vlc_tables.v"] = write_select(escape_lengths, None)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", default=os.path.join(ROOT, "tables"), help="folder of the table files")
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl"), help="folder for the RTL")
    parser.add_argument("--check", action="store_true", help="only compare with the RTL already written")
    args = parser.parse_args()
    try:
        files = build(args.tables)
    except TableError as error:
        sys.exit("gen_vlc_rtl: %s" % error)
    stale = []
    for name, text in sorted(files.items()):
        path = os.path.join(args.out, name)
        if args.check:
            current = open(path).read() if os.path.exists(path) else None
            if current != text:
                stale.append(name)
            continue
        with open(path, "w") as out:
            out.write(text)
    if stale:
        sys.exit("gen_vlc_rtl: out of date: %s" % " ".join(stale))
    print("gen_vlc_rtl: %d modules %s" % (len(files), "match" if args.check else "written"))


if __name__ == "__main__":
    main()
