#!/usr/bin/env python3
"""Compare the pins of two abstract views.

Usage: compare_lef_pins.py OLD.lef NEW.lef

Reads the macro's SIZE and every PIN of both LEF files: name, direction, use and each port shape (layer and
rectangle), and prints each difference. Passes only when both hold the same size and the same pins with the same
shapes. A file without a MACRO, SIZE or PIN fails.
"""

import re
import sys
from pathlib import Path


def fail(message):
    print(f"compare_lef_pins: {message}")
    print("compare_lef_pins: FAIL")
    sys.exit(1)


def read_pins(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, one expected")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    fail(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, *(float(value) for value in found.groups())))
        if not shapes:
            fail(f"{path}: pin {name} has no port shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    if not pins:
        fail(f"{path} has no PIN")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_lef_pins.py OLD.lef NEW.lef")
    old_size, old = read_pins(sys.argv[1])
    new_size, new = read_pins(sys.argv[2])
    differences = []
    if old_size != new_size:
        differences.append(f"size {old_size[0]} x {old_size[1]} against {new_size[0]} x {new_size[1]}")
    for name in sorted(set(old) | set(new)):
        if name not in new:
            differences.append(f"pin {name} only in {sys.argv[1]}")
        elif name not in old:
            differences.append(f"pin {name} only in {sys.argv[2]}")
        elif old[name] != new[name]:
            differences.append(f"pin {name} differs: {old[name][:2]} {len(old[name][2])} shapes against "
                               f"{new[name][:2]} {len(new[name][2])} shapes")
    for difference in differences:
        print(f"compare_lef_pins: {difference}")
    shapes = sum(len(pin[2]) for pin in new.values())
    print(f"compare_lef_pins: {len(old)} and {len(new)} pins, {shapes} shapes in the second, size {new_size[0]} x {new_size[1]} um")
    if differences:
        fail(f"{len(differences)} differences")
    print("compare_lef_pins: PASS")


if __name__ == "__main__":
    main()
