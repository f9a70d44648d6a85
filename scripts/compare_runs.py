#!/usr/bin/env python3
"""Before-and-after table of base runs, or the figures of one.

Usage: compare_runs.py [--rst] --run LABEL BUILD SIGNOFF_REPORT CLOCK_LOG [--run ...]

For each run, BUILD is its build folder of the base (build/gmap), whose route/global.log (or route.log) gives the first global route, SIGNOFF_REPORT the report.json of a full sign-off
run on its final database, and CLOCK_LOG the printed output of scripts/clock_report.tcl on that database. The table
gives cells, area, utilization, wire length, global-route overflow, setup and hold at each corner and mode, power in
the workload run by group, static IR drop per rail, and the register clock tree's skew and insertion. A figure that a
file lacks, or a line that does not parse, fails the script.
"""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]


def fail(message):
    print(f"compare_runs: {message}")
    print("compare_runs: FAIL")
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def signoff_figures(path):
    report = json.loads(read(path))
    if report.get("not_run"):
        fail(f"{path} is from a run that left checks out: {report['not_run']}")
    figures = report.get("figures") or fail(f"{path} has no figures")
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{path} gives no IR drop for both VDD and VSS")
    return figures, drops, report.get("verdict")


def overflow(build):
    # the first global route of the clock-tree database: global.log where the route stage has that session
    log = Path(build) / "route" / "global.log"
    if not log.is_file():
        log = Path(build) / "route" / "route.log"
    text = read(log)
    reports = text.split("Final congestion report:")
    if len(reports) < 2:
        fail(f"{log} has no final congestion report")
    match = re.search(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", reports[1], re.M)
    if not match:
        fail(f"{log}: unparsed congestion total")
    return float(match.group(3)), int(match.group(6))


def clock_figures(path):
    figures = {}
    for line in read(path).splitlines():
        match = re.match(r"clock_report: (slow|fast) registers\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            figures[match.group(1)] = dict(mean=float(match.group(4)), largest=float(match.group(5)), skew=float(match.group(6)))
    if set(figures) != {"slow", "fast"} or "CHECK PASS" not in read(path):
        fail(f"{path} has no passing register figures for both corners")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("LABEL", "BUILD", "REPORT", "CLOCK"))
    parser.add_argument("--rst", action="store_true")
    arguments = parser.parse_args()

    columns = []
    for label, build, report, clock in arguments.run:
        figures, drops, verdict = signoff_figures(report)
        usage, total_overflow = overflow(build)
        columns.append(dict(label=label, figures=figures, drops=drops, verdict=verdict, usage=usage,
                            overflow=total_overflow, clock=clock_figures(clock)))

    def figure(column, key):
        if key not in column["figures"]:
            fail(f"run {column['label']} has no figure {key}")
        return column["figures"][key]

    rows = []

    def row(name, values, form, change=True):
        cells = [form.format(value) for value in values]
        if change and len(values) > 1:
            difference = values[-1] - values[0]
            percent = f" ({100 * difference / values[0]:+.1f}%)" if values[0] else ""
            text = form.format(difference)
            if difference > 0 and not text.startswith("+"):
                text = "+" + text
            cells.append(text + percent if difference else "none")
        elif len(values) > 1:
            cells.append("")
        rows.append([name] + cells)

    row("Synthesized cells (buffers and ties too)", [figure(c, "synth_cells") for c in columns], "{:,.0f}")
    row("Synthesized logic cells (buffers and ties aside)", [figure(c, "logic_cells") for c in columns], "{:,.0f}")
    row("Placed cells after routing (taps and fill aside)", [figure(c, "placed_cells") for c in columns], "{:,.0f}")
    row("Standard-cell area, µm²", [figure(c, "cell_area_um2") for c in columns], "{:,.0f}")
    row("Utilization after routing, %", [figure(c, "utilisation_pct") for c in columns], "{:.1f}")
    row("Wire length, mm", [figure(c, "wire_length_um") / 1000 for c in columns], "{:,.0f}")
    row("Vias", [figure(c, "vias") for c in columns], "{:,.0f}")
    row("Global-route usage, first global route, %", [c["usage"] for c in columns], "{:.2f}")
    row("Global-route overflow, first global route", [c["overflow"] for c in columns], "{:d}", change=False)
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                row(f"{check.capitalize()} slack, {mode}, {corner}, ns",
                    [figure(c, f"{check}_slack_{mode}_{corner}_ns") for c in columns], "{:+.3f}")
    row("Power in the workload run, mW (estimate)", [figure(c, "power_mw") for c in columns], "{:.1f}")
    for key, name in (("clock", "clock network"), ("sequential", "registers"), ("combinational", "combinational logic"),
                      ("macro", "macros")):
        row(f"Power of the {name}, mW", [figure(c, f"{key}_power_mw") for c in columns], "{:.2f}")
    row("Power in leakage, mW", [figure(c, "leakage_power_mw") for c in columns], "{:.3f}")
    for rail in ("VDD", "VSS"):
        row(f"Static IR drop, {rail}, % (estimate)", [c["drops"][rail] for c in columns], "{:.3f}")
    for corner, name in (("slow", "ss"), ("fast", "ff")):
        row(f"Register clock skew, {name}, ns (clock report)", [c["clock"][corner]["skew"] for c in columns], "{:.3f}")
        row(f"Register clock insertion, mean, {name}, ns (clock report)", [c["clock"][corner]["mean"] for c in columns], "{:.3f}")
        row(f"Register clock insertion, largest, {name}, ns (clock report)",
            [c["clock"][corner]["largest"] for c in columns], "{:.3f}")
    row("Sign-off verdict of the report", [0 for c in columns], "{}", change=False)
    rows[-1][1:len(columns) + 1] = [str(c["verdict"]) for c in columns]

    header = ["Figure"] + [c["label"] for c in columns] + (["Change"] if len(columns) > 1 else [])
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for cells in [header] + rows:
            print(f"   * - {cells[0]}")
            for cell in cells[1:]:
                print(f"     - {cell}" if cell else "     -")
    else:
        widths = [max(len(cells[index]) for cells in [header] + rows) for index in range(len(header))]
        for cells in [header] + rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)))


if __name__ == "__main__":
    main()
