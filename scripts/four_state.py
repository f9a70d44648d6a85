#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "four_state" / "gmap_four_state_tb.v"
MACRO_MODEL = ROOT / "tb" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"
BUILD = ROOT / "build" / "checks" / "four_state"


def fail(message):
    print(f"four_state: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def run(command, timeout, log):
    print(f"four_state: {' '.join(str(part) for part in command[:3])} ..., log in {log}")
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
    parser.add_argument("--stim", default=str(ROOT / "tests" / "cases" / "flags.stim"),
                        help="stimulus file, one 48-bit word a cycle")
    parser.add_argument("--lines", type=int, default=800, help="stimulus lines to apply after the bench's reset")
    parser.add_argument("--bad", action="store_true",
                        help="simulate a copy of gmap_packet whose status_applied register has lost its reset")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description whose files are simulated, named from the project root")
    parser.add_argument("--build", default=str(BUILD), help="folder for the bench's files")
    arguments = parser.parse_args()
    BUILD = Path(arguments.build)

    # collect sources
    design = json.loads(Path(arguments.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    if arguments.bad:
        original = ROOT / "rtl" / "gmap_packet.v"
        text = original.read_text()
        reset_line = "      status_applied <= 8'd0;\n"
        if text.count(reset_line) != 1:
            fail(f"cannot find the reset of status_applied in {original}")
        BUILD.mkdir(parents=True, exist_ok=True)
        broken = BUILD / "gmap_packet.v"
        broken.write_text(text.replace(reset_line, ""))
        sources = [broken if path == original else path for path in sources]
        print(f"four_state: gmap_packet.v without the reset of status_applied, in {broken.relative_to(ROOT)}")
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    cell_models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    stimulus = Path(arguments.stim)
    for path in [BENCH, MACRO_MODEL, stimulus] + cell_models + sources:
        if not path.is_file():
            fail(f"missing {path}")

    # build with Icarus
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "bench.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "gmap_four_state_tb",
                       "-o", str(binary), str(BENCH), str(MACRO_MODEL)]
    compile_command += [str(path) for path in cell_models + sources]
    result = run(compile_command, arguments.timeout, BUILD / "compile.log")
    if result.returncode != 0 or not binary.is_file():
        print(result.stderr[-2000:])
        fail("iverilog failed")

    # simulate
    simulate_command = ["vvp", "-n", str(binary), f"+stim={stimulus}", f"+lines={arguments.lines}"]
    result = run(simulate_command, arguments.timeout, BUILD / "simulate.log")
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("four_state:") or line.startswith("UNKNOWN"):
            print(line)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}")
    if "FOUR_STATE DONE" not in lines:
        fail("the simulation ended without its closing line")

    # judge the summary
    summary = [re.match(r"four_state: (\d+) cycles judged, (\d+) with ready high, (\d+) unknown fields$", line)
               for line in lines]
    summary = [match for match in summary if match]
    if len(summary) != 1:
        fail("no summary line in the simulation log")
    judged, ready, unknown = (int(value) for value in summary[0].groups())
    if judged < arguments.lines:
        fail(f"only {judged} cycles judged for {arguments.lines} stimulus lines")
    if unknown:
        fail(f"{unknown} unknown control outputs after reset")
    print(f"four_state: no control output unknown in {judged} cycles after reset")
    print("CHECK PASS")


if __name__ == "__main__":
    main()
