#!/usr/bin/env python3
"""Cell counts by unit and origin"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
TOP = "top level"
SHARED = "shared by several units"

# Cells that the flow adds, by instance name in the final netlist, in table order. Tie cells are matched by
# master instead, because repair_tie_fanout names each one after its load.
ORIGINS = [
    ("timing-driven global placement buffers", "place*", r"place\d+$"),
    ("slew, capacitance and wire repair buffers", "wire*, load_slew*, max_cap*", r"(wire|load_slew|max_cap)\d+$"),
    ("setup repair clones and load splits", "clone*, split*", r"(clone\d+|split\d*)$"),
    ("port buffers", "input*, output*", r"(input|output)\d+$"),
    ("SRAM input drivers", "*.macro.PIN_driver*", r".+\.macro\.(addr|csb|web|wmask)\w*_driver\d+$"),
    ("SRAM output buffers of the routing repair", "*.macro.dout*_buffer*", r".+\.macro\.dout\w*_buffer\d+$"),
    ("scan input buffers", "scan_in_*_buffer*", r"scan_in_\d+_buffer\d+$"),
    ("macro clock pin buffers", "*_clk0_buffer*, *_clk1_buffer*", r".+_clk[01]_buffer\d+$"),
    ("clock tree buffers", "clkbuf_*", r"clkbuf_.+"),
    ("split clock gates", "*.gate_part*", r".+\.gate_part\d+$"),
    ("clock tree dummy loads", "clkload*", r"clkload\d+$"),
    ("clock pads of early leaves", "clock_pad_*", r"clock_pad_(\d+_driver|cell)\d+$"),
    ("hold delay cells", "hold*", r"hold\d+$"),
    ("antenna diodes", "ANTENNA_*", r"ANTENNA_\d+$"),
]
TIE_ORIGIN = ("tie cells, one per tied pin", "conb_1")
KEPT_ORIGIN = ("cells of the synthesized netlist", "")
PHYSICAL = [
    ("well taps", "TAP_*", r"TAP_.+"),
    ("end caps", "PHY_EDGE_*", r"PHY_EDGE_.+"),
    ("decap and fill", "FILL_*", r"FILL_.+"),
]

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
HEADER = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(message):
    print(f"size_table: {message}")
    print("size_table: FAIL")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    print(f"size_table: reading {path}", flush=True)
    return path.read_text()


def output_pins(path):
    pins = defaultdict(set)
    cell = None
    pin = None
    for line in read(path).splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
        if match and cell and pin and match.group(1) == "output":
            pins[cell].add(pin)
    if not pins:
        fail(f"no output pins in {path}")
    return pins


def top_units(path):
    text = read(path)
    units = []
    drives = {}
    for match in re.finditer(r"^\s*(?:gmap_\w+|\))\s+(\w+)\s*\((.*?)\n\s*\);", text, re.M | re.S):
        name, connections = match.groups()
        units.append(name)
        for net in re.findall(r"\.\w+\s*\(\s*(\w+)\s*\)", connections):
            drives.setdefault(net, name)
    outputs = re.findall(r"^\s*output\s+(?:wire|reg)?\s*(?:\[\d+:\d+\])?\s*(\w+)", text, re.M)
    registers = re.findall(r"^\s*reg\s+(?:\[\d+:\d+\])?\s*(\w+)", text, re.M)
    if not units or not outputs:
        fail(f"cannot find the instances and outputs of {path}")
    return units, {port: drives.get(port, TOP) for port in outputs}, set(registers)


def net_list(expression):
    nets = []
    for token in expression.strip().strip("{}").split(","):
        token = token.strip().lstrip("\\").replace(" ", "")
        if token and not re.match(r"\d+'[bh]", token):
            nets.append(token)
    return nets


def synthesized(path, outputs_of):
    cells = {}
    for master, name, connections in INSTANCE.findall(read(path)):
        if master not in outputs_of:
            fail(f"{master} of {name} is in no Liberty file")
        pins = {pin: net_list(expression) for pin, expression in PIN.findall(connections)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


# Registers, clock gates and macros carry their unit's instance name. A flop that drives a port takes the port's
# name, and a register of the top module keeps its own.
def named_unit(name, units, port_units, top_registers):
    if name.startswith("_"):
        return None
    head = re.split(r"[.\[]", name)[0]
    head = re.sub(r"_reg$", "", head)
    if head in units:
        return head
    if head in port_units:
        return port_units[head]
    if head in top_registers:
        return TOP
    fail(f"cannot classify {name}")


def by_unit(cells, outputs_of, units, port_units, top_registers):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in outputs_of[master]:
                for net in nets:
                    loads[net].append(name)

    # Follow each unnamed cell forward to the named cells and ports that it feeds. A net that nobody reads ends the
    # walk, and is kept apart, because it can only be a kept adder wire.
    reached = {}
    unread = {}
    for start in cells:
        if start in reached or named_unit(start, units, port_units, top_registers):
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            master, pins = cells[name]
            following = [net for pin, nets in pins.items() if pin in outputs_of[master] for net in nets]
            if not expanded:
                stack.append((name, True))
                for net in following:
                    for load in loads.get(net, []):
                        if load not in reached and not named_unit(load, units, port_units, top_registers):
                            stack.append((load, False))
                continue
            live = set()
            dead = set()
            for net in following:
                base = net.split("[")[0]
                if base in port_units:
                    live.add(port_units[base])
                elif not loads.get(net):
                    if ".group_generate[" not in net:
                        fail(f"{name} drives {net}, which nothing reads and which is no kept adder wire")
                    dead.add(named_unit(net.split(".")[0], units, port_units, top_registers))
                for load in loads.get(net, []):
                    unit = named_unit(load, units, port_units, top_registers)
                    if unit:
                        live.add(unit)
                    else:
                        live |= reached.get(load, set())
                        dead |= unread.get(load, set())
            reached[name] = live
            unread[name] = dead

    counts = Counter()
    flops = Counter()
    idle = Counter()
    dead_cells = set()
    for name, (master, pins) in cells.items():
        if master == SRAM:
            continue
        unit = named_unit(name, units, port_units, top_registers)
        if unit is None:
            live = reached[name]
            if live:
                unit = next(iter(live)) if len(live) == 1 else SHARED
            else:
                dead = unread[name]
                if not dead:
                    fail(f"cannot classify {name}, which feeds nothing")
                unit = next(iter(dead)) if len(dead) == 1 else SHARED
                idle[unit] += 1
                dead_cells.add(name)
        counts[unit] += 1
        if re.match(r"sky130_fd_sc_hd__s?df", master):
            flops[unit] += 1
    return counts, flops, idle, dead_cells


def final_cells(path):
    cells = {name.lstrip("\\"): master for master, name in HEADER.findall(read(path))}
    if not cells:
        fail(f"no cells in {path}")
    return cells


def by_origin(final, synth_names):
    counts = Counter()
    for name, master in final.items():
        if master == SRAM:
            continue
        if name in synth_names:
            counts[KEPT_ORIGIN] += 1
        elif master == "sky130_fd_sc_hd__conb_1":
            counts[TIE_ORIGIN] += 1
        else:
            for label, names, pattern in ORIGINS:
                if re.match(pattern, name):
                    counts[(label, names)] += 1
                    break
            else:
                fail(f"cannot classify {name} ({master}) of the final netlist")
    return counts


def physical_cells(path, final):
    if not path.is_file():
        fail(f"missing {path}")
    print(f"size_table: reading the components of {path}", flush=True)
    counts = Counter()
    inside = False
    with path.open() as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in final or words[2] == SRAM:
                    continue
                for label, names, pattern in PHYSICAL:
                    if re.match(pattern, name):
                        counts[(label, names)] += 1
                        break
                else:
                    fail(f"{name} ({words[2]}) of {path} is neither in the netlist nor a tap, end cap or fill")
    if not inside:
        fail(f"no COMPONENTS section in {path}")
    return counts


# Name an origin with its instance names, set in literal text for reStructuredText
def origin_name(origin, rst):
    label, names = origin
    if not names:
        return label
    if rst:
        names = ", ".join(f"``{name}``" for name in names.split(", "))
    return f"{label} ({names})"


def show(title, header, rows, rst):
    if rst:
        print(f"\n.. list-table:: {title}\n   :header-rows: 1\n")
        for row in [header] + rows:
            print("\n".join(f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)))
        return
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description="Count cells per unit after synthesis and per origin after routing.")
    parser.add_argument("--build", default=str(ROOT / "build" / "gmap"), help="build folder of one run")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText tables")
    parser.add_argument("--before", help="an earlier synthesized netlist: its cells that drive more than unread kept "
                        "wires must equal this run's cells master for master")
    arguments = parser.parse_args()
    build = Path(arguments.build)

    # read the cell views
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    outputs_of = output_pins(kit / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib")
    outputs_of.update(output_pins(kit / "sky130_sram_macros" / "lib" / f"{SRAM}_TT_1p8V_25C.lib"))
    units, port_units, top_registers = top_units(ROOT / "rtl" / "gmap.v")

    # count the synthesized netlist per unit
    cells = synthesized(build / "synth" / "gmap.v", outputs_of)
    print(f"size_table: {len(cells)} instances in the synthesized netlist, tracing their loads", flush=True)
    counts, flops, idle, dead_cells = by_unit(cells, outputs_of, units, port_units, top_registers)
    order = [unit for unit in units if counts[unit]] + [TOP, SHARED]
    rows = [[f"``{unit}``" if arguments.rst and unit in units else unit, f"{counts[unit]:,}", f"{flops[unit]:,}",
             f"{idle[unit]:,}"] for unit in order if counts[unit]]
    synth_total = sum(counts.values())
    rows.append(["total", f"{synth_total:,}", f"{sum(flops.values()):,}", f"{sum(idle.values()):,}"])

    # count the final netlist and the physical cells per origin
    final = final_cells(build / "final" / "gmap.v")
    origins = by_origin(final, set(cells))
    physical = physical_cells(build / "final" / "gmap.def", final)
    final_total = sum(origins.values())
    kept = origins[KEPT_ORIGIN]
    kept_idle = sum(1 for name in dead_cells if name in final)
    listed = [KEPT_ORIGIN] + [origin[:2] for origin in ORIGINS[:5]] + [TIE_ORIGIN] + [origin[:2] for origin in ORIGINS[5:]]
    origin_rows = [[origin_name(origin, arguments.rst), f"{origins[origin]:,}"] for origin in listed if origins[origin]]
    origin_rows.append(["total", f"{final_total:,}"])
    origin_rows += [[origin_name(kind[:2], arguments.rst), f"{physical[kind[:2]]:,}"] for kind in PHYSICAL]

    # check the sums
    if synth_total + sum(1 for master, _ in cells.values() if master == SRAM) != len(cells):
        fail("the unit counts do not add up to the synthesized netlist")
    if synth_total - kept != sum(1 for name, (master, _) in cells.items() if master != SRAM and name not in final):
        fail("the kept and removed cells do not add up to the synthesized netlist")
    removed = [master for name, (master, _) in cells.items() if master != SRAM and name not in final]
    buffers = sum(1 for master in removed if re.match(r"sky130_fd_sc_hd__(clk)?buf_", master))
    print(f"size_table: {synth_total:,} cells synthesized, {len(removed):,} of them removed in placement "
          f"({buffers:,} buffers), {final_total:,} after routing")
    idle_buffers = sum(1 for name in dead_cells if re.match(r"sky130_fd_sc_hd__(clk)?buf_", cells[name][0]))
    print(f"size_table: {sum(idle.values()):,} synthesized cells drive only kept adder wires that nothing reads "
          f"({idle_buffers:,} buffers), {kept_idle:,} of them in the final netlist")
    if arguments.before:
        # The same mapping with the unread cells removed leaves the same cells of each master.
        before = synthesized(Path(arguments.before), outputs_of)
        print(f"size_table: {len(before)} instances in {arguments.before}, tracing their loads", flush=True)
        before_dead = by_unit(before, outputs_of, units, port_units, top_registers)[3]
        live_before = Counter(master for name, (master, _) in before.items() if name not in before_dead)
        live_now = Counter(master for name, (master, _) in cells.items() if name not in dead_cells)
        differing = sorted(master for master in set(live_before) | set(live_now) if live_before[master] != live_now[master])
        print(f"size_table: {arguments.before}: {len(before):,} cells, {len(before_dead):,} driving only unread kept "
              f"wires; the other {sum(live_before.values()):,} against this run's {sum(live_now.values()):,}")
        if differing:
            for master in differing:
                print(f"size_table: {master}: {live_before[master]} before, {live_now[master]} now")
            fail(f"{len(differing)} masters differ in count between the two mappings")
        print(f"size_table: every one of {len(live_now)} masters has as many cells in both mappings")
    show("Synthesized cells per unit", ["Unit", "Cells", "Flip-flops", "Driving only unread kept wires"], rows, arguments.rst)
    show("Cells after routing per origin", ["Origin", "Cells"], origin_rows, arguments.rst)
    print("size_table: done")


if __name__ == "__main__":
    main()
