#!/usr/bin/env python3
"""Check the frozen except list of the ECO revision's sign-off configuration against the ECO stage's change list.

Usage: eco_frozen.py [--write] CHANGES BASE_CLOCK ECO_CLOCK TOML

CHANGES is the change list that flow/eco.tcl writes (build/eco/final/eco_changes.txt), one line per cell: added,
moved, resized or removed, the master and the instance name. BASE_CLOCK and ECO_CLOCK list the cells of the clock
network of the base and the ECO database, as scripts/clock_cells.tcl writes them. TOML is the configuration whose
[frozen] table holds the except list that sign-off reads.

The ECO may add one register, settings.round_reg, and may add, resize, move and remove gates off the clock network.
The script fails on any change to:
- a macro (a master that is not a standard cell of the kit);
- a cell of the clock network of either database, which is every cell that the walk of clock_cells.tcl from the clk
  port reaches: root, tree and leaf buffers, clock gates and any other cell that drives a clock net (a clkbuf master
  on a data net, as repair_design uses for long wires, is no clock network cell);
- a register that it removes, or a register that it adds other than settings.round_reg.

The frozen check of sign-off counts every start cell that moved or was removed, and an added register as a change of
the clock tree, so the list that the change list calls for holds the added register, every moved base cell and
every removed base cell, in that order. A cell resized in place keeps its place and is not listed.

Without --write the script compares that list with the one in TOML and fails where they differ, leaving TOML as it
is, so that sign-off judges the committed list. With --write, and only when every check above passes, it writes the
list into TOML, to be read and committed by hand.
"""

import re
import sys
from pathlib import Path

KINDS = ("added", "moved", "resized", "removed")
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w*")
CELL = re.compile(r"sky130_fd_sc_hd__\w+")
NEW_REGISTER = "settings.round_reg"


def fail(message):
    print(f"eco_frozen: {message}")
    print("eco_frozen: FAIL")
    sys.exit(1)


def read_clock_cells(path):
    if not path.is_file():
        fail(f"missing clock cell list {path}")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        cells[fields[0]] = fields[1]
    if not cells:
        fail(f"{path} lists no clock cell")
    return cells


def committed_list(text, toml_path):
    section = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not section:
        fail(f"{toml_path} has no [frozen] table")
    old = re.search(r"^except = \[(.*?)^\]", section.group(1), re.M | re.S)
    if not old:
        fail(f"{toml_path}: the [frozen] table has no 'except = [' list ending in a line ']'")
    names = re.findall(r'"([^"]*)"', old.group(1))
    if re.sub(r'"[^"]*"|[\s,]', "", old.group(1)):
        fail(f"{toml_path}: the except list holds something other than quoted names")
    return names, section.start(1) + old.start(), section.start(1) + old.end()


def wrapped(names):
    rows, row = [], " "
    for name in names:
        item = f' "{name}",'
        if len(row) + len(item) > 118:
            rows.append(row)
            row = " "
        row += item
    return rows + [row] if row.strip() else rows


def main():
    arguments = sys.argv[1:]
    write = "--write" in arguments
    arguments = [argument for argument in arguments if argument != "--write"]
    if len(arguments) != 4:
        fail(__doc__.strip().splitlines()[2])
    changes_path, base_clock_path, eco_clock_path, toml_path = map(Path, arguments)
    for path, what in ((changes_path, "change list"), (toml_path, "configuration")):
        if not path.is_file():
            fail(f"missing {what} {path}")
    base_clock = read_clock_cells(base_clock_path)
    eco_clock = read_clock_cells(eco_clock_path)

    registers, moved, removed, faults = [], [], [], []
    counts = dict.fromkeys(KINDS, 0)
    for number, line in enumerate(changes_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in KINDS or not fields[1].startswith("sky130_"):
            fail(f"{changes_path}:{number}: unparsed line: {line!r}")
        kind, master, name = fields
        counts[kind] += 1
        if not CELL.fullmatch(master):
            faults.append(f"{kind} macro {name} ({master})")
        where = [label for label, cells in (("base", base_clock), ("ECO", eco_clock)) if name in cells]
        if where:
            faults.append(f"{kind} clock network cell {name} ({master}, on the clock network of the "
                          f"{' and the '.join(where)} database)")
        if FLOP.fullmatch(master) and kind == "removed":
            faults.append(f"removed register {name} ({master})")
        if FLOP.fullmatch(master) and kind == "added":
            if name != NEW_REGISTER:
                faults.append(f"added register {name} ({master}), where the ECO adds only {NEW_REGISTER}")
            registers.append(name)
        elif kind == "moved":
            moved.append(name)
        elif kind == "removed":
            removed.append(name)
    print(f"eco_frozen: {counts['added']} added (of them {len(registers)} registers), {counts['moved']} moved, "
          f"{counts['resized']} resized in place and {counts['removed']} removed cells in {changes_path}; "
          f"{len(base_clock)} base and {len(eco_clock)} ECO clock network cells")
    if counts["added"] == 0:
        faults.append("no added cell, so this is no ECO change list")
    if NEW_REGISTER not in registers:
        faults.append(f"no added register {NEW_REGISTER}")
    for fault in faults:
        print(f"eco_frozen: not allowed: {fault}")
    if faults:
        fail(f"{len(faults)} changes that the ECO may not make")

    generated = registers + moved + removed
    text = toml_path.read_text()
    committed, start, end = committed_list(text, toml_path)
    if write:
        block = "\n".join(["except = ["] + wrapped(registers) + wrapped(moved) + wrapped(removed) + ["]"])
        toml_path.write_text(text[:start] + block + text[end:])
        print(f"eco_frozen: {toml_path} now holds the {len(generated)} names that the change list calls for; "
              f"read its [frozen] reason against them and commit it")
    elif generated != committed:
        for name in generated:
            if name not in committed:
                print(f"eco_frozen: changed by the ECO but not in the committed list: {name}")
        for name in committed:
            if name not in generated:
                print(f"eco_frozen: in the committed list but not changed by the ECO: {name}")
        if sorted(generated) == sorted(committed):
            print("eco_frozen: the committed list holds the same names in another order")
        fail(f"the change list calls for {len(generated)} names, and {toml_path} holds another list of "
             f"{len(committed)}; it is left as it is")
    else:
        print(f"eco_frozen: {toml_path} holds the {len(committed)} names that the change list calls for")
    print("eco_frozen: PASS")


if __name__ == "__main__":
    main()
