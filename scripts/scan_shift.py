#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan" / "gmap_scan_tb.v"
MACRO_MODEL = ROOT / "tb" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"
BUILD = ROOT / "build" / "checks" / "scan"
CHAINS = 8

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
# Allow the reset synchronizer outside the chains. Its two stages are left out, because
# test_mode bypasses them and a chain through the first stage would give it a second load.
SYNCHRONIZER = re.compile(r"reset_sync\.(first|second)_stage_reg$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}

# Pattern layout: leading zeros, a walking one, zeros, alternating bits, then random bits
LEAD = 16
GAP = 16
ALTERNATING = 32


def fail(message):
    print(f"scan_shift: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Return instances {name: (cell, {pin: net})} and the loads of every net."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
            continue
        if first in KEYWORDS:
            continue
        if first == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"cannot read the statement: {statement[:120]}")
            instances[f"assign {net_name(match.group(1))}"] = ("assign", {"A": net_name(match.group(2)),
                                                                          "X": net_name(match.group(1))})
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read the statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[net_name(name)] = (cell, pins)
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist was expected")

    loads = {}
    for name, (cell, pins) in instances.items():
        inputs = []
        if SCAN_FLOP.match(cell):
            inputs = ["SCD"]
        elif BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
            inputs = ["A"]
        elif LOCKUP.match(cell):
            inputs = ["D"]
        for pin in inputs:
            if pins.get(pin):
                loads.setdefault(pins[pin], []).append((name, pin))
    return instances, loads


def next_stage(net, instances, loads, depth=0):
    """Find the scan inputs and ports that a net reaches through buffers, inverters and lockup latches."""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, 0, 0))
    if depth > 32:
        return found
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            found.append(("flop", name, 0, 0))
            continue
        output = pins.get("Y") if INVERTER.match(cell) else pins.get("Q") if LOCKUP.match(cell) else pins.get("X")
        if not output:
            continue
        flip = 1 if INVERTER.match(cell) else 0
        latch = 1 if LOCKUP.match(cell) else 0
        for kind, target, parity, latches in next_stage(output, instances, loads, depth + 1):
            found.append((kind, target, parity ^ flip, latches + latch))
    return found


def trace_chain(chain, instances, loads):
    """Walk a chain from scan_in to scan_out and return its flops, its inversion and a fault or None."""
    net = f"scan_in[{chain}]"
    flops = []
    parity = 0
    latches = 0
    seen = set()
    while True:
        stages = next_stage(net, instances, loads)
        ports = [stage for stage in stages if stage[0] == "port"]
        flops_next = [stage for stage in stages if stage[0] == "flop"]
        if ports and not flops_next:
            if len(ports) != 1 or ports[0][1] != f"scan_out[{chain}]":
                return flops, parity, latches, f"ends at {', '.join(stage[1] for stage in ports)}"
            return flops, parity ^ ports[0][2], latches + ports[0][3], None
        if len(flops_next) != 1 or ports:
            where = f"after {flops[-1]}" if flops else "at scan_in"
            return flops, parity, latches, f"{len(flops_next)} scan inputs and {len(ports)} ports reached {where}"
        _, name, flip, latch = flops_next[0]
        if name in seen:
            return flops, parity, latches, f"loops back to {name}"
        seen.add(name)
        flops.append(name)
        parity ^= flip
        latches += latch
        pins = instances[name][1]
        if pins.get("Q"):
            net = pins["Q"]
        elif pins.get("Q_N"):
            net = pins["Q_N"]
            parity ^= 1
        else:
            return flops, parity, latches, f"{name} has no output net"


def make_pattern(chain, cycles):
    generator = random.Random(1000 + chain)
    bits = [0] * LEAD + [1] + [0] * GAP
    bits += [index % 2 for index in range(ALTERNATING)]
    bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
    return bits


def cut_netlist(source, target, flop):
    """Copy the netlist with the scan input of one flop tied low."""
    text = source.read_text()
    escaped = re.escape(flop)
    header = re.search(rf"(?m)^\s*\S+\s+\\?{escaped}\s*\(", text)
    if not header:
        fail(f"cannot find {flop} in {source} to cut")
    end = text.index(";", header.end())
    body = text[header.end():end]
    cut, count = re.subn(r"\.SCD\s*\(\s*[^()]*?\s*\)", ".SCD(1'b0)", body)
    if count != 1:
        fail(f"{flop} has {count} SCD connections")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:header.end()] + cut + text[end:])


def run(command, timeout, log):
    print(f"scan_shift: {' '.join(str(part) for part in command[:3])} ..., log in {log}")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build" / "gmap" / "final" / "gmap.v"),
                        help="netlist with stitched chains")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="simulate a copy of the netlist with the middle scan connection of this chain cut")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--build", default=str(BUILD), help="folder for the bench's files")
    arguments = parser.parse_args()
    BUILD = Path(arguments.build)

    netlist = Path(arguments.netlist)
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    cell_models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for path in [netlist, BENCH, MACRO_MODEL] + cell_models:
        if not path.is_file():
            fail(f"missing {path}")
    BUILD.mkdir(parents=True, exist_ok=True)

    # trace the chains in the netlist
    print(f"scan_shift: reading {netlist}")
    instances, loads = read_netlist(netlist)
    scan_flops = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell))
    print(f"scan_shift: {len(instances)} instances, {len(scan_flops)} scan flops")
    traces = [trace_chain(chain, instances, loads) for chain in range(CHAINS)]

    # cut one chain in a copy
    if arguments.cut is not None:
        if not 0 <= arguments.cut < CHAINS or len(traces[arguments.cut][0]) < 2:
            fail(f"chain {arguments.cut} has no flop to cut")
        flop = traces[arguments.cut][0][len(traces[arguments.cut][0]) // 2]
        netlist = BUILD / f"cut_chain{arguments.cut}.v"
        cut_netlist(Path(arguments.netlist), netlist, flop)
        print(f"scan_shift: scan input of {flop} in chain {arguments.cut} tied low in {netlist}")
        instances, loads = read_netlist(netlist)
        traces = [trace_chain(chain, instances, loads) for chain in range(CHAINS)]

    faults = []
    stitched = 0
    for chain, (flops, parity, latches, fault) in enumerate(traces):
        stitched += len(flops)
        note = f"{len(flops)} flops" + (", inverting" if parity else "") + (f", {latches} lockup latches" if latches else "")
        if fault:
            print(f"scan_shift: chain {chain} in the netlist: broken, {fault} ({note} traced)")
            faults.append(f"chain {chain} broken in the netlist")
        else:
            print(f"scan_shift: chain {chain} in the netlist: {note}")
    chained = {flop for trace in traces for flop in trace[0]}
    outside = [flop for flop in scan_flops if flop not in chained]
    unchained = [flop for flop in outside if not SYNCHRONIZER.match(flop)]
    print(f"scan_shift: {stitched} scan flops in chains, {len(outside)} outside them")
    for flop in outside[:10]:
        print(f"scan_shift: outside the chains: {flop}" + ("" if flop in unchained else " (reset synchronizer)"))
    if len(outside) > 10:
        print(f"scan_shift: {len(outside) - 10} more outside the chains")

    # write the patterns
    longest = max(len(trace[0]) for trace in traces)
    cycles = 2 * longest + LEAD + GAP + ALTERNATING + 64
    patterns = [make_pattern(chain, cycles) for chain in range(CHAINS)]
    pattern_file = BUILD / "pattern.hex"
    pattern_file.write_text("".join(f"{sum(patterns[chain][cycle] << chain for chain in range(CHAINS)):02x}\n"
                                    for cycle in range(cycles)))

    # build and simulate in shift mode
    binary = BUILD / "bench.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "gmap_scan_tb",
                       "-o", str(binary), str(BENCH), str(MACRO_MODEL)]
    compile_command += [str(path) for path in cell_models] + [str(netlist)]
    if binary.exists():
        binary.unlink()
    result = run(compile_command, arguments.timeout, BUILD / "compile.log")
    if result.returncode != 0 or not binary.is_file():
        print(result.stderr[-2000:])
        fail("iverilog failed")
    result = run(["vvp", "-n", str(binary), f"+pattern={pattern_file}", f"+cycles={cycles}"], arguments.timeout,
                 BUILD / "simulate.log")
    outputs = []
    for line in result.stdout.splitlines():
        if line.startswith("scan:"):
            print(line)
        elif line.startswith("OUT "):
            match = re.fullmatch(r"OUT (\d+) ([01xz]{8})", line)
            if not match or int(match.group(1)) != len(outputs):
                fail(f"cannot read the simulation line: {line}")
            outputs.append(match.group(2))
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}")
    if "SCAN DONE" not in result.stdout.splitlines() or len(outputs) != cycles:
        fail(f"the simulation stopped after {len(outputs)} of {cycles} cycles")

    # judge each chain
    print("scan_shift: chain  traced  measured  compared  mismatches")
    for chain in range(CHAINS):
        flops, parity, _, fault = traces[chain]
        stream = [outputs[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        flipped = "0" if parity else "1"
        arrivals = [cycle for cycle in range(LEAD, cycles) if stream[cycle] == flipped]
        measured = arrivals[0] - LEAD if arrivals else None
        length = len(flops)
        expected = [str(patterns[chain][cycle - length] ^ parity) for cycle in range(length, cycles)]
        seen = stream[length:]
        mismatches = sum(1 for want, got in zip(expected, seen) if want != got)
        print(f"scan_shift: {chain:5d}  {length:6d}  {measured if measured is not None else 'none':>8}  "
              f"{len(expected):8d}  {mismatches:10d}")
        if measured is None:
            faults.append(f"chain {chain}: the walking one never reached scan_out[{chain}]")
        elif measured != length:
            faults.append(f"chain {chain}: {measured} shifts measured, {length} flops traced")
        if mismatches:
            first = next(index for index, (want, got) in enumerate(zip(expected, seen)) if want != got)
            faults.append(f"chain {chain}: {mismatches} bits differ, first at cycle {length + first} "
                          f"(expected {expected[first]}, got {seen[first]})")
    if unchained:
        faults.append(f"{len(unchained)} scan flops lie outside the chains")

    if faults:
        for fault in faults:
            print(f"scan_shift: {fault}")
        fail(f"{len(faults)} faults")
    print(f"scan_shift: {CHAINS} chains, {stitched} flops, every chain shifted its pattern through")
    print("CHECK PASS")


if __name__ == "__main__":
    main()
