"""Sections and entries of a DEF file, as text lines."""

import re

SECTION = re.compile(r"^([A-Z]+) \d+ ;")
END = re.compile(r"^END ([A-Z]+)")


def read_sections(path):
    """Lines of each counted section, without its head and END lines. The
    lines outside them go under HEAD."""
    sections = {"HEAD": []}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = SECTION.match(line)
                if match:
                    current = match.group(1)
                    sections[current] = []
                else:
                    sections["HEAD"].append(line)
                continue
            if END.match(line) and END.match(line).group(1) == current:
                current = None
                continue
            sections[current].append(line)
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    return sections


def net_entries(lines):
    """Entries of a section, each a list of lines from '- NAME' to ';'."""
    entries = []
    entry = None
    for line in lines:
        if entry is None:
            if not line.lstrip().startswith("- "):
                raise ValueError(f"entry expected: {line.strip()[:80]}")
            entry = []
        entry.append(line)
        if line.rstrip().endswith(";"):
            entries.append(entry)
            entry = None
    if entry is not None:
        raise ValueError("entry without ';' at the end of a section")
    return entries


def net_name(entry):
    return entry[0].split()[1]


def via_names(lines):
    return {net_name(entry): entry for entry in net_entries(lines)}
