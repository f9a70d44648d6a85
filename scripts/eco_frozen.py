#!/usr/bin/env python3
"""Write the frozen except list of the ECO revision's sign-off configuration from the ECO stage's change list.

Usage: eco_frozen.py CHANGES TOML

CHANGES is the change list that flow/eco.tcl writes (build/eco/final/eco_changes.txt), one line per cell: added,
moved, resized or removed, the master and the instance name. The frozen check of sign-off counts every start cell
that moved or was removed, and an added register as a change of the clock tree, so the list holds:
- every added cell whose master is a flip-flop (a new register, a new sink of the clock tree);
- every moved base cell;
- every removed base cell.
A cell resized in place keeps its place and is not listed. The list replaces the one after 'except =' in the
[frozen] table of TOML, and the script says whether it changed. Base instance names come only from the change list,
so a new base synthesis needs no edit here.
"""

import re
import sys
from pathlib import Path

KINDS = ("added", "moved", "resized", "removed")
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w*")


def fail(message):
    print(f"eco_frozen: {message}")
    print("eco_frozen: FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[2])
    changes_path, toml_path = Path(sys.argv[1]), Path(sys.argv[2])
    if not changes_path.is_file():
        fail(f"missing change list {changes_path}")
    if not toml_path.is_file():
        fail(f"missing configuration {toml_path}")

    registers, moved, removed = [], [], []
    counts = dict.fromkeys(KINDS, 0)
    for number, line in enumerate(changes_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in KINDS or not fields[1].startswith("sky130_"):
            fail(f"{changes_path}:{number}: unparsed line: {line!r}")
        kind, master, name = fields
        counts[kind] += 1
        if kind == "added" and FLOP.fullmatch(master):
            registers.append(name)
        elif kind == "moved":
            moved.append(name)
        elif kind == "removed":
            removed.append(name)
    if counts["added"] == 0:
        fail(f"{changes_path} lists no added cell, so it is no ECO change list")
    if not registers:
        fail(f"{changes_path} lists no added register, and the ECO adds one")

    def wrapped(names):
        rows, row = [], " "
        for name in names:
            item = f' "{name}",'
            if len(row) + len(item) > 118:
                rows.append(row)
                row = " "
            row += item
        return rows + [row] if row.strip() else rows

    lines = ["except = ["] + wrapped(registers) + wrapped(moved) + wrapped(removed) + ["]"]
    block = "\n".join(lines)

    text = toml_path.read_text()
    section = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not section:
        fail(f"{toml_path} has no [frozen] table")
    old = re.search(r"^except = \[.*?^\]", section.group(1), re.M | re.S)
    if not old:
        fail(f"{toml_path}: the [frozen] table has no 'except = [' list ending in a line ']'")
    start = section.start(1) + old.start()
    end = section.start(1) + old.end()
    new_text = text[:start] + block + text[end:]
    print(f"eco_frozen: {len(registers)} new registers, {len(moved)} moved and {len(removed)} removed base cells "
          f"({counts['resized']} resized in place, not listed), from {changes_path}")
    if new_text == text:
        print(f"eco_frozen: {toml_path} already holds this list")
    else:
        toml_path.write_text(new_text)
        print(f"eco_frozen: {toml_path} now holds this list, which differs from the one before; commit it")
    print("eco_frozen: PASS")


if __name__ == "__main__":
    main()
