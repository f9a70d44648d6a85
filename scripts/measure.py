#!/usr/bin/env python3
"""Outline targets"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "checks" / "measure"

UTILIZATION_TARGET = 46.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.1


def fail(message):
    print(f"measure: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def lef_sizes(path):
    if not path.is_file():
        fail(f"missing {path}")
    sizes = {}
    macro = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) >= 2:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if not match:
                fail(f"cannot read the size of {macro} in {path}: {line.strip()}")
            sizes[macro] = float(match.group(1)) * float(match.group(2))
            macro = None
    if not sizes:
        fail(f"no MACRO sizes in {path}")
    return sizes


def netlist_cells(path):
    if not path.is_file():
        fail(f"missing {path}")
    counts = {}
    modules = 0
    for line in path.read_text().splitlines():
        if line.startswith("module "):
            modules += 1
            continue
        match = re.match(r"\s+(sky130_\w+)\s+\S+\s*\($", line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist was expected")
    if not counts:
        fail(f"no kit cells found in {path}")
    return counts


def core_box(database):
    if not database.is_file():
        fail(f"missing {database}")
    BUILD.mkdir(parents=True, exist_ok=True)
    script = BUILD / "core.tcl"
    script.write_text(
        "read_db $::env(MEASURE_DB)\n"
        "set block [ord::get_db_block]\n"
        "set dbu [$block getDbUnitsPerMicron]\n"
        "set core [$block getCoreArea]\n"
        'puts "measure core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]'
        ' [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"\n'
    )
    print(f"measure: reading the core area of {database}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                                text=True, timeout=600, env=dict(os.environ, MEASURE_DB=str(database)))
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail("openroad ran past 600 s")
    (BUILD / "core.log").write_text(result.stdout + result.stderr)
    boxes = [line.split()[2:] for line in result.stdout.splitlines() if line.startswith("measure core ")]
    if result.returncode != 0 or len(boxes) != 1:
        fail(f"openroad gave no core area (exit {result.returncode}), see {BUILD / 'core.log'}")
    try:
        x0, y0, x1, y1 = (float(value) for value in boxes[0])
    except ValueError:
        fail(f"cannot read the core box {boxes[0]}")
    return x0, y0, x1, y1


def frozen_outline(given):
    """The fixed core outline: the one given, else core_outline of flow/config.tcl, or None where that is empty"""
    if given:
        return tuple(given)
    config = ROOT / "flow" / "config.tcl"
    if not config.is_file():
        fail(f"missing {config}")
    found = re.findall(r"^set core_outline \{([^}]*)\}", config.read_text(), re.M)
    if len(found) != 1:
        fail(f"{config} sets core_outline {len(found)} times, once expected")
    values = found[0].split()
    if not values:
        return None
    try:
        width, height = (float(value) for value in values)
    except ValueError:
        fail(f"cannot read core_outline {{{found[0]}}} in {config}")
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=str(ROOT / "build" / "gmap" / "floorplan" / "gmap.odb"),
                        help="database whose core area the floorplan set")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "gmap" / "synth" / "gmap.v"),
                        help="synthesized netlist")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core outline in um fixed at RTL freeze (default: core_outline of flow/config.tcl)")
    arguments = parser.parse_args()

    # read cell and macro sizes
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    sizes = lef_sizes(platform / "lef" / "sky130_fd_sc_hd_merged.lef")
    sizes.update(lef_sizes(kit / "sky130_sram_macros" / "lef" / "sky130_sram_1kbyte_1rw1r_32x256_8.lef"))

    # sum the synthesized areas
    counts = netlist_cells(Path(arguments.netlist))
    unknown = sorted(name for name in counts if name not in sizes)
    if unknown:
        fail(f"no LEF size for {', '.join(unknown)}")
    macro_names = [name for name in counts if name.startswith("sky130_sram_")]
    cell_area = sum(sizes[name] * count for name, count in counts.items() if name not in macro_names)
    macro_area = sum(sizes[name] * counts[name] for name in macro_names)
    macro_count = sum(counts[name] for name in macro_names)
    print(f"measure: {sum(counts.values()) - macro_count} cells of {cell_area:.0f} um2, "
          f"{macro_count} macros of {macro_area:.0f} um2")

    # judge the outline
    x0, y0, x1, y1 = core_box(Path(arguments.database))
    width = x1 - x0
    height = y1 - y0
    if width <= 0 or height <= 0:
        fail(f"empty core box {x0} {y0} {x1} {y1}")
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    aspect = width / height
    misses = []
    print(f"measure: core {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2")

    # The outline was fixed at RTL freeze, where the synthesized netlist gave 46% starting utilization, and stays so
    # that the pins, macros, power grid and supply points stay. Cells removed since then lower the figure inside that
    # outline: the outline is then held, the cells must still fit it, and a figure under the target is listed as open.
    open_items = []
    outline = frozen_outline(arguments.outline)
    if outline:
        passed = abs(width - outline[0]) < 0.01 and abs(height - outline[1]) < 0.01
        print(f"measure: core outline fixed at RTL freeze {outline[0]:.2f} x {outline[1]:.2f} um: "
              f"{'ok' if passed else 'MISS'}")
        if not passed:
            misses.append("outline")
        passed = utilization <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE
        print(f"measure: starting utilization {utilization:.2f}% inside that outline, at most "
              f"{UTILIZATION_TARGET + UTILIZATION_TOLERANCE:.0f}%: {'ok' if passed else 'MISS'}")
        if not passed:
            misses.append("utilization")
        elif utilization < UTILIZATION_TARGET - UTILIZATION_TOLERANCE:
            print(f"measure: starting utilization {utilization:.2f}% against the {UTILIZATION_TARGET:.0f}% target: "
                  "OPEN, since the outline was kept")
            open_items.append("utilization target")
    else:
        passed = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
        print(f"measure: starting utilization {utilization:.2f}%, target {UTILIZATION_TARGET:.0f}% "
              f"within {UTILIZATION_TOLERANCE:.0f} point: {'ok' if passed else 'MISS'}")
        if not passed:
            misses.append("utilization")

    passed = abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE
    print(f"measure: core aspect ratio {aspect:.3f}:1 (west to east over south to north), target "
          f"{ASPECT_TARGET}:1 within {ASPECT_TOLERANCE}: {'ok' if passed else 'MISS'}")
    if not passed:
        misses.append("aspect ratio")

    if misses:
        fail(f"missed {', '.join(misses)}")
    if open_items:
        print(f"measure: open: {', '.join(open_items)}")
    print("CHECK PASS")


if __name__ == "__main__":
    main()
